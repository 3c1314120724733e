=====================================================================
top-route-14: the taller top routed clean but for one short, and an ECO
=====================================================================

``mce_top`` of RTL f7149fe, the committed flow of top-route-13 (die 440.64 x
239.76 um, band 69.0 um, 75% of M2), on the partition views of part-route-5.
Two runs:

* r25: detailed routing of top-route-13's r25 to its end (30 iterations, 11
  threads), then fill, extraction and GDS at 8 threads, and sign-off.
* r25e: the new ECO stage (``make top-eco``, ``flow/scripts/eco_top.tcl``) on
  r25's final database, at 7 threads. Stopped in its detailed routing; see
  below.

Detailed routing of r25
-----------------------

After iteration 20 (9 violations, top-route-13) the router went on: 9, 2, 2,
2, 2, 2, 2, 1, 1, 1 after iterations 21 to 30, and wrote its database after
4 h 35 min (735% CPU, peak 34.6 GB). One violation is left
(``reports/.../r25/5_route_drc.rpt``)::

    violation type: Short
        srcs: net:VSS net:net30595
        bbox = (309.1280, 66.9600) - (309.2320, 66.9720) on Layer M4

Fill, the final report with extraction, and the GDS merge took 12 minutes.

Sign-off of r25, timing only
----------------------------

``signoff run signoff/mce_top.toml -D variant=r25 --only slack,clocks,electrical
-j 8 --out build/signoff/top_r25_t`` (SIGNOFF PARTIAL; slack and electrical
17 minutes, clocks 70)::

    fail setup/func/SS: -0.16428 ns, u_unpacker.beat[144]$_DFFE_PP_/QN to
         u_unpacker.g_queue[0].u_queue.wr_data[48]$_DFF_P_/D; 1044 of 41964 endpoints miss, by 26.51 ns in all
    fail hold/func/FF:  -0.027174 ns, s_axis_tdata[156] to u_unpacker.input_data[156]$_DFF_P_/D; 150 of 41946 endpoints miss
    fail hold/func/TT:  -0.015879 ns, s_axis_tvalid to u_unpacker.input_valid$_DFF_P_/D; 43 endpoints
    fail slew/func/SS:  536 pins over; worst _134185_/A 0.4121 ns (at most 0.32); TT 48, FF 75
    fail port_buffers:  1 ports meet logic with no buffer or pad between: scan_in[54]
    fail port_skew/func/SS/clk_core: 0.096873 ns (at most 0.047059), u_ib_bank5.rd_data[28]$_DFF_P_/CLK
         at 0.4782, mean 0.3814; 57 of 1138 port registers over
    fail slew/func/TT (clock): 84.984 ps (at most 60), u_ib_bank3.rd_data[28]$_DFF_P_/CLK; 2 of 19931 pins over

The worst setup path is the clock's doing: launched at 517.5 ps
(``clkbuf_leaf_1495``, in the gap between the second and third inbound SRAM
pairs) and captured at 360.8 ps, 156.7 ps of skew against a path of 891 ps.
The worst hold path starts from the host port, whose budget counts from
``u_unpacker.head_channel_hot[31]`` (216 ps at FF), and ends on an input
register clocked at 310 ps.

scan_in[54] drives its chain's first flop directly: the chains are stitched to
the scan_in ports without a buffer, and hold repair happened to add none on
that chain. The stitch now puts a buffer on each scan_in port of the top
(``MCE_SCAN_IN_BUFFERS``), and the ECO buffers any input port that meets
logic.

Whole sign-off of r25
---------------------

``signoff run signoff/mce_top.toml -D variant=r25 -j 8 --record --out
build/signoff/top_r25`` took 2 h 13 min (the routing check alone 7,395 s).
Verdict::

    SIGNOFF OPEN mce_top (not signed off): 22 passed; open: size, routing, drc, lvs, slack, clocks, electrical

