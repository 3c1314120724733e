=============================================
top-place-3: local flush copies in every unit
=============================================

``mce_top`` from the RTL of commit d0efe8c, on the floorplan of top-place-1
with 22 top scan ports. The packer and the unpacker now take the partition
flush through registered copies of their own, as the fetch and the writer
already did, and the fetch's shared read arbiter no longer sees the flush.
The top was synthesized and placed with the partition views of part-place-1
(ideal clocks), which is what the placement stage times against.

Results from ``flow/scripts/report_placed.tcl`` and
``scripts/check_floorplan.tcl`` on ``3_place.odb``::

    size: 123098 cells, 19729 flops, 6.5% SLVT, 17242 um2 of standard cells
    setup SS clk_core           -131.4 ps  u_unpacker.open_channel[4]$_DFFE_PP_/QN -> u_unpacker.head[303]$_DFFE_PP_/D
    setup SS lclk0                58.3 ps  u_part0/scan_out[9] -> scan_out[9]
    check: FAIL  utilization 55.7% against 52% +- 3
    check: ok    chain 48: 918 flops on clk_core
    check: ok    chain 69: 442 flops on pclk

=============  ================  ================  =================
Unit           top-place-2 (ps)  top-place-3 (ps)  Failing endpoints
=============  ================  ================  =================
u_unpacker     -193.4            -131.4            1,265
u_packer       -192.7            -60.2             896
u_ib_fetch     -142.3            -52.2             530
u_ob_writer    -129.4            better than -28   0
=============  ================  ================  =================

A placement of commit a324b6b in between (flush copies in the fetch and the
writer only) had moved the worst paths to ``u_status.part_flush`` into the
unpacker (-189.7 ps) and the packer (-182.8 ps), with the writer at -21.1 ps
and the fetch at -102.8 ps. That run's clock tree step was stopped when its
setup repair swung between -61 and -152 ps for half an hour.

The flush no longer limits any unit. The unpacker now misses on the open
message's channel selecting into its head register, the packer on the bank
tag selecting read data into its aligner, and the fetch on a sender's state
into the shared bank address. The top is still 84 ps from the -47 ps target.

The 21 ``clk_core`` chains hold 918 or 919 flops each. Utilization is 0.7
points above the 55% band: the top's own cells grew 2% since the floorplan
was sized, so the outline must grow when it is derived again at freeze.

Not run here: clock tree and routing (top-route-1 continues from this
placement).

.. image:: images/top_place_3.png
   :width: 500
