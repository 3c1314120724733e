# Floorplan and scan check

set failures 0

proc pass {message} {
  puts "check: ok    $message"
}

proc fail {message} {
  global failures
  puts "check: FAIL  $message"
  incr failures
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setting $name is missing"
    return ""
  }
  return $::env($name)
}

proc is_supply {term} {
  set net [$term getNet]
  return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Load the placed design
set odb_file [setting MCE_CHECK_ODB]
if {$odb_file eq "" || ![file exists $odb_file]} {
  puts "check: FAIL  no placed database '$odb_file'"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set level [setting MCE_LEVEL]
puts "check: $level from $odb_file"

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Sort the instances
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# Utilization
set partition_area 0.0
set sram_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] getName] eq "mce_part"} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set sram_area [expr {$sram_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $partition_area)}]
set target [setting MCE_TARGET_UTIL]
set tolerance [setting MCE_TARGET_UTIL_TOLERANCE]
set message [format "utilization %.1f%% against %s%% +- %s" $utilization $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  pass $message
} else {
  fail $message
}

# Outline near 2:1 at the top
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$level eq "top"} {
  if {$aspect >= 1.8 && $aspect <= 2.2} {
    pass [format "die aspect %.2f" $aspect]
  } else {
    fail [format "die aspect %.2f, not near 2:1" $aspect]
  }
}

# Pin sides
proc side_of {term} {
  global die
  set pins [$term getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} {
    return north
  } elseif {$y <= [$die yMin] + 1000} {
    return south
  } elseif {$x <= [$die xMin] + 1000} {
    return west
  } elseif {$x >= [$die xMax] - 1000} {
    return east
  }
  return inside
}

proc pin_x {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Each rule: name pattern, side, and the share of the edge's width (west to east) that it may use
if {$level eq "part"} {
  set rules {
    {link_*   north 0.0 1.0}
    {lclk     north 0.45 0.55}
    {rst_link_n north 0.0 1.0}
    {clk_core south 0.48 0.52}
    {*        south 0.0 1.0}
  }
} else {
  set rules {
    {link*    north 0.0 1.0}
    {lclk*    north 0.0 1.0}
    {rst_link* north 0.0 1.0}
    {clk_core south 0.48 0.52}
    {m_axis_* south 0.0 0.5}
    {s_axis_* south 0.5 1.0}
    {rst_core_n south 0.0 1.0}
    {trace_in* west 0.0 1.0}
    {apb_*    west 0.0 1.0}
    {pclk     west 0.0 1.0}
    {presetn  west 0.0 1.0}
    {scan_en  west 0.0 1.0}
    {scan_mode west 0.0 1.0}
    {scan_in* west 0.0 1.0}
    {trace_out* east 0.0 1.0}
    {scan_out* east 0.0 1.0}
  }
}
set die_width [microns [$die dx]]
set misplaced {}
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[is_supply $term]} {
    continue
  }
  foreach rule $rules {
    lassign $rule pattern side low high
    if {[string match $pattern $name]} {
      set actual [side_of $term]
      set share [expr {[pin_x $term] / $die_width}]
      if {$actual ne $side} {
        lappend misplaced "$name on $actual, not $side"
      } elseif {$side in {north south} && ($share < $low || $share > $high)} {
        lappend misplaced [format "%s at %.0f%% of the %s edge" $name [expr {100 * $share}] $side]
      }
      incr checked
      break
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] of $checked pins off their side: [join [lrange $misplaced 0 9] {, }]"
} else {
  pass "$checked pins on their sides"
}

# Pin layers: signals up to the top routing layer, supplies on the planned layers
set layers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
set top_layer [setting MAX_ROUTING_LAYER]
set planned_top [expr {$level eq "part" ? "M6" : "M7"}]
if {$top_layer eq $planned_top} {
  pass "flow routes signals up to $top_layer"
} else {
  fail "flow routes signals up to $top_layer, not $planned_top"
}
set supply_layers [expr {$level eq "part" ? "M6" : "M9"}]
set high {}
set supply_wrong {}
set supply_pins 0
foreach term [$block getBTerms] {
  set supply [is_supply $term]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layers} {
          lappend supply_wrong "[$term getName] on $layer"
        }
      } elseif {[dict get $layers $layer] > [dict get $layers $planned_top]} {
        lappend high "[$term getName] on $layer"
      }
    }
  }
}
if {[llength $high]} {
  fail "signal pins above $planned_top: [join [lrange $high 0 9] {, }]"
} else {
  pass "signal pins at or below $planned_top"
}
if {$supply_pins == 0} {
  fail "no supply pins"
} elseif {[llength $supply_wrong]} {
  fail "supply pins off $supply_layers: [join [lrange [lsort -unique $supply_wrong] 0 9] {, }]"
} else {
  pass "$supply_pins supply pin shapes on $supply_layers"
}

