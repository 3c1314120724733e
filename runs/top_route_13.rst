==========================================================
top-route-13: the top finished and signed off, a taller band
==========================================================

``mce_top`` of RTL f7149fe with the register-keeping synthesis and the
per-SRAM clock buffers. Two runs, both on the partition views of
part-route-5:

* r24: r23's global route of top-route-12 (228.96 um die), taken through the
  first pass of detailed routing (``DETAILED_ROUTE_END_ITERATION=0`` on the
  command line, 12 threads), fill, extraction and GDS, then through the whole
  sign-off in both modes.
* r25: the same netlist on a die 10.8 um taller, all of it in the route band
  (440.64 x 239.76 um, band 69.0 um), with 75% of M2 kept for global routing
  in place of 85%. Floorplan to global route at 7 threads, detailed routing at
  11. This is the flow now committed in ``flow/mce_top/config.mk``.

Where the first pass fails
--------------------------

``scripts/marker_map.py`` mapped r24's first-pass markers
(``reports/.../5_route_drc.rpt``; the router writes at most 10,000 markers of
each kind, so short, end-of-line keep-out and recheck markers are a sample,
49,056 of 89,943 written). By layer: M2 26,943, M3 10,098, M4 7,405. By
region: route band 39,372, SRAM row 9,501, port strip 176, partition row 7.
The densest tiles are at x = 296 to 345 um beside the unpacker, but markers
cover the whole band and the SRAM row (``images/top_route_13_markers.png``,
4 um tiles, square-root scale). Against the placed cell area of r23 in each
4 x 4 um tile, the uncapped kinds lie at 8 to 10 a tile for any density from
30% to 70%; they rise only with pin density (about 2x above 17 pins per
um2). The cause read from this: the global route gave M2 more tracks in the
band than the cells' pins leave the detailed router, not a dense spot. The
hold buffers of the link inputs (2,868 in the port strip) are not where the
markers are.

Runs
----

==================================  ====================  ====================
Stage                               r24 (228.96 um die)   r25 (239.76 um die,
                                                          75% of M2)
==================================  ====================  ====================
Global route overflow               0 after 15 rounds     0 after 10 rounds
                                    (r23)
Setup after the global route's      -190.75 ps (r23)      -51.04 ps
repair (global-route parasitics)
Hold after it                       +2.70 ps (r23)        +8.14 ps
Hold buffers after the tree         11,799 (r23)          11,456, and 1,508
                                                          after global route
Detailed route, first pass          89,943 (64 min)       62,599
After optimization iteration 1      (r19: 36,836)         14,620
After optimization iteration 2      (r19: 35,221)         13,701
After optimization iteration 9      \-                    369
After optimization iteration 20     \-                    9
==================================  ====================  ====================

r25's detailed routing went on converging: 2,182, 1,186, 709, 589, 559,
433 and 369 violations after iterations 3 to 9 (about 4 to 10 minutes each
from iteration 3), then 181, 115, 59, 45, 40, 27, 27, 27, 12, 9 and 9 after
iterations 10 to 20. It was still running when the session ended, so r25 has
no finished database and no sign-off stands on it. After iteration 9
(``5_route_drc.rpt-9.rpt``) all 369 markers lie in the route band, 190 on
M2, 83 on M4 and 78 on M3, most of them at x = 292 to 312 um, y = 40 to
72 um, beside the unpacker and bank 3's east pin edge, where top-route-12's
global route had stalled too.

Sign-off of r24
---------------

``signoff run signoff/mce_top.toml -D variant=r24 -j 8 --record --out
build/signoff/top_r24`` took 117 minutes. Verdict::

    SIGNOFF FAIL mce_top (not signed off): 21 passed; failed: rtl; open: size, routing, drc, lvs, slack, clocks, electrical

``rtl`` failed only on its pending item: every comparison passed (894 of
894 outputs, 19,967 of 19,999 registers proved and 32 over random cycles,
3,196 macro inputs), so the pending row ``mce_top:rtl`` was removed. The
open items, each now in ``signoff/pending``:

==========  ==================================================================
Check       Figure
==========  ==================================================================
size        111,270 cells of the top's own logic against at most 54,000
slack       setup -293.9 ps at SS (``u_ib_bank5.rd_data`` into a fetch
            sender's ``ib_data``, 2,494 endpoints), -25.0 ps at TT, trace
            outputs -23.2 ps; hold -17.1 ps at FF on 32 endpoints
            (``s_axis_tdata`` into the unpacker's input registers)
routing     15,528 shorts, 41 of 45 rule items fail (first pass)
drc         6,063 violations in the 207 of 1,035 windows drawn, M4.AUX.3
            2,091, M4.S.1 1,686, M4.S.2 1,501; none on M8 and M9
lvs         4,033 shorts, VDD to VSS among them
electrical  757 pins over 320 ps slew at SS (worst 775.3 ps), 2 outputs
            over their capacitance limit
clocks      clk_core port registers 72.3 ps from their mean at SS (limit
            47.1); clock slew passes, 43.2 ps at TT
==========  ==================================================================

``ir`` passed (1.72% VDD, 1.63% VSS against 2.4%, at 325.1 mW), as did
bench, gatesim, equiv, coverage, mutants, crossings, structure, power,
parasitics, corners, exceptions, constrained and sdc.

Own checks on r24
-----------------

``make physical-top TOP_VARIANT=r24`` (extracted ``6_final.odb``)::

    check: ok    utilization 50.2% against 52% +- 3
    check: ok    SLVT 9870 of 143622 cells, 6.9% against at most 35% (5.5% of the area)
    check: FAIL  clock clk_core insertion delay 372.3 to 497.0 ps (latest at u_ib_bank7.u_macro/rclk), above 400
    check: FAIL  clock clk_core skew 124.7 ps (u_ob_writer.g_input[1].u_input.queue_read[3]$_SDFFE_PP0P_/CLK to u_ib_bank7.u_macro/rclk), above 100
    check: ok    clock clk_core reaches u_part0..u_part3/clk_core at 217.9 to 241.7 ps, at most 250
    check: FAIL  clock lclk0..3 reach the partitions' lclk pins at 27.4 to 28.3 ps, above 20
    check: FAIL  clock pclk insertion delay 264.3 to 342.0 ps, above 300; skew 77.7 ps, above 50

The SRAM clock buffers were estimated at 72.7 ps of spread on placement
parasitics (top-route-12); extracted, the SRAM clock pins still come last.

``make cut-count TOP_VARIANT=r24 CUT_TRACKS=1985``: 2,306 nets (72 clock)
against 1,985, FAIL.

``make -k flat-timing TOP_VARIANT=r24`` (both levels' final netlists and
SPEF, one corner a session):

=========  ========================  ====================  ========================
Run        Setup WNS                 Hold WNS              Clocks
=========  ========================  ====================  ========================
func, SS   clk_core -293.9 ps        +27.9 ps              clk_core 365.9 to 497.0
           (lclk +48.8 or more)                            ps, skew 131.1 (FAIL);
                                                           lclk skew 37.3 in each
func, FF   clk_core +120.2 ps        clk_core -19.9 ps     skew 104.1 (FAIL)
                                     (FAIL), lclk +7.4
shift, SS  met                       +27.9 ps              skew 131.1 (FAIL); 16
                                                           lclk sinks of each
                                                           partition without an
                                                           arrival (FAIL, listed)
shift, FF  met                       -19.9 ps (FAIL)       as func, FF
=========  ========================  ====================  ========================

Picture
-------

``images/top_route_13.png``: r24's final database, clock nets drawn.
