===============================================================
top-route-12: closed rows at the inbound pin edges
===============================================================

``mce_top`` of RTL f7149fe with the register-keeping synthesis, on the
floorplan of top-route-11 (inbound banks in back-to-back pairs), from that
run's ``3_2_place_iop.odb`` and on the partition views of part-route-5. The
flow is that of commit a508184: before global placement,
``flow/scripts/place_relief.tcl`` closes two of every five rows (hard row
blockages, end caps and taps left open) in the regions that
``MCE_PLACE_RELIEF`` names.

Diagnosis
---------

In top-route-11 the global route stalled at an overflow of 100 (and of 14
with more of M2 and M4 kept), almost all horizontal, one or two tracks over
in each cell. A count of the placed nets that cross a vertical line below
the partitions found the most at x = 330 to 350 um (3,442 and 3,117 nets),
in the gap between the second and third inbound pairs and at bank 4's west
edge, where the unpacker stands; at x = 200 um the count is 1,264. Over a
macro only M6 runs east to west, so every net from that gap to the east
must climb into the band or cross the macros on M6, and the cells beside the
macros' pin edges (bank 3's east edge at x = 310.9 um, bank 4's west edge
at x = 348.9 um) used the tracks that those nets need. The placed density
there was no higher than elsewhere (about 60% in 4 x 8 um bins), so the
fix lowers the density at those two edges, from inside the SRAM row up into
the band, and leaves the rest of the placement to the placer.

Runs
----

All four come from the same netlist, floorplan and I/O placement. The
placements ran at 7 threads, as top-route-11 did.

===============================  ==============  ==============  ==============  ==============
Stage                            r18             r19             r20             top-route-11
                                 bank 4 edge     both edges      r18's tree,     (r15)
                                                                 more M2, M4
===============================  ==============  ==============  ==============  ==============
Closed rows                      92 pieces in    143 pieces in   as r18          none
                                 x 344-356,      x 305-316 and
                                 y 25-88 um      x 344-356
Setup SS clk_core, placed        -74.4 ps        -70.7 ps        as r18          -70.8 ps
Total negative slack, placed     -8,381 ps       -11,208 ps      as r18          -6,852 ps
Setup after the tree             -23.4 ps        -19.8 ps        as r18          -36.3 ps
                                 (144 endpts)    (34 endpts)                     (323 endpts)
Hold buffers at 12 ps            10,744          11,975          as r18          11,665
Overflow after 5 rounds          311             243             105             469
Overflow after 10 rounds         47              27              13              125
Overflow after 15 rounds         16              1               0 (15 rounds)   102
Overflow at the end              0 after 26      0 after 17      0 after 15      100 after 20,
                                                                                 stalled
===============================  ==============  ==============  ==============  ==============

``make cut-count TOP_VARIANT=r19`` on the global route: 2,309 nets (72 of
them clock nets) cross the line at u_part0's east edge against the 1,985
usable tracks that the check assumes, FAIL, while that route has no
overflow.

``r20`` is a global route of r18's tree with 90% of M2 and all of M4 kept
(the layer settings of top-route-11's second route); it was stopped after
its route converged. ``r18`` was stopped there too. ``r19`` keeps the
flow's layer settings and became the top's flow (``flow/mce_top/config.mk``,
commit a508184). ``make top-check`` on r19 passes every floorplan and scan
item except utilization (46.8% placed against 52% +- 3).

Timing on the global route
--------------------------

After the global route, the repair hook (``post_grt.tcl``) found 1,765
endpoints failing at SS on the global route's parasitics, worst -216.4 ps;
200 setup iterations and the hold repair (797 buffers) left -111.7 ps
setup and +7.06 ps hold after legalization and the incremental route. On
the same database with placement parasitics the worst is -38.7 ps (TNS
-417 ps): ``m_axis_tready`` into the ``m_axis_tdata`` registers of the
packer's beat stage, where the port's budget leaves 561 ps for a fan-out to
256 registers along the south edge (a long wire of 58 ps on the way), then
the packer's own paths (-20.9 ps) and the trace outputs (-18.4 ps).

Detailed routing
----------------

Detailed routing of r19 ran at 12 threads, up to 30 iterations
(``DETAILED_ROUTE_END_ITERATION``). The first pass took 44 minutes and 34.0 GB
at its peak, and left 90,177 violations (73,357 in top-route-7), most of
them on M2: end-of-line keep-out 22,905, shorts 11,734, recheck 9,537, end
of line 5,105 and spacing 2,498; then M3 (17,048 in all) and M4 (14,590).

==========================  ===========  ==========  ===================================
Iteration                   Violations   Minutes     Largest kinds
==========================  ===========  ==========  ===================================
first pass                  90,177       44          M2 eolKeepOut 22,905, M2 short 11,734
1st optimization            36,836       59          M2 eolKeepOut 7,866, M4 eolKeepOut 5,342
2nd optimization            35,221       49          M2 eolKeepOut 6,939, M4 eolKeepOut 5,290
==========================  ===========  ==========  ===================================

The second optimization iteration took 4% off, so the run was stopped
there as not converging; it wrote no database and no marker file (the
router writes them every fifth iteration). The violations stay where the
cells stand, on M2 to M4: end-of-line keep-outs, shorts and cut spacing,
the signature of pin access in rows that are too full, not of the
east-to-west demand that global routing had to clear. The top's cells
stand at about 63% in the placer's own terms (23,902 um2 of movable cells
in 37,852 um2 of white space), against 58% in the partition, which
routed clean in seven iterations.

