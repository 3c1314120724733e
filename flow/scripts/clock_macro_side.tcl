# Clock buffers on the far side of a macro from their loads
#
# The tree builder keeps its buffers off the macros, so a branch point that
# falls on an SRAM is moved to the macro's edge, sometimes the one away from the
# loads. Its net then crosses the macro to every load: in r26 the buffer
# clkbuf_8_138__f stood west of the second inbound SRAM pair and drove nine
# leaves in the gap east of it, and once routed that net took 53.5 ps and the
# leaves' slow input slew about 20 ps more in each leaf (top-route-15). A buffer
# whose loads all lie across a macro moves to their centroid; one with loads on
# both sides gets a copy for those across, placed at their centroid and driven
# from its own input net, so that the tree keeps its depth. Either way only one
# input pin's wire crosses the macro. The passes repeat until nothing changes,
# and the cells are then legalized.

# The side (west or east) on which a macro lies between a point and a load, both
# inside the macro's height, or ""
proc macro_side {x y load_x load_y macros} {
  foreach macro $macros {
    lassign $macro xmin ymin xmax ymax
    if {$y <= $ymin || $y >= $ymax || $load_y <= $ymin || $load_y >= $ymax} {
      continue
    }
    if {$x <= $xmin && $load_x >= $xmax} {
      return east
    }
    if {$x >= $xmax && $load_x <= $xmin} {
      return west
    }
  }
  return ""
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_clock_buffers_across_macros {{passes 4}} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  set copies 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changes 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      lassign [box_centre [$inst getBBox]] x y
      set near 0
      set across [dict create]
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
        set side [macro_side $x $y $load_x $load_y $macros]
        if {$side eq ""} {
          incr near
        } else {
          dict lappend across $side [list $iterm $load_x $load_y]
        }
      }
      dict for {side loads} $across {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set box [$inst getBBox]
        set new_x [expr {$sum_x / [llength $loads] - [$box getDX] / 2}]
        set new_y [expr {$sum_y / [llength $loads] - [$box getDY] / 2}]
        if {!$near && [dict size $across] == 1} {
          puts [format "clock macro side: %s moves %s to (%.2f, %.2f), to its %d loads" [$inst getName] $side \
            [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] [llength $loads]]
          $inst setLocation $new_x $new_y
          incr moved
        } else {
          # A copy made in an earlier pass takes the loads that have come across since
          set name "[$inst getName]_$side"
          set copy [$block findInst $name]
          if {$copy eq "NULL"} {
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            if {$copy eq "NULL" || $net eq "NULL"} {
              error "clock macro side: cannot make $name"
            }
            $net setSigType CLOCK
            [$copy findITerm A] connect [$input getNet]
            [$copy findITerm Y] connect $net
            $copy setLocation $new_x $new_y
            $copy setPlacementStatus PLACED
            incr copies
          }
          set net [[$copy findITerm Y] getNet]
          foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
          }
          puts [format "clock macro side: %s hands %d loads %s of a macro to %s, %d stay" \
            [$inst getName] [llength $loads] $side $name $near]
        }
        incr changes
      }
    }
    if {!$changes} {
      break
    }
  }
  puts "clock macro side: $moved clock buffers moved and $copies copied to their loads' side"
  return [expr {$moved + $copies}]
}
