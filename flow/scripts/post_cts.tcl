# Timing repair on the built clock tree

# Hang the top's SRAM clocks on the register tree
if {$::env(MCE_LEVEL) eq "top"} {
  reconnect_sram_clocks
}

# Move clock buffers that stand across a macro from all their loads to the loads' side
if {[env_var_equals MCE_CLOCK_MACRO_SIDE 1]} {
  source $::env(MCE_SCRIPTS)/clock_macro_side.tcl
  if {[move_clock_buffers_across_macros]} {
    detailed_placement -max_displacement {150 80}
  }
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

# Speed up the late subtrees of each clock in MCE_CTS_CLOCK_BALANCE (clock and
# margin in ps) by threshold voltage, ahead of the repairs that time against them
if {[env_var_exists_and_non_empty MCE_CTS_CLOCK_BALANCE]} {
  estimate_parasitics -placement
  source $::env(MCE_SCRIPTS)/clock_balance.tcl
  foreach {clock margin} $::env(MCE_CTS_CLOCK_BALANCE) {
    balance_clock_latency $clock $margin
  }
}

source $::env(MCE_SCRIPTS)/sdc_parasitics.tcl
mce_read_sdc_with_parasitics -placement

# Repair setup, then hold, at both corners. The setup repair stops after
# MCE_SETUP_REPAIR_ITERATIONS where that is set, because on the top it kept
# trading the worst path between units for half an hour without gaining.
estimate_parasitics -placement
if {[env_var_exists_and_non_empty MCE_SETUP_REPAIR_ITERATIONS]} {
  repair_timing_helper -setup -max_iterations $::env(MCE_SETUP_REPAIR_ITERATIONS)
} else {
  repair_timing_helper -setup
}
repair_timing_helper -hold

# Legalize with a wider search. On the top, six of 13,544 hold buffers found no
# site within the default 27 um.
detailed_placement -max_displacement {150 80}
check_placement -verbose

# Connect the supplies of the repair buffers
global_connect
