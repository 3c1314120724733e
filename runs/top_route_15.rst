=====================================================================
top-route-15: the top rebuilt and routed clean on a new machine (r26)
=====================================================================

``mce_top`` of RTL f7149fe (unchanged since), with the flow of commits
e2e9cd7 and 6839331: the SDC is read again after the tree and on the global
route once parasitics are estimated (``MCE_SDC_WITH_PARASITICS``), and the
scan stitch buffers every ``scan_in`` port (``MCE_SCAN_IN_BUFFERS``). Die,
band and layer settings are those of r25 (top-route-14).

The machine was new, so both levels were rebuilt from committed files:
``make part-views NUM_CORES=7`` for the partition and
``NUM_CORES=8 flow/top_overlapped.sh r26`` for the top beside it, whose
detailed route was restarted at 14 threads once the partition had finished
(``do-5_2_route`` to ``do-gds``).

Partition
---------

The partition's detailed route went 17,699, 1,888, 1,414, 12, 4, 4, 0
violations, the sequence of part-route-3 to part-route-5; the whole
partition, synthesis to GDS and views, took 55 minutes at 7 threads.
``signoff run signoff/mce_part.toml -j 6`` after the top's sign-off::

    SIGNOFF PASS mce_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the figures of part-route-4 (7,654.2 um2 of cells).

Top, stage by stage
-------------------

=======================  ============================================================
Stage                    r26
=======================  ============================================================
Placement (ideal clock)  clk_core -62.2 ps at SS (``make top-timing``; -70.7 ps in
                         top-route-12), 124,934 cells, 17,436 um2
Clock tree and repair    setup -13.5 ps before hold repair; 12,249 hold buffers
Global route             no overflow after 10 extra rounds (6 min); its repair:
                         setup -108.0 -> -31.2 ps, 1,351 hold buffers; after
                         legalization -40.3 ps setup, +6.8 ps hold (r25: -51.0 ps)
Detailed route           61,303 violations after the first pass, then 14,526,
                         12,674, 1,552, 638, 382, 226, 203, 158, 127, 57, 47, 46,
                         46, 16, 1, 1, 1, 1 and **0 after iteration 19**: 1 h 40 min
                         at 14 threads, peak 36.3 GB (r25: one short left after 30
                         iterations, 4 h 35 min at 11 threads)
Fill, extraction, GDS    12 minutes
=======================  ============================================================

The repairs of the tree step and of the global route read the partition's
views from its own tree (``build/views_cts``), as ``top_overlapped.sh``
then arranged it, because the routed partition's views were not yet
written. Those views carry a FF hold constraint on the link inputs 40.9 ps
longer than the routed partition's (113.9 against 73.0 ps on
``link_rx_data[16]``), and the top's hold repair put 14 buffers on
``link0_rx_data[16]`` (about 410 ps at SS). Flat timing then misses lclk
setup (below). ``top_overlapped.sh`` now runs the tree and every later step
on the routed partition's views.

Whole sign-off of r26
---------------------

