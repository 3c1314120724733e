=====================================================================
top-route-19: both levels laid out again, wider placement relief (r30)
=====================================================================

RTL dcf5655 (partition 41dc7b2), as in top-route-17 and top-route-18. The
build folder of those runs was lost with its machine, so both levels were
built again from the committed files: the partition with the flow of
3791f3a, unchanged since top-route-17, and the top as r30, whose only
change of input is the placement relief of 3791f3a. The top's ECO gained a
hold step by threshold voltage (``hold_swap.tcl``).

Partition
---------

``make part-final NUM_CORES=7``, 14:22 to 15:29: detailed route 0
violations. ``signoff run signoff/mce_part.toml -j 6 --record``::

    SIGNOFF PASS mce_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    synth_cells=46112 cell_area_um2=7662.7 power_mw=23.958 setup_slack_ns=0.10203 hold_slack_ns=0.007742

``make physical-part``: PASS (utilization 60.8%, SLVT 11.4%, clk_core
157.4 to 179.7 ps, skew 22.4 ps, lclk 235.7 to 276.2 ps, skew 40.5 ps),
the figures of top-route-17 and the same sign-off line, so the partition
repeats from its committed files. Over the eight regional gates the check
printed 160.8 to 189.8 ps from pin to gate and 70.7 to 81.2 ps from gate to
flops (channel 1 at 81.2 ps), where top-route-17's record gives 160.9 to
188.2 and 70.7 to 74.8 ps; every one is within its budget.

Placement relief
----------------

r29's detailed route held its last hundred violations or fewer for its
last 15 iterations, in three windows beside the relief regions
(top-route-18). r30's regions take in those windows with fewer rows
closed::

    r29  {305 25 316 60 40} {344 25 356 88 40}
    r30  {296 25 324 84 35} {338 25 372 92 35}
    place relief: 138 blockages over 218 row pieces in (296.00 25.00) - (324.00 84.00)
    place relief: 172 blockages over 287 row pieces in (338.00 25.00) - (372.00 92.00)

Top (r30)
---------

``NUM_CORES=7 flow/top_overlapped.sh r30`` beside the partition; the
detailed route was restarted at 14 threads once the global route was
written (16:52).

=======================  ===========================================  ==========================
Stage                    r30                                          r29 (top-route-17)
=======================  ===========================================  ==========================
Placement (ideal clock)  clk_core -47.3 ps at SS, TNS -3,304.4 ps     -77.5 ps, TNS -8,193.7 ps
                         (``u_ib_fetch.g_sender[0].u_sender``
                         ``.read_ptr[28]``); lclk met
Clock tree and repair    balance after the tree: clk_core             11,398 hold buffers
                         367.7-441.2 to 347.7-423.3 ps (6 buffers),
                         pclk 246.7-346.1 to 235.5-293.1 ps (5);
                         11,711 hold buffers
Global route             no overflow (M2 44.0%, M3 31.7%, M4 38.9%);  no overflow; -177.7 ->
                         repair -158.4 -> -54.0 ps, then 1,331 hold   -46.7 ps, 10 hold
                         buffers for 975 endpoints, after             buffers; -46.9 ps and
                         legalization -103.8 ps setup, +8.0 ps hold   -5.3 ps after legalization
=======================  ===========================================  ==========================

The global route's repair started at ``u_packer.u_beat.m_axis_tdata[249]``
and ended at ``u_packer.next_read[1]``. Read again from the written
database with placement parasitics, the worst clk_core setup path is
-18.9 ps there, with 11 endpoints below zero, all in the packer's read
pointers and the unpacker's pending counts.

The global route's 975 hold endpoints (r29: 10 buffers) lay at the
``s_axis`` input registers of the unpacker, scan inputs and the SRAMs'
write data, up to -63.1 ps, and took 22 minutes of repair.

``make cut-count TOP_VARIANT=r30``: 2,385 nets (70 of them clock nets)
cross the cut at the east edge of ``u_part0``, against 2,279 usable tracks
(FAIL; r29 2,423).

Detailed route
--------------

Started from ``5_1_grt.odb`` at 14 threads at 16:52, and stopped at
19:15 during its ninth iteration. Violations after each iteration, with
r29's (top-route-18) below:

=========  ======  ======  ======  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7
=========  ======  ======  ======  =====  =====  =====  =====  =====
r30        69,586  19,130  17,055  5,232  3,799  3,343  3,059  2,933
r29        70,155  18,628  16,491  3,260  1,685  1,080  720    576
Minutes    26      30      20      15     10     11     8      8
=========  ======  ======  ======  =====  =====  =====  =====  =====

The report after the fifth iteration (``5_route_drc.rpt-5.rpt``) puts
2,628 of its 3,343 violations in one 20 um square, x 280 to 300 um and y
60 to 80 um, most of them at x 286 to 295 um and y 64 to 75 um: end of line
keep-out and shorts on M2 to M4. That window lies against the west edge of
the new relief region (x 296 um). On the global route's placement it holds
423 cells, 177 of them OA22x2, 79 BUFx2 and 55 AND4x1, with 52.4 um2 of cell
area in 99 um2 (53%), but 1,871 signal pins: 18.9 a square micron, against
20.6 in r29's worst window. Cell area around it is 46 to 65% and inside the
relief 30 to 45%. So the fault is not the share of area but clusters of
wide gates, which the relief pushes against its edges wherever they lie:
r30 moved the cluster, and the route converged more slowly than r29's.

Placement padding (r31)
-----------------------

Every combinational cell with five signal pins or more now keeps one free
site on each side in each step that places cells (``place_padding.tcl``,
``MCE_PLACE_PADDING = 5 1``), and the relief regions are r29's again. r31
starts from r30's synthesis and floorplan.

``do-place`` of r31 (12 threads, 19:16 to 19:30): the global placer does
not read a padding by master (its cell area, 18,882.3 um2, is r30's), so
the padding acts in the detailed placement, which found no padding
violation. Signal pins a square micron in the densest 10 um windows
(centres of the cells, 5 um steps), on each placed database:

=====  ==========================  ==========================
Run    Densest window              Next
=====  ==========================  ==========================
r30    19.8 at x 285, y 60 um      19.4 at x 280, y 60 um
r31    18.3 at x 270, y 5 um       18.2 at x 260, y 5 um and
                                   at x 370, y 50 um
=====  ==========================  ==========================

The padding takes the worst window down by 8%; whether that is enough for
the detailed route is not known until r31 is routed. ``make -f
flow/flow.mk top-timing TOP_VARIANT=r31`` (ideal clocks, the placed
partition's views): clk_core -75.3 ps at SS, TNS -8,092.2 ps, at
``u_ib_fetch.g_sender[2].u_sender.read_ptr[40]`` (r29 -77.5 ps at the same
register, r30 -47.3 ps); hold +8.6 ps; lclk met.

``do-cts`` of r31 (8 threads, 15 minutes, the routed partition's views):
the balance after the tree took clk_core from 362.4-438.1 to 353.4-426.4 ps
(8 buffers to SLVT) and pclk from 249.8-346.3 to 249.8-306.5 ps (4), and
hold repair put in 11,368 buffers for 5,466 endpoints (r30: 11,711).
``4_cts.odb`` is the start of r31's global route.

Not run
-------

r30 was not routed to its end, and had no finish, ECO, sign-off or own
checks after its global route. r31 has its clock tree only: its route, ECO
(with the new hold step), whole sign-off, own checks, flat timing and
hand-off views are the next runs. ``make signoff`` has not run from a clean
checkout.
