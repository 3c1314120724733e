====================================
part-place-1: first placed partition
====================================

``mce_part`` at CHANNELS = 8, synthesized from the RTL of commit c37dfdb and
placed on a core of 97.2 x 129.6 um (die 99.36 x 131.76 um). The core was
sized from the first synthesis: 6,532 um2 of cells, plus 0.073 um2 for each of
10,464 scan flops, at 58%.

Results, from ``flow/scripts/report_placed.tcl`` and
``scripts/check_floorplan.tcl`` on ``3_place.odb``::

    size: 43724 cells, 10472 flops, 17.6% SLVT, 7166 um2 of standard cells
    setup SS clk_core            155.8 ps  u_core_side.sts_flush$_SDFFE_PP1P_/QN -> sts_flush
    setup SS lclk                303.2 ps  u_framer_tx.send_entry$_DFFE_PP_/QN -> u_link_io.link_tx_data[48]$_DFF_P_/D
    setup SS gate_enable_3       545.9 ps  rst_link_n -> u_clock_ctrl.g_gate[3].u_gate.u_icg/ENA
    stall SS gate_enable_0       817.4 ps  u_reset_ctrl.u_link_sync.stage2_n$_DFF_PN0_/QN
    stall SS gate_enable_3       879.0 ps  g_channel[3].u_region.read_pointer$_SDFF_PN0_/QN
    hold SS lclk                 -7.9 ps  scan_in[7] -> g_channel[0].u_region.slot_count[1]$_SDFFE_PN0P_/SI
    check: ok    utilization 56.9% against 58% +- 3
    check: ok    428 pins on their sides
    check: ok    all 10464 scan flops are on a chain

Setup is met at SS and FF in every path group, and every regional gate
enable has at least 817 ps of slack from a register of the stall loop, far
above the 5% target, so no RTL change for timing was needed. The two hold
misses are scan inputs and are left to the hold repair after the clock tree.
Twelve chains of 752 to 896 flops were stitched, each on one clock.

The cell count (43,724 after repair, 46,055 at synthesis with 4,911 ABC
buffers) is well above the 26,000 estimate. Most of it is message storage
that the specification fixes: 2,304 flops of outbound port registers, 4,672
of inbound slots and 2,208 of crossing buffers, each data flop with its load
enable multiplexer. CHANNELS stays at 8 because each channel's inbound refill
loop takes 7.5 link cycles a tick, so fewer than 8 channels cannot carry
1-unit messages at the link rate.

A supply check added later found 5,164 supply pins of placement and repair
buffers on no net in this database (``check: FAIL  5164 supply pins not on a
supply net``). A ``global_connect`` after detailed placement now joins them,
and the check passes on the connected database.

Not run: clock tree, routing, parasitics.

.. image:: images/part_place_1.png
   :width: 300