Every open check is on its pending row, and routing, DRC and LVS fail only on
the router's one short::

    routing  fail shorts: 1 shorts: VSS to net30595 on M4 at 309.180 66.966 um
    drc      fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (309.13, 66.96), (309.23, 66.96)
             (216 of the die's 1080 windows drawn)
    lvs      fail shorts: 1 shorts: VSS to net30595
    size     fail cells: 1.1127e+05 cells (at most 54000), buffers and ties aside
    ir       drop/VDD 1.7051 % (at most 2.4), drop/VSS 1.6649 %, at 323.5 mW
    slack, clocks, electrical: as in the timing-only run above

bench, gatesim, mutants, coverage, equiv, rtl, structure, crossings, power,
ir, corners, parasitics, sdc, constrained, exceptions, grid, macros and
placement pass. ``runs/signoff.csv`` now holds r25's figures.

Own checks on r25
-----------------

``make physical-top TOP_VARIANT=r25``::

    physical: 142488 cells, 19008 um2, SRAMs 4494 um2, core 104183 um2, partitions 52367 um2
    check: FAIL  utilization 45.4% against 52% +- 3
    check: ok    SLVT 10416 of 142488 cells, 7.3% against at most 35% (5.8% of the area)
    check: FAIL  clock clk_core insertion delay 375.3 to 520.9 ps (latest at u_unpacker.g_queue[0].u_queue.hold_data[18]$_DFF_P_/CLK), above 400
    check: FAIL  clock clk_core skew 145.6 ps (u_ob_writer.g_input[0].u_input.storage[1][32]$_DFFE_PP_/CLK to u_unpacker.g_queue[0].u_queue.hold_data[18]$_DFF_P_/CLK), above 100
    check: ok    clock clk_core reaches u_part0..u_part3/clk_core at 211.9 to 228.8 ps, at most 250
    check: FAIL  clock lclk0..3 reach the partitions' lclk pins at 27.4 to 27.9 ps, above 20
    check: FAIL  clock pclk insertion delay 222.1 to 302.9 ps, above 300; skew 80.8 ps, above 50

The taller die lowers utilization to 45.4%; the band's height is set by the
nets across the east-to-west cut, not by area.

``make -k flat-timing TOP_VARIANT=r25 TOP_ECO_VARIANT=r25`` (both levels'
final netlists and SPEF, one corner a session, the SPEF now read before the
SDC; read after it, as in earlier records, the FF hold read -35.0 ps):

=========  ====================  ===============================  ====================
Run        Setup WNS             Hold WNS                         clk_core skew
=========  ====================  ===============================  ====================
func, SS   clk_core -164.3 ps    clk_core -11.8 ps                162.6 ps (FAIL)
           (lclk +32.2 or more)
func, FF   clk_core +147.1 ps    clk_core -31.5 ps, TNS -2,555.5  128.6 ps (FAIL)
                                 (lclk +7.4)
shift, SS  met                   -11.8 ps                         162.6 ps (FAIL)
shift, FF  met                   as func, FF                      as func, FF
=========  ====================  ===============================  ====================

lclk skew is 37.3 ps within each partition at SS. In the shift mode the 16
flops of each partition behind the regional gates have no arrival, as
listed (``shift-lclk-arrival``). The flat port budgets count
from the mean arrival over both levels' registers, the partitions' earlier
ones among them, so the flat FF hold on the host inputs reads worse than
sign-off's (-27.2 ps).

``make cut-count TOP_VARIANT=r25`` (r25's global route)::

    cut: line at x = 116.21 um, east edge of u_part0
    cut: 2320 nets cross it (69 of them clock nets), 2279 usable tracks
    cut: FAIL

Where the top's clock is late
-----------------------------

The clk_core arrival of every flop of the top at SS on r25's extracted
database, by leaf buffer (an analysis script, not committed): 16,269 of the
19,000 flops arrive at 380 to 420 ps; 1,901 arrive after 440 ps, and all
leaves after 480 ps stand at x = 313 to 376 um, y = 1 to 45 um, in and
beside the gap between the second and third inbound SRAM pairs, where the
unpacker's queue registers and the inbound bank wrappers' read registers
sit at the SRAM pins. By unit, the inbound bank wrappers 3 to 7 reach 489 to
520 ps and the unpacker's queues 452 to 521 ps, against 384 to 410 ps for the
outbound writer's inputs. The tree was balanced on placement estimates (72.7
ps of spread in top-route-12); its wires into the gap come out slow once
routed (55 ps on the 49 um net from ``clkbuf_3_5_0`` to ``clkbuf_4_10_0`` at
FF). Those sinks need a driver of their own inside the gap, or the
registers moved out of it; no routed run has tried either.

ECO of r25 (r25e)
-----------------

``make -f flow/flow.mk top-eco`` with r25 as the source. On r25's own SPEF at
SS and FF, read before the constraints (read after them, the port budgets
counted from other reference registers and the hold figure read -6.3 ps in
place of sign-off's -27.2 ps; the first attempt was stopped for that)::

    eco before: setup -164.3 ps, hold -27.2 ps, slew violations 568, capacitance violations 0
    repair_design:  21 resized, 94 buffers in 152 nets
    repair_timing -setup, 100 iterations: -164.3 -> -37.1 ps; 2,434 resized (2,377 of them threshold swaps), 3 buffers, 2 clones
    repair_timing -hold, 12 ps margin: 952 hold buffers, -27.2 -> +12.0 ps
    eco repaired: setup -37.1 ps, hold 12.0 ps, slew violations 170, capacitance violations 0
    eco: 1126 cells added or resized, 2345 swapped in threshold voltage
    detailed placement: 1126 cells moved, at most 15.2 um
    eco: 2322 nets lose their wires, and 1 more for the router's last violation

New nets have no parasitics in these figures (EST-0027: no estimate for the
nets that the repair made), so they are optimistic for the new buffers.
Earlier attempts were stopped before routing: one lacked the flow's cell
list (``set_dont_use``), and hold repair took HB4xp67 delay cells, which the
platform bars.

The router kept the existing wires (1,321,910 um and 1,724,400 vias after
its first pass, against r25's 1,317,510 um and 1,686,705) but left 31,513
violations after that pass (46.8 minutes at 7 threads; shorts 5,248 on M2,
3,095 on M3 and 3,021 on M4, end-of-line keep-outs 4,416 on M2), where the
new cells and rerouted nets meet the routed fabric. Its first optimization
iteration ran at about 34 minutes, so the ECO could not be routed and signed
off in the session, and it was stopped to give the machine to the whole
sign-off of r25. The ECO now writes its repaired database and guides
(``5_4_eco_placed.odb``, ``5_4_eco_route.guide``) before routing; run again
with that change after the sign-off, it gave the same figures (setup -37.1
ps, hold +12.0 ps, 1,126 cells added or resized, 2,322 nets stripped) and
wrote both files before its router started.

Decisions
---------

* The ECO stage is the top's last stage: sign-off's default variant, the
  hand-off views and the own checks read ``base_eco``. It has not yet
  finished a run.
* The flat timing check reads the SPEF before the SDC, as the ECO does, so
  that its port budgets take the same reference registers as sign-off.
* Next: route r25e to the end (about as long as r25's route from its first
  pass) and sign it off; give the late sinks in the inbound SRAM gaps a driver
  of their own in the tree.

Picture
-------

``images/top_route_14.png``: r25's final database, clock nets drawn.

.. image:: images/top_route_14.png
   :width: 500
