# Partial placement blockage before global placement
#
# MCE_PLACE_RELIEF holds one or more regions, each a list of five numbers: x0 y0 x1 y1 in
# microns and the share of the region's rows, in percent, that stays closed to cells. The
# closed rows are spread evenly through the region (two of every five rows for 40), so that
# the placer and the legalizer keep the region's cells at that much less than the design's
# density, while every row that stays open is whole across the region. Over the closed rows
# the routing layers stay free. The blockages are hard, because the global placer does not
# read the density limit of a partial blockage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc relief_closed {index percent} {
  # Row index within the region, closed when the running share crosses a whole row
  set before [expr {($index * $percent) / 100}]
  set after [expr {(($index + 1) * $percent) / 100}]
  return [expr {$after > $before}]
}

if {![env_var_exists_and_non_empty MCE_PLACE_RELIEF]} {
  return
}
# The cells that do not move, each as x0 y0 x1 y1
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region $::env(MCE_PLACE_RELIEF) {
  if {[llength $region] != 5} {
    error "place relief: a region takes x0 y0 x1 y1 percent, not '$region'"
  }
  lassign $region x0 y0 x1 y1 percent
  if {$percent <= 0 || $percent >= 100} {
    error "place relief: the closed share must lie between 0 and 100 percent, not $percent"
  }
  set rx0 [expr {round($x0 * $dbu)}]
  set ry0 [expr {round($y0 * $dbu)}]
  set rx1 [expr {round($x1 * $dbu)}]
  set ry1 [expr {round($y1 * $dbu)}]
  if {$rx1 <= $rx0 || $ry1 <= $ry0} {
    error "place relief: empty region '$region'"
  }
  # Rows whose whole height lies in the region, from south to north
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ry0 || [$box yMax] > $ry1 || [$box xMax] <= $rx0 || [$box xMin] >= $rx1} {
      continue
    }
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  if {[llength $rows] == 0} {
    error "place relief: no row lies inside '$region'"
  }
  set rows [lsort -integer -index 0 $rows]
  set closed 0
  set index 0
  set previous_y ""
  foreach row $rows {
    lassign $row row_y0 row_y1 row_x0 row_x1
    # Rows cut by a macro share their height; count each height once
    if {$row_y0 ne $previous_y} {
      set previous_y $row_y0
      set close_this [relief_closed $index $percent]
      incr index
    }
    if {!$close_this} {
      continue
    }
    set bx0 [expr {max($rx0, $row_x0)}]
    set bx1 [expr {min($rx1, $row_x1)}]
    # Leave the row's fixed cells (end caps and taps) open: a blockage over them fails the
    # legalizer's check
    set fixed {}
    foreach box $fixed_boxes {
      lassign $box fixed_x0 fixed_y0 fixed_x1 fixed_y1
      if {$fixed_y0 < $row_y1 && $fixed_y1 > $row_y0 && $fixed_x0 < $bx1 && $fixed_x1 > $bx0} {
        lappend fixed [list $fixed_x0 $fixed_x1]
      }
    }
    set from $bx0
    foreach piece [lsort -integer -index 0 $fixed] {
      lassign $piece fixed_x0 fixed_x1
      if {$fixed_x0 > $from} {
        odb::dbBlockage_create $block $from $row_y0 $fixed_x0 $row_y1
        incr closed
      }
      set from [expr {max($from, $fixed_x1)}]
    }
    if {$bx1 > $from} {
      odb::dbBlockage_create $block $from $row_y0 $bx1 $row_y1
      incr closed
    }
  }
  puts [format "place relief: %d blockages over %d row pieces in (%.2f %.2f) - (%.2f %.2f)" \
    $closed [llength $rows] $x0 $y0 $x1 $y1]
}
