===============================================================
top-route-11: the inbound banks in back-to-back pairs
===============================================================

``mce_top`` with the register-keeping synthesis of top-route-10 (RTL
f7149fe), flow variant ``r15`` at commit bc4cf7a, 7 threads, on the
partition views of part-route-5. The inbound banks stand in four
back-to-back pairs (``MCE_SRAM_PAIRS=inbound``): the west macro of each pair
faces west, the east one is mirrored and faces east, so the inbound half
has four gaps of about 38 um and two of 19 um at its ends, in place of
eight of 19 um. A second run, ``r16`` (6 threads), placed the stock netlist
of top-route-8 on the same floorplan.

Results
-------

=============================  ===================  ===================  ===================
Stage                          top-route-8 (r10)    r15, pairs,          r16, pairs,
                               eight gaps           registers apart      stock netlist
=============================  ===================  ===================  ===================
Cells in the SRAM row, placed  28,766 (3,912 um2)   33,272 (4,543 um2)   not counted
Setup SS clk_core, placed      -121.8 ps            -70.8 ps             -105.3 ps
Total negative slack, placed   -11,146 ps           -6,852 ps            -9,550 ps
Setup after the tree           -20.7 ps             -36.3 ps (323        not run
                                                    endpoints, -2,915)
Hold buffers at 12 ps          10,945               11,665               not run
Overflow after 5 rounds        3,766                469                  not run
Overflow after 10 rounds       2,945                125                  not run
Overflow after 15 rounds       2,258                102                  not run
Overflow after 20 rounds       stopped              100                  not run
=============================  ===================  ===================  ===================

The row holds as much logic as before, but the nets between the gaps cross
half as many macro boundaries, and the global route's overflow after five
rounds fell to an eighth. What remains lies in a narrow column at x = 349
to 352 um, the west edge of the third pair, from the row up into the band
to y = 85 um, one or two tracks over capacity in each cell, and it stayed
there from the 15th round on, so the route will not end without overflow on
this placement. The column holds a dense part of the unpacker: within
x = 348 to 353 um and y = 27 to 86 um stand 137 of its flops, 137 OA22x2
cells of a wide select and about 200 placement buffers, so the demand there
is local to the unpacker's placement, not to the macros. Placed timing
is better on both netlists, by 16.5 ps on the stock one, and within the
spread that the same netlist showed between runs.

``make top-check MCE_SRAM_PAIRS=inbound`` passes every floorplan and scan
item except utilization (46.8% placed against 52% +- 3); without the
setting, the check fails on the four mirrored banks.

The pairs are now the top's floorplan (``flow/mce_top/config.mk``).

Global route with more horizontal capacity
------------------------------------------

From ``4_cts.odb`` of ``r15``, a global route (variant ``r17``, 14 threads)
kept 90% of M2 and all of M4 in place of 85% and 95%
(``MCE_LAYER_ADJUST="M2:0.10 M3:0.25 M4:0.0 M5:0.15 M6:0.0 M7:0.15"``). The
overflow went 202, 30, 13 and 14 after 5, 10, 15 and 20 rounds, all of it
in 14 cells at x = 308 to 352 um, most at the north-west corner of the
third pair's west macro (x = 348.8 um, y = 33 to 35 um) and above it in
the unpacker's column. It stalled there too, so neither route was carried
into detailed routing, and the layer settings of the flow are unchanged.

.. image:: images/top_route_11.png
   :width: 500
