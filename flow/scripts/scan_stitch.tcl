# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow an output port back through buffers to the tie cell that holds it, and return the
# input that the tie drives
proc tied_input {port} {
  set net [$port getNet]
  set load $port
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return $load
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  return ""
}

# Net on a flop output, created where synthesis left none
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# Whether a flop is the first stage of a synchronizer. The database keeps the escapes of the
# netlist's bus brackets in names, and the patterns are written without them.
proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match [string map {\[ \\\[ \] \\\]} $pattern] [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

# Read the chain plan, such as "clk_core:0-1 lclk:2-11"
set plan {}
foreach entry $::env(MCE_SCAN_PLAN) {
  if {![regexp {^([A-Za-z0-9_]+):([0-9]+)-([0-9]+)$} $entry match clock first last]} {
    error "scan: cannot read plan entry $entry"
  }
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports $index
  }
  dict set plan $clock $ports
}
set max_flops $::env(MCE_SCAN_MAX_FLOPS)
set first_stages $::env(MCE_SYNC_FIRST_STAGES)
source $::env(MCE_SCRIPTS)/port_buffer.tcl
set port_buffer [[ord::get_db] findMaster $::env(MCE_PORT_BUFFER)]
if {$port_buffer eq "NULL"} {
  error "scan: no cell $::env(MCE_PORT_BUFFER) for the port buffers"
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $plan $clock]} {
    error "scan: [$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

dict for {clock ports} $plan {
  if {![dict exists $flops $clock]} {
    error "scan: no flop is clocked by $clock"
  }
  set members [dict get $flops $clock]
  set count [llength $members]
  set chains [llength $ports]
  if {$count > $chains * $max_flops} {
    utl::warn FLW 1 "scan: $count flops on $clock need more than $chains chains of $max_flops"
  }

  # Cut the clock's flops into one vertical stripe a chain
  set located {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {($count * $chain) / $chains}]
    set end [expr {($count * ($chain + 1)) / $chains - 1}]
    set stripe [lrange $located $start $end]

    # Run north along the stripe's west half and back south along its east half
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 2]
    }

    # Move a synchronizer's first stage off the end of the chain
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index] $first_stages]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain [lindex $ports $chain] holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]

    # Connect scan in, each flop to the next, and scan out
    set port_index [lindex $ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no scan_in or scan_out port $port_index"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
      $scan_in connect $net
    }
    # Where the level asks for it (MCE_SCAN_IN_BUFFERS), the port drives a buffer
    # of its own, as every other input does. Without it the port meets the first
    # flop wherever hold repair adds no buffer (scan_in[54] in top-route-14).
    if {[env_var_equals MCE_SCAN_IN_BUFFERS 1]} {
      set net [buffer_input_port $block $scan_in $port_buffer "scan_in_buffer_$port_index"]
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    set tied [tied_input $scan_out]
    if {$tied eq ""} {
      error "scan: scan_out\[$port_index\] is not held by a tie cell"
    }
    set tie_net [$tied getNet]
    if {$tied eq $scan_out} {
      # Put a buffer where the tie cell stood, so that the port has a buffer of its own
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      lassign [$tie getLocation] x y
      set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port_index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      odb::dbInst_destroy $tie
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $tie_net
    } else {
      $tied disconnect
      $tied connect $net
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan: chain $port_index on $clock holds [llength $order] flops"
  }
}
