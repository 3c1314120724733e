# Message channel engine, scan shift mode

# Clocks
# Every clock shifts at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name lclk0 -period 10000 [get_ports lclk0]
create_clock -name lclk1 -period 10000 [get_ports lclk1]
create_clock -name lclk2 -period 10000 [get_ports lclk2]
create_clock -name lclk3 -period 10000 [get_ports lclk3]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only. Their derate covers the widest delay ratio of the
# kit's LVT cells to TT, 1.56 at SS and 0.58 at FF (inverters, buffers, gates and the clock to Q
# of DFFHQNx1, at 10 to 80 ps slew and 1 to 20 fF), times the 5% on-chip variation, which this
# setting replaces for the macros. scripts/derate_basis.py computes these figures from the kit's
# Liberty. The derate holds at every corner, so it is pessimistic at TT.
set_timing_derate -early 0.55 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.64 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Mode
# Shift: every flop takes its scan input and every regional gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hand the resets to the tester past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The functional budgets stand here too, well inside the 10 ns shift cycle.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set setup_clock [at_mean_arrival pclk]

# Links, north, each against its own lclk
foreach link {0 1 2 3} {
  set link_clock [at_mean_arrival lclk$link]
  set link_inputs [get_ports "link${link}_rx_data\[*\] link${link}_rx_valid link${link}_rx_sop link${link}_hold"]
  set link_outputs [get_ports "link${link}_tx_data\[*\] link${link}_tx_valid link${link}_tx_sop link${link}_tx_step\[*\]"]
  set_input_delay {*}$link_clock -max 640 $link_inputs
  set_input_delay {*}$link_clock -min 0 $link_inputs
  set_output_delay {*}$link_clock -max 640 $link_outputs
  set_output_delay {*}$link_clock -min 0 $link_outputs
}

# Host streams, south
set host_inputs [get_ports {m_axis_tready s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid}]
set host_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tvalid s_axis_tready}]
set_input_delay {*}$core_clock -max 380 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 380 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# Trace bus, in west and out east
set_input_delay {*}$core_clock -max 470 [get_ports {trace_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {trace_in[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports {trace_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {trace_out[*]}]

# APB, west, 40% of the pclk period
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$setup_clock -max 4000 $apb_inputs
set_input_delay {*}$setup_clock -min 0 $apb_inputs
set_output_delay {*}$setup_clock -max 4000 $apb_outputs
set_output_delay {*}$setup_clock -min 0 $apb_outputs

# Scan chains
# Each partition's chains 0 and 1 hold its clk_core flops and chains 2 to 11 its lclk flops. The
# top's own chains 48 to 68 hold clk_core flops and chain 69 the pclk flops, as the flow stitches
# them (MCE_SCAN_PLAN in the flow configuration). The ports sit on the west and east edges, up to
# 300 um from the partition pins, so half of each period is left to the wiring.
foreach link {0 1 2 3} {
  set base [expr {12 * $link}]
  set link_clock [at_mean_arrival lclk$link]
  foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    set index [expr {$base + $chain}]
    if {$chain < 2} {
      set chain_clock $core_clock
      set budget 470
    } else {
      set chain_clock $link_clock
      set budget 640
    }
    set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$index\]"]
  }
}
set core_scan_inputs [get_ports {scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57] scan_in[58] scan_in[59] scan_in[60] scan_in[61] scan_in[62] scan_in[63] scan_in[64] scan_in[65] scan_in[66] scan_in[67] scan_in[68]}]
set core_scan_outputs [get_ports {scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57] scan_out[58] scan_out[59] scan_out[60] scan_out[61] scan_out[62] scan_out[63] scan_out[64] scan_out[65] scan_out[66] scan_out[67] scan_out[68]}]
set_input_delay {*}$core_clock -max 470 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 470 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$setup_clock -max 5000 [get_ports {scan_in[69]}]
set_input_delay {*}$setup_clock -min 0 [get_ports {scan_in[69]}]
set_output_delay {*}$setup_clock -max 5000 [get_ports {scan_out[69]}]
set_output_delay {*}$setup_clock -min 0 [get_ports {scan_out[69]}]

# Asynchronous inputs
# The resets reach the flops past their synchronizers in this mode. Bound them to one clk_core
# period, as in the functional mode.
set async_inputs [get_ports {rst_core_n rst_link0_n rst_link1_n rst_link2_n rst_link3_n presetn}]
set_max_delay 940 -ignore_clock_latency -from $async_inputs
# Leave them without a hold check.
set_false_path -hold -from $async_inputs

# Clock domain crossings
# pclk and clk_core meet only in the configuration and status handshakes. Each synchronizer's
# first stage takes a signal launched in the other domain. Bound that wire to one clk_core period,
# so that the two stages keep nearly a full cycle to settle.
set sync_inputs [get_pins {*.stage1$_*/D *.stage1[*/D}]
set_max_delay 940 -ignore_clock_latency -to $sync_inputs
# Drop their hold check, which has no meaning between unrelated clocks.
set_false_path -hold -to $sync_inputs

# A handshake's held vector is taken only after the synchronized acknowledge shows it stable.
# The exceptions name registers rather than clocks, and the reading side's data pins rather than
# its clock, so that the scan chain hops, which stay in one domain, keep their normal checks.
set setup_registers {}
foreach cell [all_registers -clock pclk -cells] {
  dict set setup_registers [get_full_name $cell] 1
}
set configuration_words {}
set status_words {}
foreach cell [get_cells {*.src_hold[*}] {
  if {[dict exists $setup_registers [get_full_name $cell]]} {
    lappend configuration_words $cell
  } else {
    lappend status_words $cell
  }
}
set core_data [all_registers -clock clk_core -data_pins]
set setup_data [all_registers -clock pclk -data_pins]
set_max_delay 940 -ignore_clock_latency -from $configuration_words -to $core_data
# Drop the hold check of the configuration vector.
set_false_path -hold -from $configuration_words -to $core_data
# Bound the status vector the same way.
set_max_delay 940 -ignore_clock_latency -from $status_words -to $setup_data
# Drop its hold check.
set_false_path -hold -from $status_words -to $setup_data
