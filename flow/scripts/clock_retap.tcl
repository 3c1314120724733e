# Clock subtrees moved to a higher tap of their own tree
#
# The tree builder hangs a few distant sinks on the tree of the many: r29's pclk
# reaches its 37 APB interface flops beside the west port through the root at the
# channel's centre and back, so they come 45 to 60 ps after the median sink
# (placement estimate of the global route; r28's routed tree: 313 to 339 ps,
# median about 255). No threshold voltage closes that, since their whole path is
# SLVT already. retap_late_subtrees moves the input of the topmost buffer of each
# late subtree, whose own sinks all arrive more than the margin after the median,
# to the output net of an ancestor of its driver, the same number of levels up
# for every such subtree, and keeps the number of levels that gives the smallest
# spread of the clock's own sinks, if that is smaller than before. Trials time the
# tree at placement estimates, with the clock wires on M5 as the tree step does.
# Subtrees above a partition clock pin are left alone. The caller reroutes the
# nets that it returns.

source $::env(MCE_SCRIPTS)/clock_balance.tcl

# Earliest, latest and median arrival of the clock's own sinks, and each tree
# cell's earliest own sink, whether a partition pin is below it, and its input pin
proc retap_arrivals {clock} {
  lassign [clock_tree_cells $clock] order parent sinks instance_of
  set all {}
  set low [dict create]
  set partition [dict create]
  foreach name $order {
    dict set low $name ""
    dict set partition $name 0
    foreach sink [dict get $sinks $name] {
      lassign $sink pin is_partition
      if {$is_partition} {
        dict set partition $name 1
        continue
      }
      set time [clock_balance_arrival $pin]
      lappend all $time
      if {[dict get $low $name] eq "" || $time < [dict get $low $name]} {
        dict set low $name $time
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
  }
  if {![llength $all]} {
    error "clock retap: clock $clock reaches no sink of its own"
  }
  set all [lsort -real $all]
  return [list [lindex $all 0] [lindex $all end] [lindex $all [expr {[llength $all] / 2}]] \
    $order $parent $low $partition $instance_of]
}

proc retap_estimate {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The input iterm of a tree cell and the output net of another, in the database
proc retap_input {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock retap: [get_full_name $inst] has no signal input"
}
proc retap_output_net {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock retap: [get_full_name $inst] drives no net"
}

proc retap_connect {moves} {
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
}

# Returns the nets whose pins changed (empty when no move is kept)
proc retap_late_subtrees {clock margin} {
  retap_estimate
  lassign [retap_arrivals $clock] first last median order parent low partition instance_of
  set spread [expr {$last - $first}]
  puts [format "clock retap: %s sinks %.1f to %.1f ps (spread %.1f), median %.1f, at placement estimates" \
    $clock $first $last $spread $median]
  set late [dict create]
  foreach name $order {
    set early [dict get $low $name]
    dict set late $name [expr {$early ne "" && $early > $median + $margin && ![dict get $partition $name]}]
  }
  # Topmost late cells whose driver is a tree cell too
  set heads {}
  foreach name $order {
    set up [dict get $parent $name]
    if {[dict get $late $name] && $up ne "" && ![dict get $late $up]} {
      lappend heads $name
    }
  }
  if {![llength $heads]} {
    puts "clock retap: $clock has no late subtree"
    return {}
  }
  puts "clock retap: $clock late subtrees below [join $heads {, }]"

  # Try each number of levels up that every head has above its driver
  set best_levels 0
  set best_spread $spread
  set best_moves {}
  for {set levels 1} {1} {incr levels} {
    set moves {}
    set back {}
    foreach name $heads {
      set tap [dict get $parent $name]
      for {set i 0} {$i < $levels && $tap ne ""} {incr i} {
        set tap [dict get $parent $tap]
      }
      if {$tap eq ""} {
        break
      }
      set iterm [retap_input [dict get $instance_of $name]]
      lappend back [list $iterm [$iterm getNet]]
      lappend moves [list $iterm [retap_output_net [dict get $instance_of $tap]]]
    }
    if {[llength $moves] < [llength $heads]} {
      break
    }
    retap_connect $moves
    retap_estimate
    lassign [retap_arrivals $clock] trial_first trial_last
    retap_connect $back
    set trial_spread [expr {$trial_last - $trial_first}]
    puts [format "clock retap: %s with the late subtrees %d levels higher: %.1f to %.1f ps (spread %.1f)" \
      $clock $levels $trial_first $trial_last $trial_spread]
    if {$trial_spread < $best_spread} {
      set best_levels $levels
      set best_spread $trial_spread
      set best_moves $moves
      set best_back $back
    }
  }
  retap_estimate
  if {!$best_levels} {
    puts "clock retap: $clock keeps its taps"
    return {}
  }
  retap_connect $best_moves
  retap_estimate
  lassign [retap_arrivals $clock] first last median
  puts [format "clock retap: %s late subtrees %d levels higher: %.1f to %.1f ps, median %.1f" \
    $clock $best_levels $first $last $median]
  set nets {}
  foreach move $best_moves old $best_back {
    lappend nets [lindex $move 1] [lindex $old 1]
  }
  return [lsort -unique $nets]
}
