======================================================================
top-route-20: the inbound fetch's pass over a refused header, top r32
======================================================================

RTL 97b0e1a (partition 41dc7b2). The change of 97b0e1a lies in the top's
``mce_ib_sender`` only, so the partition, its sign-off and its views of
top-route-19 stand, and the top was laid out again as r32 with the flow of
cdff5d1 (placement padding of wide gates, r29's relief), the flow that r31
was placed with.

Fetch refusals
--------------

With 1-unit messages from the MARK on, ``clk_core`` at 942 ps and the
links at 1280, 1282, 1282 and 1280 ps, 8 of 400 phase draws on 9417306 ran
at 188.3 to 195.7 Gb/s each way. A probe of the fetch arbiter's grants,
outside the bench, gave at draw 48::

    FETCH cycles 6369 req 6325 6128 6007 6140 refused 1891 1696 1575 1705
    rates over 6000 ns from 4306 ns: ob 189.5 Gb/s, ib 189.4 Gb/s

About 30% of the requests were refused against about 12% at the good
draws, because a refused header was asked for again at the same bank and
the four fetches, with their channels on scattered banks and the FIFOs
full, met in the same banks every round. With the pass over a refused
header (97b0e1a) the same draw gives::

    FETCH cycles 6369 req 5501 5394 5371 5483 refused 815 715 696 797
    rates over 6000 ns from 4306 ns: ob 199.8 Gb/s, ib 199.8 Gb/s

The bench's ``fetch_refusal`` replays draws 48 and 299 with 1-unit and
draw 211 with 7-unit messages:

========  ======================  ======================
Draw      9417306 (ob, ib Gb/s)   97b0e1a (ob, ib Gb/s)
========  ======================  ======================
48, 1     189.5, 189.4            199.8, 199.8
299, 1    188.4, 188.3            199.8, 199.8
211, 7    195.7, 195.7            197.2, 197.1
========  ======================  ======================

``make bench`` on 97b0e1a: 19 of 19 pass. A copy without the mark that
holds a channel passed over once passes the same 19 runs, so no run
shows the wait bound that the mark gives (signoff/pending,
``bench-fetch-mark``). Sign-off allows 12 bench runs, and a thirteenth
failed its design check, so ``fetch_refusal`` runs behind ``short_phases``
in one of them. ``.ci/run`` in a clone of 421a9e9 (empty ``HOME``, 4
cores) passed 8 of 8 steps in 32 minutes, with the mutant check's known
survivors only.

r31
---

r31 (dcf5655) was routed globally without overflow (29.3% of the
resources; setup -93.1 ps and hold -10.1 ps after its repair and
legalization). Its detailed route was stopped in its first iteration, at
43,253 violations with 90% of the work done, once the RTL had changed.

Top (r32)
---------

Synthesis to the clock tree at 7 threads from 22:58 to 23:31, the global
route at 10 threads.

=======================  ===========================================  ===========================
Stage                    r32                                          r31 (top-route-19)
=======================  ===========================================  ===========================
Placement (ideal clock)  133,708 cells, 20,648 flops, 18,490 um2,     -75.3 ps, TNS -8,092.2 ps
                         5.1% SLVT; clk_core -55.5 ps at SS, TNS
                         -11,825.3 ps (``u_packer.next_channel[1]``
                         to ``next_read[4]``); lclk +385.3 ps
Clock tree and repair    balance after the tree: clk_core             353.4-426.4 ps,
                         369.2-440.7 to 339.3-423.3 ps (10            249.8-306.5 ps,
                         buffers), pclk 254.3-350.9 to 254.3-283.4    11,368 hold buffers
                         ps (7); setup repair -83.8 to -27.5 ps;
                         11,526 hold buffers
Global route, 95% M4     16 GCells one track over (M4 11, M6 3,       no overflow
                         M2 2), all at x 309 um, y 58 to 101 um;
                         stalled from the 25th to the 30th extra
                         iteration
Global route, all of M4  no overflow (M2 45.7%, M3 32.4%, M4 38.9%);  setup -93.1 ps, hold
                         repair -144.8 to -44.0 ps, 8 hold buffers    -10.1 ps
                         for 739 endpoints, then -100.0 ps setup
                         and +9.1 ps hold after legalization
=======================  ===========================================  ===========================

The first global route failed (``GRT-0116``) with its overflow in the one
column of GCells at x = 309 um, directly above the first relief region (x
305 to 316 um, y 25 to 60 um), where r29's detailed route also left its
last violations. M4 was kept at 95% as a margin only, so the global route
now keeps all of it (d172b75). The route restarted from r32's clock tree,
which that setting does not reach.

Read again from the written database with placement parasitics, the worst
clk_core setup path is -20.7 ps at ``u_packer.u_credit.pending[107]``, with
13 endpoints below zero and TNS -373.5 ps, in the packer's credit counts
and read pointers, the fetch's owed counts and one unpacker pending count;
hold reads -32.9 ps there, where the global route's parasitics gave +9.1
ps, as r30's did (top-route-19).

``make cut-count CUT_ODB=.../r32/5_1_grt.odb``::

    cut: 2188 nets cross it (69 of them clock nets), 2279 usable tracks
    cut: PASS

That is within the band's tracks, but 17 nets more than r28's 2,171.
Placed, before the tree, r32 had 2,049 (r30 2,254, r31 2,309). The densest
10 um window holds 18.3 signal pins a square micron after the clock tree
and 18.2 on the global route (r30 19.8, r31 18.3).

.. image:: images/top_route_20.png
   :width: 480
   :alt: r32 after its global route, placement density shaded

Detailed route
--------------

Started from ``5_1_grt.odb`` at 14 threads at 00:48, with fill, finish and
GDS behind it in the same make. Violations after each iteration, with r29's
(top-route-18) and r30's (top-route-19):

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7      8
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
r32        76,120  23,478  22,155  6,003  3,637  2,746  2,536  2,245  2,044
r30        69,586  19,130  17,055  5,232  3,799  3,343  3,059  2,933  \-
r29        70,155  18,628  16,491  3,260  1,685  1,080  720    576    394
Minutes    31      26      21      17     10     7      6      7      7
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====

The report after the fifth iteration (``5_route_drc.rpt-5.rpt``) puts
2,746 violations in two zones, x 280 to 320 um and y 20 to 100 um (1,738,
661 of them in x 300 to 320 um, y 60 to 80 um) and x 360 to 380 um and y
20 to 60 um (664): beside the two relief regions, as in r29 and r30, and
mostly end of line keep-out (1,075) and shorts (863) on M2 to M4. The
square x 300 to 320 um, y 60 to 80 um holds 1,294 cells on the global
route, 39% of its area and 11.1 signal pins a square micron, so neither its
area nor its pin density stands out. 430 of its cells are buffers that the
repair after global placement put in (``place*``, mostly BUFx2, BUFx6f and
BUFx3), and 202 are OA22x2, the shape of the fetches' bank read select. The padding lowered the
densest pin windows but not the violations there, so the next layout must
thin these buffer trees and the wires that the relief's edges gather,
rather than the gates. From the fifth iteration on the count falls by
about a tenth an iteration, where r29's fell by a third. The route was left
running after the eighth iteration, at 03:06, when this record was written.

Not run
-------

r32 has no detailed route, ECO, whole sign-off, own checks, flat timing or
hand-off views yet. ``make signoff`` has not run from a clean checkout.
