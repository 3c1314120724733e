# Abstract and timing view, one corner a session

set corner $::env(MCE_VIEW_CORNER)
set views $::env(MCE_VIEWS_DIR)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# Add an obstruction over the outline for each routing layer that the abstract leaves open
proc block_routing_layers {lef} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set file [open $lef r]
  set text [read $file]
  close $file
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} {
    error "views: no OBS section in $lef"
  }
  set end [string first "\n  END\n" $text $obs]
  if {$end < 0} {
    error "views: the OBS section of $lef has no end"
  }
  set section [string range $text $obs $end]
  set added {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level < $first || $level > $last} {
      continue
    }
    set name [$layer getName]
    if {[regexp "LAYER $name ;" $section]} {
      continue
    }
    append added [format "\n    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $name $width $height]
    lappend names $name
  }
  if {$added eq ""} {
    puts "views: every routing layer of $lef is blocked already"
    return
  }
  set text [string replace $text $end $end "$added\n"]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: blocked [join $names {, }] over the outline of the unrouted abstract"
}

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
  # Before routing, only the power grid's layers are occupied, and the top would route over the
  # rest. Block every routing layer of the level over the whole outline, as the routed level does,
  # so that a top started on this abstract sees the same obstructions.
  if {$stage < 5} {
    block_routing_layers $views/$design.lef
  }
}
