==================================================================
top-route-9: the SRAM row kept free of logic, stopped at the tree
==================================================================

``mce_top`` from the synthesized netlist of top-route-8 (RTL f7149fe),
flow variant ``r11`` at commit 06ce70b, 11 threads, on the final views of
the partition (part-route-5). The only change is a soft placement blockage
over the whole SRAM row (y up to 34.70 um), so that global placement puts
no logic in the gaps between the macros.

Results
-------

=================================  =====================  =====================
``3_place.odb``                    top-route-8 (r10)      top-route-9 (r11)
=================================  =====================  =====================
Cells in the SRAM row              28,766 (3,912 um2)     138 after global
                                                          placement (12 um2)
Cells, standard-cell area          124,850, 17,350 um2    128,762, 17,854 um2
Global placement HPWL              1.008e9                1.280e9
Final target density               0.637                  0.755
Setup SS clk_core                  -121.8 ps              -967.8 ps
Total negative slack               -11,146 ps             -647,024 ps
=================================  =====================  =====================

The blockage works as meant, but the band and the end columns then hold
every cell of the top. The routability mode of global placement raised
the target density to 0.755 and spread the units, the wire length grew by
27%, and repair added about 3,900 buffers for long wires. The worst path,
inside one sender's credit count (``u_ib_fetch.g_sender[1].u_sender.owed``),
crosses six buffers for long wires. The clock tree's repair was stopped at
-672.9 ps after 378 iterations.

A second netlist on the same floorplan (``r12``), synthesized with every
register kept apart, placed at -1,909.4 ps. That run says nothing about
its synthesis, since the floorplan alone loses 850 ps here.

The blockage is now optional (``MCE_SRAM_ROW_BLOCKAGE``): over the whole
row, or over the inbound half alone, where top-route-8 overflowed.

.. image:: images/top_route_9.png
   :width: 500
