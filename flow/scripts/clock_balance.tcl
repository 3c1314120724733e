# Clock latency balance by threshold voltage, on a routed and extracted database
#
# A clock buffer swapped between the kit's threshold voltages keeps its footprint
# and pins, so its wires stay as they are. At SS a BUFx8 or BUFx12 stage of the
# top's register tree takes 31 to 42 ps in LVT and 21 to 27 ps in SLVT (r26, placed
# estimates). balance_clock_latency swaps to SLVT the buffers whose every sink of
# the top's own arrives after the median sink, or after the earliest sink plus the
# margin where that comes first, and whose latest sink arrives later than the
# median by more than the margin, the topmost such buffer of each late
# subtree first, and times again after each round. The median is the one before
# the first swap.
# Partition clock pins count as on time, so the buffers that feed them keep their
# threshold voltage. Sinks that arrive early are left alone: the kit's RVT buffers
# are no slower than its LVT ones at SS.

# The clock tree below a clock's source port: for each tree cell its parent and its
# sinks, as STA objects, with the tree cells in breadth-first order
proc clock_tree_cells {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock balance: clock $clock has [llength $sources] sources, not one"
  }
  set port [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock balance: the source of clock $clock is not a port with a net"
  }
  set net [get_nets [[$port getNet] getName]]
  set queue [list [list $net ""]]
  set order {}
  set parent [dict create]
  set sinks [dict create]
  set instance_of [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [$pin instance]
      set ref [get_property $inst ref_name]
      if {[regexp {^(BUF|INV|HB)} $ref]} {
        set name [get_full_name $inst]
        if {[dict exists $parent $name]} {
          continue
        }
        dict set parent $name $driver
        dict set instance_of $name $inst
        dict set sinks $name {}
        lappend order $name
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
          lappend queue [list [get_nets -of_objects $output] $name]
        }
      } elseif {$driver ne ""} {
        dict lappend sinks $driver [list $pin [expr {$ref eq "mce_part"}]]
      }
    }
  }
  return [list $order $parent $sinks $instance_of]
}

proc clock_balance_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "clock balance: [get_full_name $pin] has no clock arrival"
  }
  return $time
}

# Swap late subtrees' buffers to SLVT, one stage a round; returns the number swapped
proc balance_clock_latency {clock margin {rounds 12}} {
  lassign [clock_tree_cells $clock] order parent sinks instance_of
  if {![llength $order]} {
    error "clock balance: no tree cell below clock $clock"
  }
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Earliest and latest own sink below each tree cell, and whether a partition pin is below it
    set arrivals {}
    set low [dict create]
    set high [dict create]
    set partition [dict create]
    foreach name $order {
      dict set low $name ""
      dict set high $name ""
      dict set partition $name 0
      foreach sink [dict get $sinks $name] {
        lassign $sink pin is_partition
        if {$is_partition} {
          dict set partition $name 1
          continue
        }
        set time [clock_balance_arrival $pin]
        lappend arrivals $time
        if {[dict get $low $name] eq "" || $time < [dict get $low $name]} {
          dict set low $name $time
        }
        if {[dict get $high $name] eq "" || $time > [dict get $high $name]} {
          dict set high $name $time
        }
      }
    }
    foreach name [lreverse $order] {
      set up [dict get $parent $name]
      if {$up eq ""} {
        continue
      }
      if {[dict get $partition $name]} {
        dict set partition $up 1
      }
      set mine [dict get $low $name]
      set theirs [dict get $low $up]
      if {$mine ne "" && ($theirs eq "" || $mine < $theirs)} {
        dict set low $up $mine
      }
      set mine [dict get $high $name]
      set theirs [dict get $high $up]
      if {$mine ne "" && ($theirs eq "" || $mine > $theirs)} {
        dict set high $up $mine
      }
    }
    if {![llength $arrivals]} {
      error "clock balance: clock $clock reaches no sink of its own"
    }
    set arrivals [lsort -real $arrivals]
    # The target is the median before the first swap, since each swap moves the median
    if {$round == 1} {
      set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      set limit [expr {$median + $margin}]
      # A subtree may be sped up while its earliest sink stays clear of the clock's earliest by
      # the margin, so the spread does not grow at its early end either
      set floor [expr {min($median, [lindex $arrivals 0] + $margin)}]
    }
    puts [format "clock balance: %s round %d, %d sinks from %.1f to %.1f ps, median %.1f ps, target %.1f, late after %.1f ps" \
      $clock $round [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [lindex $arrivals [expr {[llength $arrivals] / 2}]] $median $limit]
    if {[lindex $arrivals end] <= $limit} {
      break
    }

    # The topmost late cell of each late subtree that is not SLVT yet
    set late [dict create]
    foreach name $order {
      set first [dict get $low $name]
      set last [dict get $high $name]
      dict set late $name [expr {$first ne "" && $first > $floor && $last > $limit && ![dict get $partition $name]}]
    }
    set picks {}
    foreach name $order {
      if {![dict get $late $name]} {
        continue
      }
      set master [[sta::sta_to_db_inst [dict get $instance_of $name]] getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
      }
      # Skip a cell below a late ancestor that can still be swapped
      set up [dict get $parent $name]
      set blocked 0
      while {$up ne ""} {
        if {[dict get $late $up] &&
            [regexp {_(L|R)$} [[[sta::sta_to_db_inst [dict get $instance_of $up]] getMaster] getName]]} {
          set blocked 1
          break
        }
        set up [dict get $parent $up]
      }
      if {!$blocked} {
        lappend picks [list $name "${stem}SL"]
      }
    }
    if {![llength $picks]} {
      puts "clock balance: no late buffer left to swap"
      break
    }
    foreach pick $picks {
      lassign $pick name target
      set master [$db findMaster $target]
      if {$master eq "NULL"} {
        error "clock balance: no cell $target"
      }
      [sta::sta_to_db_inst [dict get $instance_of $name]] swapMaster $master
      incr swapped
    }
    puts "clock balance: round $round swaps [llength $picks] buffers to SLVT"
  }
  puts "clock balance: $swapped clock buffers of $clock swapped to SLVT"
  return $swapped
}

