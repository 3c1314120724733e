# Buffers for the output pins that the routed wires take over their capacitance limit
#
# On r28's routed top two AOI21x1 (limit 23.04 fF) drove 24.1 and 25.3 fF into one flop each,
# 48 um away across the inbound SRAM row (top-route-16); the global route's estimate had
# kept them under. cap_violators lists such pins from the parasitics and constraints that are
# loaded, at every corner of the session; buffer_cap_violators puts a buffer of the given master
# halfway between each one's cell and the centre of its loads, which takes over all of the
# loads, and returns the new cells and the nets whose pins changed. The caller legalizes the
# new cells and routes those nets again.

# Output pins over their capacitance limit, read from the checker's own report
proc cap_violators {report} {
  report_check_types -max_capacitance -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "cap buffer: unparsed line in $report: $line"
    }
  }
  set pins [lsort -unique $pins]
  set count [sta::max_capacitance_violation_count]
  if {$count && ![llength $pins]} {
    error "cap buffer: $count capacitance violations, none read from $report"
  }
  return $pins
}

proc buffer_cap_violators {pins master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cap buffer: no cell $master_name"
  }
  set added {}
  set nets {}
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cap buffer: $name has no net"
    }
    lassign [$inst getLocation] x y
    set load_x 0
    set load_y 0
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [[$load getInst] getLocation] lx ly
      incr load_x $lx
      incr load_y $ly
      incr loads
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr load_x [$box xMin]
      incr load_y [$box yMin]
      incr loads
    }
    if {!$loads} {
      error "cap buffer: $name drives no load"
    }
    set dbu [$block getDbUnitsPerMicron]
    set bx [expr {($x + $load_x / $loads) / 2.0 / $dbu}]
    set by [expr {($y + $load_y / $loads) / 2.0 / $dbu}]
    set made [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells $master_name] 0] \
      -location [list $bx $by] -buffer_name eco_cap_$index -net_name eco_cap_${index}_net]
    # insert_buffer appends a number to the names that it is given
    if {$made eq "" || $made eq "NULL"} {
      error "cap buffer: insert_buffer made no buffer on [$net getName]"
    }
    set buffer [sta::sta_to_db_inst $made]
    puts [format "cap buffer: %s drives %d loads through %s at (%.1f, %.1f) um" $name $loads [$buffer getName] $bx $by]
    lappend added $buffer
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal] || [$buffer_iterm isOutputSignal]} {
        lappend nets [$buffer_iterm getNet]
      }
    }
    incr index
  }
  return [list $added [lsort -unique $nets]]
}

# Signal nets of the cells within reach_um of the given cells, in their row or the next: a new
# cell can take the access points of a neighbour's pin whose net keeps its wires, and the router
# then stops (DRT-1231, r26e, top-route-15)
proc neighbour_nets {cells reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set areas {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area xmin ymin xmax ymax
      if {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}
