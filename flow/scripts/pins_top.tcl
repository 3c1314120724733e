# Top pins by edge

source $::env(MCE_SCRIPTS)/top_plan.tcl

# Pins of a bus in bit order, or a single pin
proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place one pin on the die edge, on M5 for north and south, M4 or M6 for east and west
proc place_edge_pin {name edge position layer} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
    south {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
    west {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
    east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
  }
  set size [expr {$edge in {north south} ? {0.024 0.192} : {0.192 0.032}}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins evenly between two positions, alternating over the given layers
proc spread {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
}

# North edge: each link's pins straight above its partition's pins
set north 0
for {set index 0} {$index < 4} {incr index} {
  set inst_x [ord::dbu_to_microns [lindex $partition_x $index]]
  foreach mterm [$partition_master getMTerms] {
    set pin [$mterm getName]
    if {[string match link_* $pin]} {
      set port "link$index[string range $pin 4 end]"
    } elseif {$pin eq "lclk"} {
      set port lclk$index
    } elseif {$pin eq "rst_link_n"} {
      set port rst_link${index}_n
    } else {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$inst_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_edge_pin $port north $x M5
    incr north
  }
}
puts "pins: north edge holds $north pins"

# South edge: m_axis west, s_axis east, clk_core in the middle
set middle [ord::dbu_to_microns $centre_x]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set master_stream [concat [port_names m_axis_tdata*] [port_names m_axis_tkeep*] m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready]
set slave_stream [concat [port_names s_axis_tdata*] [port_names s_axis_tkeep*] s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready]
spread $master_stream south [expr {$core_west + 2.0}] [expr {$middle - 2.0}] M5
place_edge_pin rst_core_n south [expr {$middle - 1.0}] M5
place_edge_pin clk_core south $middle M5
spread $slave_stream south [expr {$middle + 2.0}] [expr {$core_east - 2.0}] M5
puts "pins: south edge holds [expr {[llength $master_stream] + [llength $slave_stream] + 2}] pins"

# West and east edges, over the SRAM row and the route band
set low [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
set high [expr {[ord::dbu_to_microns $partition_y] - 0.5}]
set west [concat scan_en scan_mode [port_names scan_in*] [port_names trace_in*] \
  [port_names apb_p*] pclk presetn]
set east [concat [port_names scan_out*] [port_names trace_out*]]
spread $west west $low $high {M4 M6}
spread $east east $low $high {M4 M6}
puts "pins: west edge holds [llength $west] pins, east edge [llength $east]"

# Fail on a port that no edge has taken
set unplaced {}
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge given for [join $unplaced]"
}
