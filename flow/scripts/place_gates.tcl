# Regional clock gates at their planned locations

# Move each gate to the trunk plan's location, then legalize and fix it there.
# MCE_GATE_PLAN holds one channel:x:y entry (um) for each gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [dict create]
foreach entry $::env(MCE_GATE_PLAN) {
  lassign [split $entry :] channel x y
  dict set plan $channel [list $x $y]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {g_gate\\?\[([0-9]+)\\?\]} [$inst getName] -> channel]} {
    error "gates: clock gate [$inst getName] belongs to no channel"
  }
  if {![dict exists $plan $channel]} {
    error "gates: channel $channel has no planned location"
  }
  lassign [dict get $plan $channel] x y
  set master [$inst getMaster]
  set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  $inst setLocation $left $bottom
  lappend gates $inst
}
if {[llength $gates] != [dict size $plan]} {
  error "gates: found [llength $gates] clock gates for [dict size $plan] planned locations"
}

detailed_placement

# Report where each gate landed and fix it there
foreach inst $gates {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  $inst setPlacementStatus FIRM
  puts [format "gates: %s at (%.2f, %.2f)" [$inst getName] $x $y]
}
