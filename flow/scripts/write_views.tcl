# Abstract and timing view, one corner a session

set corner $::env(MCE_VIEW_CORNER)
set views $::env(MCE_VIEWS_DIR)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# Read this corner's cells, the top's macros and the placed or routed level
foreach library $::env($libraries) {
  read_liberty $library
}
if {$::env(MCE_LEVEL) eq "top"} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::env(MCE_PART_VIEWS_DIR)/mce_part_[string tolower $corner].lib
}
read_db $::env(MCE_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Count the port budgets from the built tree, once there is one
set stage [lindex [split [file tail $::env(MCE_VIEW_ODB)] _] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# Read the functional constraints without port drivers. A driving cell on the clock ports would
# be counted into every arc of the model, which hides hold at the top.
unset -nocomplain ::env(MCE_FLOW)
rename set_driving_cell mce_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(MCE_SDC)
rename set_driving_cell {}
rename mce_set_driving_cell set_driving_cell

# Use the routed parasitics where they exist
set spef [file rootname $::env(MCE_VIEW_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The model carries only the level's own clock latency
set_clock_latency -source 0 [all_clocks]
set design $::env(DESIGN_NAME)
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
puts "views: wrote $views/${design}_$name.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
