# Hold repair by threshold voltage on a routed database
#
# The launch flop and the data cells of each path that misses hold go to the next slower
# threshold voltage of their footprint (SLVT to LVT, LVT to RVT), which keeps placement and
# wires. A direct scan link, a flop's output into the next flop's scan input, has no other cell
# to slow. Each round reads the parasitics afresh (swap_read_timing of eco_swap.tcl), and a swap
# is taken back where it leaves setup on the cell's pins below zero and lower than before, or
# hold on them below the target and lower than before (a flop is a capture flop too). The
# capture flop and the cells of the clock trees (clock_cells, a dict keyed by instance name)
# keep their masters.

proc hold_slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster "${stem}[dict get {SL L L R} $vt]"]
}

proc hold_worst_pin_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Up to ROUNDS rounds on the parasitics in SPEF, until no hold path lies below TARGET, in the
# constraints' time unit (ps)
proc hold_swap_rounds {spef rounds target clock_cells} {
  set slowed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    swap_read_timing $spef
    set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "hold swap: round $round finds no hold path below $target ps"
      return $slowed
    }
    set picks [dict create]
    foreach path $paths {
      # The last point is the endpoint's pin
      set points [get_property $path points]
      set endpoint_inst ""
      catch {set endpoint_inst [get_full_name [[get_property [lindex $points end] pin] instance]]}
      foreach point $points {
        set pin [get_property $point pin]
        if {[catch {$pin instance} inst] || $inst eq "NULL" || $inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {$name eq $endpoint_inst || [dict exists $clock_cells $name] || [dict exists $picks $name]} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq ""} {
          continue
        }
        set master [$db_inst getMaster]
        set target_master [hold_slower_master $master]
        if {$target_master eq "NULL"} {
          continue
        }
        dict set picks $name [list $db_inst $master $target_master]
      }
    }
    # Setup slack is read once the paths are walked: a pin's slack search frees them
    dict for {name pick} $picks {
      set cell [get_cells $name]
      dict lappend picks $name [hold_worst_pin_slack $cell slack_max] \
        [hold_worst_pin_slack $cell slack_min]
    }
    if {![dict size $picks]} {
      puts "hold swap: round $round: [llength $paths] endpoints below $target ps, no cell left to slow"
      return $slowed
    }
    dict for {name pick} $picks {
      lassign $pick db_inst master target_master
      $db_inst swapMaster $target_master
    }
    swap_read_timing $spef
    set taken_back 0
    dict for {name pick} $picks {
      lassign $pick db_inst master target_master setup_before hold_before
      set cell [get_cells $name]
      set setup_after [hold_worst_pin_slack $cell slack_max]
      set hold_after [hold_worst_pin_slack $cell slack_min]
      if {($setup_after < 0 && $setup_after < $setup_before)
          || ($hold_after < $target && $hold_after < $hold_before)} {
        $db_inst swapMaster $master
        incr taken_back
      }
    }
    incr slowed [expr {[dict size $picks] - $taken_back}]
    puts "hold swap: round $round: [llength $paths] endpoints below $target ps, [dict size $picks]\
      cells slowed, $taken_back taken back ([clock format [clock seconds] -format %H:%M:%S])"
  }
  return $slowed
}