# Supplies: every supply pin of every instance is on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins not on a supply net: [join [lrange $unconnected 0 9] {, }]"
} else {
  pass "every instance supply pin is on a supply net"
}

# Macros: placed and fixed inside the core, facing their pins as planned
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    fail "$name is $status, not fixed"
  }
  set allowed R0
  if {[info exists ::env(MCE_SRAM_PAIRS)] && $::env(MCE_SRAM_PAIRS) ne "" &&
      [regexp {ib_bank[1357]\.} $name]} {
    set allowed MY
  }
  if {$orient ne $allowed} {
    fail "$name faces $orient, not $allowed"
  }
  if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] ||
      [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
    fail "$name lies outside the core"
  }
}
if {[llength $macros]} {
  pass "[llength $macros] macros checked for status, orientation and outline"
}

# Top: partition row along the north edge with narrow gaps, SRAM row along the south edge
if {$level eq "top"} {
  set partitions {}
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mce_part"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    } else {
      lappend srams [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, not 4"
  }
  # The partitions stand along the north core edge, below the strip of rows for the link ports'
  # buffers
  set inset [setting MCE_PARTITION_INSET]
  set previous ""
  foreach entry $partitions {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {abs([microns [expr {[$core yMax] - [$box yMax]}]] - $inset) > 0.3} {
      fail [format "%s stands %.2f um below the north core edge, not %s" [$inst getName] \
        [microns [expr {[$core yMax] - [$box yMax]}]] $inset]
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap > 12.0} {
        fail [format "gap of %.2f um west of %s, above 12" $gap [$inst getName]]
      }

      # Check that the gap is blocked and empty
      set blocked 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$previous xMax] && [$area xMax] >= [$box xMin] && ![$blockage isSoft]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        fail "no placement blockage in the gap west of [$inst getName]"
      }
      set intruders 0
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$previous xMax] && [$cell_box xMin] < [$box xMin]
            && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
          incr intruders
        }
      }
      if {$intruders} {
        fail "$intruders cells stand in the gap west of [$inst getName]"
      }
    }
    set previous $box
  }
  pass "partition row checked along the north edge"

  set srams [lsort -integer -index 0 $srams]
  if {[llength $srams] != 16} {
    fail "[llength $srams] SRAMs, not 16"
  }
  set half [expr {([$core xMin] + [$core xMax]) / 2}]
  set previous ""
  foreach entry $srams next [lrange $srams 1 end] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[microns [expr {[$box yMin] - [$core yMin]}]] > 0.6} {
      fail "$name is not on the south core edge"
    }
    if {[string match *ob_bank* $name] && [$box xMax] > $half} {
      fail "$name is an outbound bank in the east half"
    }
    if {[string match *ib_bank* $name] && [$box xMin] < $half} {
      fail "$name is an inbound bank in the west half"
    }
    # measure the logic gap on the side that the pins face
    if {[$inst getOrient] eq "MY"} {
      set east_edge [expr {$next eq "" ? [$core xMax] : [[[lindex $next 1] getBBox] xMin]}]
      set gap [microns [expr {$east_edge - [$box xMax]}]]
      set side east
    } else {
      set west_edge [expr {$previous eq "" ? [$core xMin] : [$previous xMax]}]
      set gap [microns [expr {[$box xMin] - $west_edge}]]
      set side west
    }
    if {$gap < 8.0} {
      fail [format "logic gap of %.2f um %s of %s, below 8" $gap $side $name]
    }
    set previous $box
  }
  pass "SRAM row checked along the south edge"

  # Via stacks from each SRAM's M4 rails up to its M5 straps, per supply
  set stacks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $srams {
          set outline [[lindex $entry 1] getBBox]
          if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
            dict incr stacks "[[lindex $entry 1] getName] [$net getName]"
          }
        }
      }
    }
  }
  set short {}
  foreach entry $srams {
    foreach supply {VDD VSS} {
      set key "[[lindex $entry 1] getName] $supply"
      set count [expr {[dict exists $stacks $key] ? [dict get $stacks $key] : 0}]
      if {$count < 20} {
        lappend short "$key $count"
      }
    }
  }
  if {[llength $short]} {
    fail "SRAM rails with fewer than 20 via stacks: [join [lrange $short 0 5] {, }]"
  } else {
    pass "every SRAM rail has at least 20 via stacks to its M5 straps"
  }

  # Clock trunk tracks reserved in the route band
  set reserved 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
      incr reserved
    }
  }
  if {$reserved >= 2} {
    pass "clk_core trunk tracks reserved on M6 and M7"
  } else {
    fail "clk_core trunk tracks are not reserved"
  }
}

