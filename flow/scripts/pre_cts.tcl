# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# figure of 51 ohm/um is nearly three times M5's.
set_wire_rc -clock -layer M5

# Padding of cells with many pins, for the tree step's legalization
source $::env(MCE_SCRIPTS)/place_padding.tcl

# Place the partition's regional gates
if {[env_var_exists_and_non_empty MCE_GATE_PLAN]} {
  source $::env(MCE_SCRIPTS)/place_gates.tcl
}

# Free the top's trunk tracks and take the SRAM clocks off the tree
if {$::env(MCE_LEVEL) eq "top"} {
  source $::env(MCE_SCRIPTS)/release_trunk.tcl
  source $::env(MCE_SCRIPTS)/sram_clocks.tcl
  disconnect_sram_clocks
}
