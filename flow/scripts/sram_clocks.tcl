# SRAM clock pins off the tree and back on its leaves

# The tree builder puts SRAMs and partitions on one macro tree, which clocks the
# SRAMs far ahead of the flops that read them. Their clock pins are taken off
# before the tree is built, and each is then put on the input net of the
# nearest leaf buffer of the register tree. On a leaf's output the SRAM clock
# pins came last of all clk_core sinks (530 ps against 408 ps for the first
# flop in top-route-7).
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
  set count 0
  foreach iterm [sram_clock_pins] {
    if {![dict exists $::mce_sram_clock_nets [$iterm getId]]} {
      error "sram clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was not taken off"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $leaf
        set distance $d
      }
    }
    set tap [[$best findITerm A] getNet]
    $iterm connect $tap
    incr count
    puts [format "sram clocks: %s/%s on %s ahead of %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$tap getName] [$best getName] \
      [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "sram clocks: put $count SRAM clock pins ahead of leaf buffers"
}
