=============================================
top-place-1: top level after the RTL rework
=============================================

``mce_top`` from the RTL of commit 590eb34 with the flow settings of commit
deaaa07: the unpacker rebuilt and pipelined, the packer staging shrunk, the
inbound fetch pipelined, the outbound input queues cut to 8 words, and the
die sized from this synthesis at 429.84 x 216.0 um. Synthesis counted 116,277
cells (10,754 of them buffers) and 19,287 flops for the top's own logic,
against 156,084 and 24,748 in top-place-0.

Results from ``flow/scripts/report_placed.tcl`` and
``scripts/check_floorplan.tcl`` on ``3_place.odb``::

    size: 119565 cells, 19287 flops, 7.0% SLVT, 16702 um2 of standard cells
    setup SS clk_core           -298.3 ps  u_packer.ob_rd_addr[52]$_DFF_P_/QN -> u_packer.ob_credit_gray[189]$_SDFFE_PP0P_/D
    setup SS lclk0                65.0 ps  u_part0/scan_out[11] -> scan_out[11]
    setup SS pclk               4716.0 ps  scan_in[67] -> u_cfg.u_status.dst_data[84]$_SDFFE_PN0P_/SI
    hold FF clk_core            -14.2 ps  u_unpacker.g_queue[7].u_queue.wr_data[25]$_DFF_P_/QN -> u_ib_bank7.u_macro/wdata_in[25]
    check: ok    utilization 54.3% against 52% +- 3
    check: ok    all 19279 scan flops are on a chain
    check: floorplan and scan pass

Worst clk_core path of each unit on the same database:

=============  ==================  ================  ==================
Unit           top-place-0 (ps)    top-place-1 (ps)  Failing endpoints
=============  ==================  ================  ==================
u_packer       -653.3              -298.3            912
u_unpacker     -1,005.6            -213.8            1,334
u_ib_fetch     -694.2              -207.1            573
u_ob_writer    -168.3              -47.3             167
=============  ==================  ================  ==================

The packer's worst path runs from the bank read address through the shared
Gray increment of the outbound credit counters, the unpacker's from the
registered read pointers into the head register, and the fetch's from the
registered partition flush into every sender's bank address. Each needs one
more register stage or a narrower fanout, in the RTL. The floorplan and scan
targets all hold, with the top's own flops on nineteen clk_core chains of 991 or 992 and one pclk chain of 442.

Not run: clock tree, routing, parasitics.

.. image:: images/top_place_1.png
   :width: 500
