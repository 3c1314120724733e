# Timing repair on the built clock tree

# Hang the top's SRAM clocks on the register tree
if {$::env(MCE_LEVEL) eq "top"} {
  reconnect_sram_clocks
}

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(MCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
puts "cts: constraints read again from $::env(MCE_SDC)"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the repair buffers
global_connect
