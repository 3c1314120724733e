# SRAM clock pins off the tree and back on its leaves

# The tree builder puts SRAMs and partitions on one macro tree, which clocks the
# SRAMs far ahead of the flops that read them. Their clock pins are taken off
# before the tree is built. Each SRAM then gets a clock buffer of its own
# (MCE_SRAM_CLOCK_BUFFER) beside its pins, fed from the input net of the
# nearest leaf buffer of the register tree, so that it sits at the leaves'
# depth. Each clock pin loads 25 fF. On a leaf's output the SRAM clock pins came
# last of all clk_core sinks (530 ps against 408 ps for the first flop in
# top-route-7); hung straight on a leaf's input net, four of them loaded one
# net with 113.6 fF and slowed every leaf behind it by about 150 ps
# (top-route-12, estimated).
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach name {wclk rclk} {
      lappend pins [$inst findITerm $name]
    }
  }
  return $pins
}

proc disconnect_sram_clocks {} {
  set ::mce_sram_clock_nets [dict create]
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    dict set ::mce_sram_clock_nets [$iterm getId] [$net getName]
    $iterm disconnect
  }
  puts "sram clocks: took [dict size $::mce_sram_clock_nets] SRAM clock pins off the tree"
}

proc reconnect_sram_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_name [expr {[info exists ::env(MCE_SRAM_CLOCK_BUFFER)] ? $::env(MCE_SRAM_CLOCK_BUFFER) : ""}]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "sram clocks: no clock buffer cell '$buffer_name' (MCE_SRAM_CLOCK_BUFFER)"
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_flops 0
    foreach sink [[$output getNet] getITerms] {
      if {[[$sink getInst] isCore] && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {$drives_flops} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} {
    error "sram clocks: no leaf buffer of the register tree found"
  }
  # The SRAMs with their clock pins, in the order of the pins
  set srams {}
  foreach iterm [sram_clock_pins] {
    if {![dict exists $::mce_sram_clock_nets [$iterm getId]]} {
      error "sram clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was not taken off"
    }
    dict lappend srams [[$iterm getInst] getName] $iterm
  }
  set count 0
  dict for {name iterms} $srams {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    # The pins' mean position, and the side of the macro that they face
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set west [expr {$x < ([$box xMin] + [$box xMax]) / 2}]
    set gap [expr {round(2.5 * $dbu)}]
    set buffer_x [expr {$west ? [$box xMin] - $gap - [$buffer_master getWidth] : [$box xMax] + $gap}]
    # The nearest leaf buffer
    set best ""
    set distance 0
    foreach leaf $leaves {
      set leaf_box [$leaf getBBox]
      set d [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $leaf
        set distance $d
      }
    }
    set tap [[$best findITerm A] getNet]
    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$suffix"]
    set net [odb::dbNet_create $block "sram_clknet_$suffix"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
      incr count
    }
    $buffer setLocation $buffer_x [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "sram clocks: %s on %s through %s, beside %s on %s, %.1f um away" $name \
      [$net getName] [$buffer_master getName] [$best getName] [$tap getName] \
      [expr {$distance / double($dbu)}]]
  }
  puts "sram clocks: $count SRAM clock pins on [dict size $srams] buffers beside leaf buffers"
}