# Scan chains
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

# The scan input that a net reaches, through buffers and inverters
proc next_scan_flops {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

# Whether a net reaches an output port through buffers and inverters
proc reaches_port {net port_name} {
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 1000} {incr depth} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port_name} {
        return 1
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return 0
}

# Whether a net reaches a given input pin through buffers
proc reaches_pin {net pin} {
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 1000} {incr depth} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {$term eq $pin} {
        return 1
      }
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return 0
}

set max_flops [setting MCE_SCAN_MAX_FLOPS]
set first_stages [setting MCE_SYNC_FIRST_STAGES]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 4] {, }]"
} else {
  pass "every flop without an asynchronous reset has a scan twin"
}

set chained 0
set visited {}
foreach entry [setting MCE_SCAN_PLAN] {
  if {![regexp {^([A-Za-z0-9_]+):([0-9]+)-([0-9]+)$} $entry match clock first last]} {
    fail "cannot read scan plan entry $entry"
    continue
  }
  for {set index $first} {$index <= $last} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $index: scan_in\[$index\] drives nothing"
      continue
    }
    set length 0
    set clocks {}
    set flop ""
    set next [next_scan_flops [$port getNet]]
    while {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $visited [$flop getName]]} {
        fail "chain $index: [$flop getName] is stitched twice"
        break
      }
      dict set visited [$flop getName] 1
      incr length
      dict set clocks [clock_source [$flop findITerm CLK]] 1
      set out [[$flop findITerm QN] getNet]
      if {$out eq "NULL"} {
        break
      }
      set next [next_scan_flops $out]
    }
    if {[llength $next] > 1} {
      fail "chain $index forks after [$flop getName]"
    }
    set problems {}
    if {$length == 0} {
      lappend problems "holds no flop"
    }
    if {$length > $max_flops} {
      lappend problems "holds $length flops, above $max_flops"
    }
    if {[dict keys $clocks] ne [list $clock]} {
      lappend problems "is clocked by [join [dict keys $clocks] {, }], not $clock alone"
    }
    if {$flop ne ""} {
      foreach pattern $first_stages {
        if {[string match [string map {\[ \\\[ \] \\\]} $pattern] [string map {\\ {}} [$flop getName]]]} {
          lappend problems "ends on the synchronizer first stage [$flop getName]"
        }
      }
      if {[[$flop findITerm QN] getNet] eq "NULL" || ![reaches_port [[$flop findITerm QN] getNet] "scan_out\[$index\]"]} {
        lappend problems "does not end at scan_out\[$index\]"
      }
    }
    if {[llength $problems]} {
      fail "chain $index [join $problems {, }]"
    } else {
      pass "chain $index: $length flops on $clock"
    }
    incr chained $length
  }
}
# Top: each partition's chains pass straight between its pins and the top's ports
if {$level eq "top"} {
  set broken {}
  for {set part 0} {$part < 4} {incr part} {
    set inst [$block findInst u_part$part]
    if {$inst eq "NULL"} {
      lappend broken "u_part$part is missing"
      continue
    }
    for {set chain 0} {$chain < 12} {incr chain} {
      set index [expr {12 * $part + $chain}]
      set port [$block findBTerm "scan_in\[$index\]"]
      set pin [$inst findITerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL" || [$pin getNet] eq "NULL" ||
          ![reaches_pin [$port getNet] $pin]} {
        lappend broken "scan_in\[$index\]"
      }
      set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$out eq "NULL" || ![reaches_port $out "scan_out\[$index\]"]} {
        lappend broken "scan_out\[$index\]"
      }
    }
  }
  if {[llength $broken]} {
    fail "partition chains not joined to the top's ports: [join [lrange $broken 0 9] {, }]"
  } else {
    pass "48 partition chains joined to the top's ports"
  }
}

if {$chained == $scan_flops} {
  pass "all $scan_flops scan flops are on a chain"
} else {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan pass"
exit 0
