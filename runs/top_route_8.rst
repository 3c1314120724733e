===========================================================
top-route-8: the taller die, stopped at global routing
===========================================================

``mce_top`` from the RTL of commit f7149fe (the overrun fix), on the die of
top-place-10 (440.64 x 228.96 um, route band 58.2 um), flow variant ``r10``
at commit c1948d7, 11 threads. The partition was rebuilt beside it on this
machine (``make part-views``, 7 threads) and the top read its views as
``flow/top_overlapped.sh`` lists them. The SRAM clock pins now go on the
input net of the nearest leaf buffer of the register tree, one level earlier
than before.

Placement
---------

``make top-timing`` and ``make top-check`` on ``3_place.odb``::

    size: 124850 cells, 19714 flops, 5.7% SLVT, 17350 um2 of standard cells
    setup SS clk_core           -121.8 ps  u_ib_fetch.g_sender[3].u_sender.ready_q$_DFF_P_/QN -> u_ib_fetch.g_sender[3].u_sender.read_ptr[17]$_SDFFE_PN0P_/D
    tns max -11146.49
    hold FF clk_core            -14.1 ps  u_unpacker.g_queue[3].u_queue.wr_data[18]$_DFF_P_/QN -> u_ib_bank3.u_macro/wdata_in[18]
    check: FAIL  utilization 46.5% against 52% +- 3

The worst path runs from the sender's registered ready through the fetch
arbiter's grant into the channel's read pointer increment, 20 cells deep,
with two buffer pairs for its long wires. The total negative slack halved
against top-place-7 (-20,513 ps), but the worst path is 33 ps worse, and
placed timing stays outside the -47 ps target. The utilization falls below
the band because the die grew for routing, not for cells.

Clock tree and repair
---------------------

============================  ====================  ====================
Stage                         top-route-7 (r8)      top-route-8 (r10)
============================  ====================  ====================
Setup before repair           not recorded          -152.1 ps
Setup after 200 iterations    -50.2 ps              -20.7 ps (87 endpoints,
                                                    -554 ps)
Hold buffers at 12 ps         13,615                10,945
============================  ====================  ====================

The partition's clock tree views (``4_cts``) were read here, since its
route had not ended.

Global route
------------

Global routing did not converge. Its congestion reports gave 3,766 tracks
of overflow after 5 rounds, 2,945 after 10 and 2,258 after 15, in 1,738
cells of the routing grid, 1,726 of them horizontal and every one east of
x = 275 um, three quarters below y = 40 um, over and between the inbound
SRAMs. The run was stopped in its 17th round.

Over a macro only M6 runs east to west, so every net whose pins lie in two
gaps of the SRAM row crosses each macro between them on M6. A count on
``4_cts.odb`` of the nets with two or more pins in the row found 1,497
nets of placement buffers crossing 3,772 macro widths, 1,201 logic nets,
and 202 SRAM read data nets whose register lay beyond the next macro. The
placer had filled the gaps between the banks with the unpacker's and
fetch's logic. The next run (top-route-9) keeps global placement out of
the SRAM row with a soft blockage, so that only repair buffers go there.

Not run: detailed routing, finishing and sign-off.

.. image:: images/top_route_8.png
   :width: 500