A global route of r19's tree that kept 70% of M2 in place of 85% (``r22``,
2 threads, no repair) overflowed by 969, 408 and 384 after 5, 10 and 15
rounds, against r19's 243, 27 and 1, and was stopped as stalled, so at
this density the top has no M2 to give back to pin access without a wider
die or fewer cells.

Clock tree, estimated
---------------------

``make physical-top`` on r19's ``5_1_grt.odb`` with parasitics estimated
from the placement (no SPEF: an estimate, not the routed figure), the
SRAM clock pins on the input nets of their nearest leaf buffers:

=========================================  ===============  ==============
Item                                       Estimate         Limit
=========================================  ===============  ==============
clk_core insertion, the top's own sinks    401.8-577.0 ps   400 ps (plan)
clk_core skew, the top's own sinks         175.1 ps         100 ps
clk_core at the partitions' pins           241.5-258.3 ps   250 ps
lclk at each partition pin                 28.7 ps          20 ps
pclk insertion                             322.9-452.0 ps   300 ps
pclk skew                                  129.1 ps         50 ps
Utilization                                50.2%            52% +- 3
SLVT share                                 7.5%             35%
=========================================  ===============  ==============

The latest clk_core sink is ``u_unpacker.store_data[480]``: on its way the
level-8 buffer ``clkbuf_8_175__f_clk_core_regs`` drives ten leaf buffers
over 113.6 fF at 199.9 ps slew, and the leaf buffer after it takes
156.5 ps. The earliest is ``u_packer.u_beat.stage[255]``. The tree's
leaf-driving nets, not the SRAM pins, now set the skew.

Each SRAM's 25 fF clock pins (two of them) loaded that net. A trial
(``clock_tree_synthesis`` with the flow's arguments on r19's
``3_place.odb``, one thread, no repair, then ``make physical-top`` with
placement parasitics) compared the two ways of hanging the SRAM clocks:

=========================================  ================  ================
Item (estimated)                           pins on a leaf's  a BUFx12 for each
                                           input net         SRAM beside it
=========================================  ================  ================
clk_core insertion, the top's own sinks    401.8-577.0 ps    401.8-474.6 ps
clk_core skew, the top's own sinks         175.1 ps          72.7 ps
Latest sink                                u_unpacker.       u_packer.u_beat.
                                           store_data[480]   stage[270]
=========================================  ================  ================

The first column equals the figure on r19's global-route database, so the
trial repeats the flow's tree. ``flow/scripts/sram_clocks.tcl`` now puts
each SRAM's clock pins on a buffer of its own (``MCE_SRAM_CLOCK_BUFFER``,
BUFx12), 2.5 um outside the macro on its pin side and fed from the input
net of the nearest leaf buffer. The route of top-route-12 still carries the
earlier tree. The flow with the new hook (``r23``, from r19's placement, 2
threads) gave -23.4 ps after the tree and its repair (111 endpoints, TNS
-897 ps, 11,799 hold buffers), and on its ``4_cts.odb`` the same check
reads the same 401.8 to 474.6 ps and 72.7 ps. Its global route (6
threads) ended without overflow after 15 rounds (243, 28 and 3 after 5, 10
and 15). Its repair on the global route went from -180.7 to -126.2 ps of
setup (r19: -216.4 to -90.8 ps), and after the hold repair (893 buffers),
legalization and the incremental route the hook read -190.75 ps setup and
+2.70 ps hold (r19: -111.7 and +7.06). With placement parasitics the same
database reads -33.8 ps (TNS -503 ps) on the same paths as r19
(``m_axis_tready`` into the tdata registers, the packer's ``next_read``),
so the difference lies in the global route's wires, which were not read.
Its first pass of detailed routing (12 threads, started with
``-droute_end_iter 1`` to get the marker file, 48 minutes) left 89,943
violations, as r19's 90,177; the router then went on into its first
optimization iteration (the setting counts that iteration too), and the run
was stopped at the session's end, so it wrote no database and no marker
file. No routed top has the new tree yet.

Sign-off, function checks
-------------------------

``signoff run signoff/mce_top.toml -D variant=r19 --only
lock,design,bench,coverage,mutants -j 3 --out build/signoff/top_r19_function``
(SIGNOFF PARTIAL, as ``--only`` gives): all five pass. The bench passes its
20 items with 197.3 Gb/s each way on the workload; mutants 29 of 30 and 19 of
20 are caught, and the survivors are the two of ``signoff/pending``
(``mce_ib_fill.sv:101`` and ``mce_ib_fill.sv:91``).

.. image:: images/top_route_12.png
   :width: 500

Placement density of r19 (``scripts/layout_picture_run.tcl`` on
``3_place.odb``).
