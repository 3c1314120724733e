===========================================
top-place-2: registered packer credit path
===========================================

``mce_top`` from the RTL of commit 574f6bd, which registers the packer's
freed-word count ahead of the outbound credit counters, on the floorplan of
top-place-1. Synthesis counted 117,674 cells (10,845 of them buffers).

Results from ``flow/scripts/report_placed.tcl`` and
``scripts/check_floorplan.tcl`` on ``3_place.odb``::

    size: 120955 cells, 19482 flops, 6.3% SLVT, 16953 um2 of standard cells
    setup SS clk_core           -193.4 ps  u_unpacker.read_pointer_copy[49]$_DFF_P_/QN -> u_unpacker.open_base[4]$_DFFE_PP_/D
    setup SS lclk0                60.8 ps  u_part0/scan_out[11] -> scan_out[11]
    check: ok    utilization 55.0% against 52% +- 3
    check: ok    every instance supply pin is on a supply net
    check: FAIL  chain 48 holds 1001 flops, above 1000

=============  ================  ================  ==================
Unit           top-place-1 (ps)  top-place-2 (ps)  Failing endpoints
=============  ================  ================  ==================
u_packer       -298.3            -192.7            736
u_unpacker     -213.8            -193.4            1,050
u_ib_fetch     -207.1            -142.3            595
u_ob_writer    -47.3             -129.4            606
=============  ================  ================  ==================

The credit path left the packer's worst list, and the packer is now limited
by ``m_axis_tready`` into its staging room count. The unpacker still misses
on its allocation (registered read pointers into the open message's base).
The partition flush from ``u_status`` now limits both the fetch and the
writer, because it reaches every input queue and every sender across the
die; a local registered copy per unit is the next step.

The 192 flops of the per-channel credit counts pushed the top's clk_core
flops to 19,040, which no longer fit nineteen chains of 1,000: all nineteen
hold 1,001 or 1,002. The top needs one more scan port pair
(``TOP_SCAN_CHAINS`` of 21 or more) before this RTL can pass its scan
target.

Not run: clock tree, routing, parasitics.

.. image:: images/top_place_2.png
   :width: 500
