# Partition pins by edge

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

# Place a row of pins on a north or south edge, west to east, one every step microns
proc place_row {names edge x step} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
  set width [ord::dbu_to_microns [$die dx]]
  foreach name $names {
    if {$x < 0.5 || $x > $width - 0.5} {
      error "pins: $name falls off the $edge edge at x = $x"
    }
    set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2.0}]
set step 0.192

# North edge: receive west of the lclk pin, transmit east of it
set receive [concat [port_names link_rx_data*] link_rx_valid link_rx_sop link_hold]
set transmit [concat link_tx_sop link_tx_valid [port_names link_tx_step*] [port_names link_tx_data*]]
place_row $receive north [expr {$middle - 2.0 - $step * [llength $receive]}] $step
place_row {rst_link_n lclk} north [expr {$middle - 0.5}] 0.5
place_row $transmit north [expr {$middle + 2.0}] $step
puts "pins: north edge holds [expr {[llength $receive] + [llength $transmit] + 2}] pins"

# South edge: outbound words west, clk_core in the middle, inbound words east
set outbound [concat ob_valid ob_sop [port_names ob_channel*] [port_names ob_data*] ob_ready [port_names ob_credit_gray*]]
set status [concat sts_flush sts_link_up [port_names sts_ib_free*] [port_names sts_rx_drops*] cfg_valid [port_names cfg_enable*]]
set test [concat rst_core_n scan_en scan_mode [port_names scan_in*] [port_names scan_out*]]
set inbound [concat ib_valid ib_sop [port_names ib_channel*] [port_names ib_data*] ib_ready [port_names ib_slot_gray*]]
set west [concat $outbound $status]
set east [concat $test $inbound]
place_row $west south [expr {$middle - 1.0 - $step * [llength $west]}] $step
place_row clk_core south $middle $step
place_row $east south [expr {$middle + 1.0}] $step
puts "pins: south edge holds [expr {[llength $west] + [llength $east] + 1}] pins"

# Fail on a port that no row has taken
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge given for [join $unplaced]"
}
