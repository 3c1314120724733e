# Global routing capacity by layer

# Leave more of M2 and M3 free for pin access, so that the detailed router
# finds room where the cells' pins crowd. MCE_LAYER_ADJUST holds layer:fraction
# pairs.
foreach entry $::env(MCE_LAYER_ADJUST) {
  lassign [split $entry :] layer fraction
  set_global_routing_layer_adjustment $layer $fraction
  puts "route layers: $layer reduced by $fraction"
}

# Padding of cells with many pins, for the legalization after the global route's repair
source $::env(MCE_SCRIPTS)/place_padding.tcl
