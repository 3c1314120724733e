# Link partition, functional mode

# Clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name lclk -period 1280 [get_ports lclk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks lclk]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The flow reads this file with MCE_FLOW set and leaves both scan inputs free, so that the shift
# paths get their hold repair. Sign-off's functional mode holds them.
if {![info exists ::env(MCE_FLOW)]} {
  # Hold scan off.
  set_case_analysis 0 [get_ports scan_en]
  # Keep the reset synchronizers in the reset paths.
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival lclk]
set core_clock [at_mean_arrival clk_core]

# Link interface, north
# The top gives 640 ps outside the die, and its port buffer and the few microns down to this
# edge take 40 ps more, so 680 ps of the link cycle lie outside the partition. The top has no
# lclk registers of its own and times these outputs from the edge at its die pin, which this
# partition's tree reaches about 270 ps later (247 ps mean arrival in part-route-1, plus 20 ps
# to the partition pin). The outputs therefore leave 950 ps outside, counted from that arrival.
set link_inputs [get_ports {link_rx_data[*] link_rx_valid link_rx_sop link_hold}]
set link_outputs [get_ports {link_tx_data[*] link_tx_valid link_tx_sop link_tx_step[*]}]
set_input_delay {*}$link_clock -max 680 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 950 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# Core side, south
# Each of these ports is a one-hop path between a register here and one at the top, which stands
# in the route band within 15 um of the pin. The partition keeps 40% of the period (376 ps) for
# its register and at most 10 um of wire. The top takes 60% (565 ps), because its side also
# carries the clock skew of up to 100 ps between the two levels.
set core_inputs [get_ports {ob_ready ob_credit_gray[*] ib_valid ib_sop ib_channel[*] ib_data[*] cfg_enable[*] cfg_valid}]
set core_outputs [get_ports {ob_valid ob_sop ob_channel[*] ob_data[*] ib_ready ib_slot_gray[*] sts_flush sts_link_up sts_ib_free[*] sts_rx_drops[*]}]
set_input_delay {*}$core_clock -max 565 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 565 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Scan chains
# Chains 0 and 1 hold the clk_core flops and chains 2 to 11 the lclk flops, as the flow stitches
# them (MCE_SCAN_PLAN in the flow configuration).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set link_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set link_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_clock -max 470 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 470 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$link_clock -max 640 $link_scan_inputs
set_input_delay {*}$link_clock -min 0 $link_scan_inputs
set_output_delay {*}$link_clock -max 640 $link_scan_outputs
set_output_delay {*}$link_clock -min 0 $link_scan_outputs

# Asynchronous inputs
# The resets assert asynchronously and are released through two-stage synchronizers. Bound them
# like a crossing, to one clk_core period.
set async_inputs [get_ports {rst_core_n rst_link_n}]
set_max_delay 940 -ignore_clock_latency -from $async_inputs
# Leave them without a hold check.
set_false_path -hold -from $async_inputs

# In the flow scan_en changes only while the clocks are stopped between shift and capture. Bound
# its tree to the flops of both clocks the same way.
if {[info exists ::env(MCE_FLOW)]} {
  # Bound the scan enable tree.
  set_max_delay 940 -ignore_clock_latency -from [get_ports scan_en]
  # Leave it without a hold check.
  set_false_path -hold -from [get_ports scan_en]
}

# Clock domain crossings
# Each synchronizer's first stage takes a signal launched in the other clock domain. Bound that
# wire to one clk_core period, so that the two stages keep nearly a full cycle to settle.
set sync_inputs [get_pins {*.stage1$_*/D *.stage1[*/D}]
set_max_delay 940 -ignore_clock_latency -to $sync_inputs
# Drop their hold check, which has no meaning between unrelated clocks.
set_false_path -hold -to $sync_inputs

# Crossing buffer words are read only after the synchronized write pointer shows them, and a
# handshake's held vector only after the synchronized acknowledge. Their paths into the other
# domain get the same bound. The exceptions name registers rather than clocks, and the reading
# side's data pins rather than its clock, so that the scan chain hops, which stay in one domain,
# keep their normal checks.
set link_registers {}
foreach cell [all_registers -clock lclk -cells] {
  dict set link_registers [get_full_name $cell] 1
}
set outbound_words {}
set inbound_words {}
foreach cell [get_cells {*.storage[* *.src_hold[*}] {
  if {[dict exists $link_registers [get_full_name $cell]]} {
    lappend outbound_words $cell
  } else {
    lappend inbound_words $cell
  }
}
set core_data [all_registers -clock clk_core -data_pins]
set link_data [all_registers -clock lclk -data_pins]
set_max_delay 940 -ignore_clock_latency -from $outbound_words -to $core_data
# Drop the hold check of the outbound words.
set_false_path -hold -from $outbound_words -to $core_data
# Bound the inbound words and the configuration vector the same way.
set_max_delay 940 -ignore_clock_latency -from $inbound_words -to $link_data
# Drop their hold check.
set_false_path -hold -from $inbound_words -to $link_data

# Regional gate enables
# Each stall loop ends at its own gate's enable, so each gets a path group of its own.
foreach gate [get_cells {*g_gate[*].u_gate.u_icg}] {
  regexp {g_gate\[([0-9]+)\]} [get_full_name $gate] match channel
  group_path -name gate_enable_$channel -to [get_pins [get_full_name $gate]/ENA]
}