``signoff run signoff/mce_top.toml -D variant=r26 -j 8 --record --out
build/signoff/top_r26``::

    SIGNOFF FAIL mce_top (not signed off): 21 passed; failed: routing, drc, lvs, levels;
        open: size, slack, clocks, electrical

    routing  fail pending/*: nothing fails under the pending row mce_top:routing: remove the row
    drc      fail pending/*: nothing fails under the pending row mce_top:drc: remove the row
             (216 of the die's 1080 windows drawn)
    lvs      fail pending/*: nothing fails under the pending row mce_top:lvs: remove the row
    levels   fail mce_part: no run of its own has judged this GDS
    slack    fail setup/func/SS: -0.11108 ns, u_packer.u_beat.head[5]$_SDFFE_PN0P_/QN to
             u_packer.u_beat.m_axis_tdata[224]$_SDFFCE_PP0P_/D; 671 of 41964 endpoints miss
             fail hold/func/FF: -0.010164 ns, u_part1/ib_slot_gray[14] to
             u_ib_fetch.g_sender[1].u_sender.slot_gray_q[14]$_DFF_P_/D; 133 of 41946 endpoints miss
             fail hold/func/TT: -0.00043 ns, the same path; 2 endpoints miss
    clocks   fail port_skew/func/SS/clk_core: 0.084806 ns (at most 0.047059),
             u_unpacker.input_data[121]$_DFF_P_/CLK at 0.465, mean 0.3802; 41 of 1143 port registers over
             (TT 0.075942, FF 0.070793)
             fail slew/func/TT (clock): 96.742 ps (at most 60), u_apb.penable_q$_DFF_P_/CLK; 6 of 19931 pins over
    electrical fail slew/func/SS: 542 pins over; worst _133919_/A 0.474 ns (at most 0.32); TT 116, FF 112
    ir       drop/VDD 1.7071 % (at most 2.4), drop/VSS 1.6184 %, at 226.7 mW
    size     fail cells: 1.1127e+05 cells (at most 54000), buffers and ties aside

Routing, DRC and LVS are clean: they fail only because their pending rows,
written for r25's one short, have nothing left under them, and the rows are
now removed. ``levels`` fails because the partition's GDS was rebuilt on
this machine and no sign-off run of the partition had judged it yet; that
run followed (SIGNOFF PASS, above), and ``signoff run signoff/mce_top.toml
-D variant=r26 --only levels --out build/signoff/top_r26_levels`` then
passes levels (SIGNOFF PARTIAL, being one check). The scan_in port buffers now pass ``port_buffers``.
In the shift mode, hold and slew read as in the functional mode. The run took about
an hour (routing check 3,340 s), less than r25's 2 h 13 min.
``runs/signoff.csv`` now holds r26's figures.

Own checks on r26
-----------------

``make physical-top TOP_VARIANT=r26 TOP_ECO_VARIANT=r26``::

    physical: 143583 cells, 19097 um2, SRAMs 4494 um2, core 104183 um2, partitions 52367 um2
    check: FAIL  utilization 45.5% against 52% +- 3
    check: ok    SLVT 10798 of 143583 cells, 7.5% against at most 35% (6.0% of the area)
    check: FAIL  clock clk_core insertion delay 378.3 to 496.5 ps (latest at u_unpacker.store_data[122]$_DFFE_PP_/CLK), above 400
    check: FAIL  clock clk_core skew 118.3 ps (u_packer.u_align.word_bank_hot[6]$_DFF_P_/CLK to u_unpacker.store_data[122]$_DFFE_PP_/CLK), above 100
    check: ok    clock clk_core reaches u_part0..u_part3/clk_core at 186.7 to 207.9 ps, at most 250
    check: FAIL  clock lclk0..3 reach the partitions' lclk pins at 27.6 to 28.2 ps, above 20
    check: FAIL  clock pclk insertion delay 226.3 to 329.7 ps, above 300; skew 103.4 ps, above 50

``make cut-count TOP_VARIANT=r26``: 2,372 nets cross the line at the east
edge of ``u_part0`` (62 of them clock nets) on the global route, against
2,279 usable tracks (FAIL); the detailed route is clean all the same.

``make -k flat-timing TOP_VARIANT=r26 TOP_ECO_VARIANT=r26``:

=========  =================================  ==========================  =================
Run        Setup WNS                          Hold WNS                    clk_core skew
=========  =================================  ==========================  =================
func, SS   clk_core -111.1 ps; lclk0 -75.0,   clk_core +10.6 ps, lclk     164.3 ps (FAIL)
           lclk1 -64.1, lclk2 -62.7, lclk3    +29.3 ps
           -53.7 ps (link inputs)
func, FF   met                                clk_core -11.4 ps, TNS      128.3 ps (FAIL)
                                              -505.0 ps; lclk +7.4 ps
=========  =================================  ==========================  =================

The flat FF hold is -11.4 ps against -31.5 ps on r25, with a quarter of its
total. The lclk setup misses are the link inputs' hold buffers described
above: sign-off, which times the partition by its final views, does not
show them. lclk skew within each partition is 37.3 ps at SS. The shift-mode
runs were not read for this record.

Where the top's clock is late
-----------------------------

The clk_core arrival of every top flop at SS on r26's extracted database
(an analysis script, not committed): 11,629 sinks arrive at 380 to 400 ps,
3,390 at 400 to 420, 3,218 at 420 to 440, and 1,171 after 440 ps
(102 after 480 ps); 446 arrive before 340 ps, about as many as pclk has sinks (448). The late ones stand at
x = 280 to 400 um, y = 0 to 80 um (means of 441.6 and 457.2 ps in the
40 um bins at x = 280 and 320 along the south edge). The latest leaves
(``clkbuf_leaf_1533`` to ``_1545``, x = 321 to 327 um, y = 2 to 10 um) sit in
the gap between the second and third inbound SRAM pairs, but their parent
``clkbuf_8_138__f`` stands at (291.3, 19.4) um, west of the second pair
(banks 2 and 3, x = 294.1 to 310.9 um). Its net crosses the pair to nine
leaves in the gap and takes 53.5 ps from its driver's output to their
inputs; each leaf then takes 58 ps for twelve flops within 6 um, against
about 35 ps for a leaf of the same size elsewhere, because of the slew
that it receives. On placement parasitics the same tree was balanced to
380 to 423 ps. The tree builder puts a branch buffer on the near side of
the SRAM pair and lets one net cross it; the next run needs that buffer in
the gap.

ECO of r26 (r26e)
-----------------

``make -f flow/flow.mk top-eco TOP_VARIANT=r26 TOP_ECO_VARIANT=r26e
NUM_CORES=4``, beside the sign-off::

    eco before: setup -111.1 ps, hold -10.2 ps, slew violations 561, capacitance violations 0
    clock balance: clk_core round 1, 19537 sinks from 344.8 to 496.5 ps, median 398.0 ps, target 398.0, late after 418.0 ps
    ... 6 rounds, 150 buffers to SLVT
    clock balance: clk_core round 7, 19537 sinks from 344.8 to 456.1 ps, median 397.5 ps
    clock balance: pclk round 1, 448 sinks from 226.3 to 329.7 ps, median 244.8 ps; 5 buffers to SLVT
    clock balance: pclk round 2, 448 sinks from 226.3 to 317.3 ps
    eco clock balanced: setup -111.1 ps, hold -10.2 ps, slew violations 561
    eco repaired: setup -42.1 ps, hold 12.0 ps, slew violations 170, capacitance violations 0
    eco: 919 cells added or resized, 1604 swapped in threshold voltage
    eco: 1821 nets lose their wires

The ECO's own figures before repair equal sign-off's (setup -111.1 ps, hold
-10.2 ps at FF). The threshold swaps bring the latest clk_core sink from
496.5 to 456.1 ps and stop there: the leaves of the gap share their parent
``clkbuf_8_138__f`` with leaves that are on time, so no swap is left that
speeds only late sinks. The worst setup path is not the clock's doing this
time (``u_packer.u_beat.head[5]`` into ``m_axis_tdata[224]``), and the
balance does not move it. The ECO wrote ``5_4_eco_placed.odb``; its router
(``make top-eco-route``) started and was stopped within its pin access, so
that the sign-off running beside it kept its memory.

Started again from that checkpoint after the sign-off (``make -f
flow/flow.mk top-eco-route TOP_VARIANT=r26 TOP_ECO_VARIANT=r26e
NUM_CORES=14``), the router read the global routes back from the database
and went 21,681 violations after its first pass (18 minutes), 4,090 after
the first iteration, then stopped in the second::

    [ERROR DRT-1231] Pin u_ob_writer.g_bank\[1\].u_queue.slot_data\[132\]$_DFFE_PP_/SI does not have access point

That flop was not changed and its scan net kept its wires; a cell placed
beside it by the ECO took its pin's access points. The ECO now also strips
the nets of every cell in the same or an adjacent row within 1 um of a
changed cell (``MCE_ECO_NEIGHBOUR_UM``). Run again from r26 with that change
(``make -f flow/flow.mk top-eco TOP_VARIANT=r26 TOP_ECO_VARIANT=r26e
NUM_CORES=14``), it repaired to the same figures and stripped the wires of
11,254 nets, 4,928 cells beside the changed ones among their owners (1,821
nets before). Its router went 49,916 and 7,014 violations and stopped in its
second iteration again with DRT-1231, on the D pin of
``u_ib_fetch.g_sender[3].u_sender.ib_free_local[9]``. The ECO now strips the wires of every net and keeps
the global routes (``MCE_ECO_STRIP_ALL``), so that its router starts as from
a global route; that setting has not been run. r26e is not routed.

Tree step with buffers on their loads' side (r27)
-------------------------------------------------

``make ... FLOW_VARIANT=r27 do-cts MCE_CLOCK_MACRO_SIDE=1`` on r26's placement
(links to its results up to ``3_place``), at 4 threads, with the routed
partition's views. After the tree, ``clock_macro_side.tcl`` moves a clock
buffer whose loads all lie across an SRAM to their centroid, and gives the
loads across an SRAM a copy of the buffer where others stay::

    clock macro side: clkbuf_8_138__f_clk_core_regs moves east to (323.26, 5.73), to its 9 loads
    clock macro side: 2 clock buffers moved and 99 copied to their loads' side

A first version that only moved buffers with every load across moved 3.
On placement parasitics the clock sinks' 5th to 95th percentile went from
398.5-415.4 ps (the first version) to 398.9-441.7 ps: each copy or move
puts the crossing on its input net, with one load at its far end, which the
estimate times as slow. The tree's repair put 12,454 hold buffers (11,475
with the first version) and left setup at -15.7 ps before hold repair.
Whether the routed tree is better is not known; the option stays off in the
committed configuration (``MCE_CLOCK_MACRO_SIDE ?= 0``) until a routed run
shows it. r27's global route was started at the end of this record.

Decisions
---------

* r26 is the first top whose detailed route ends without a violation.
* ``top_overlapped.sh`` runs the top's tree and later steps on the routed
  partition's views.
* Next: run the ECO of r26 again with every wire stripped (``make -f
  flow/flow.mk top-eco TOP_VARIANT=r26 TOP_ECO_VARIANT=r26e``), route it
  and sign it off; route r27 and
  read its clock arrivals in the SRAM gaps.

Picture
-------

``images/top_route_15.png``: r26's final database, clock nets drawn.

.. image:: images/top_route_15.png
   :width: 500
