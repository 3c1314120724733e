===================================================================
top-route-21: both levels rebuilt; r33 keeps a margin on M4
===================================================================

RTL 97b0e1a (partition 41dc7b2). The build folder of top-route-20 was lost
with its machine, so both levels were built again from the committed files:
the partition with the flow of top-route-19, and the top as r33, with the
flow of top-route-20 up to its clock tree and a global route that keeps 5%
of M4 and may end a track over in a few GCells (426a9fc, a8a7d2c).

Partition
---------

``make part-final NUM_CORES=7``, 14:03 to 15:07: detailed route 17,119,
2,084, 1,435, 53, 6, 6 and 0 violations (42 minutes, 17.5 GB).
``signoff run signoff/mce_part.toml -j 6 --record``::

    SIGNOFF PASS mce_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +102.0 ps, hold +7.7 ps, 46,112 synthesized cells and 7,662.7
um2, as in top-route-19. ``make physical-part``: PASS, utilization 60.8%,
SLVT 11.4%, clk_core skew 22.4 ps, lclk skew 40.5 ps, pin to gate 160.8 to
189.8 ps and gate to flops 70.7 to 81.2 ps, the figures of top-route-19.

Top (r33) to the clock tree
---------------------------

``NUM_CORES=7 flow/top_overlapped.sh r33`` beside the partition. The
placement and the tree repeat r32's of top-route-20 exactly: ``make -f
flow/flow.mk top-timing TOP_VARIANT=r33`` (the placed partition's views)::

    size: 133708 cells, 20648 flops, 5.1% SLVT, 18490 um2 of standard cells
    setup SS clk_core            -55.5 ps  u_packer.next_channel[1]$_SDFFE_PN0P_/QN -> u_packer.next_read[4]$_SDFFE_PN0P_/D

and the tree step balanced clk_core from 369.2-440.7 to 339.3-423.3 ps (10
buffers to SLVT) and pclk from 254.3-350.9 to 254.3-283.4 ps (7), then put
in 11,526 hold buffers, as r32's did.

Global placement took 12 minutes 47 seconds. Its timing-driven repair, whose
changes the placer keeps, found 1,386 slew, 233 capacitance and 1,054 long
wire violations at an overflow of 0.63, and 13,973 of its buffers stand in
the placed database (``place*``); these crowd the squares where r32's
detailed route held its violations. In the square x 300 to 320 um, y 60 to
80 um, 430 of them trace back through buffers to XNOR2, OAI21, NAND2 and
AO21 gates and to the unpacker's ``head_channel_hot`` flops, that is, to the
selects of the unpacker's bank writes and of the fetches' bank reads.

Placement trials
----------------

Two placements from r33's floorplan, to see whether the placer can thin
those squares (3 threads each, to ``3_place.odb``):

* r34, without the padding of wide gates. The global placer does not read
  the padding, so r34's global placement is r33's, and the squares hold
  the same cells within 1% (x 300 to 320 um, y 60 to 80 um: 1,211 cells,
  37% of the area, 11.0 signal pins a square micron; r33 1,220, 37%, 11.0).
* r35, with the routability inflation of the global placer raised
  (``-routability_inflation_ratio_coef 5 -routability_max_inflation_ratio
  4``). It inflated 0.7 to 2.2% of the cell area a round, against 0.4 to
  0.7% in r33, and its congestion estimate fell from 1.2283 to 1.2112, but
  the hot squares grew denser: x 280 to 300 um, y 60 to 80 um holds 1,731
  cells and 14.3 pins a square micron (r33 1,616 and 13.7), x 360 to 380 um,
  y 40 to 60 um 54% of the area (r33 53%).

Neither changes the squares that matter, so r33 keeps the placement of
r32. A plain global route of r33's placement (clock nets left out, 95% of
M4, ``grt_try.tcl`` outside the flow) ended without overflow after 30
rounds; at 10 rounds it had 26 GCells a track over, 16 of them in x 300 to
320 um, y 40 to 60 um.

Global route
------------

Four global routes from r33's clock tree (14 threads), with the overflow of
each try after its rounds of rip-up and reroute:

=====  =================================  ==================  ===================================
Run    Capacity kept                      Overflow            End
=====  =================================  ==================  ===================================
r33    M2 75%, M4 95%, -allow_congestion  16 GCells, 30       ``GRT-0116`` in the flow's own
                                          rounds (37 min)     incremental route after power
                                                              recovery
r33    the same, 20 rounds, and           15 GCells           ``EST-0005`` at the parasitics
       -allow_congestion on every                             estimate after that incremental
       incremental route                                      route
r36    M2 80%, M4 95%                     none after 19       setup repair from -419.6 ps at
                                          rounds (20 min)     ``u_unpacker.u_parse.layout_valid``
                                                              stopped in its 140th move with
                                                              ``GRT-0228`` (usage 65535)
r37    M2 75%, M4 100% (r32's)            none                repair at -43.8 ps when stopped
=====  =================================  ==================  ===================================

A GCell is 0.57 um high. At 95% M4 keeps 11 of its 12 tracks there (8.42%
of the layer's resources), and at 80% M2 keeps 11 of 14, one more than at
75%, so r36 had r32's horizontal capacity with the margin on M2 taken
instead of on M4. A region adjustment of M4 (5% outside x 296 to 324 um)
read 35,730,350 derated resources against 1,735,638 and was stopped. r37 is
r32's global route again, whose detailed route is known from top-route-20,
and was stopped once r36 had routed.

Every try overflowed in the same column, x 300 to 320 um, from the SRAM
row (bank 3's pin edge at x 304 to 311 um) up to y 100 um, horizontally.
Of the 385 nets through r33's last 15 GCells over, traced back through
buffers to their drivers, 59 come from the unpacker's ``write_pointer``,
49 from ``head_channel_hot``, 18 from ``channel_empty``, 16 from
``read_pointer_copy`` and 9 from ``ib_bank_rotation`` flops, 29 from
``u_trace.trace_out`` (placed at x 119 to 210 um, on their way to the east
edge), and most of the rest from combinational gates. The unpacker's
channel state fans out across the inbound half, and the band has too few
horizontal tracks for it at that column: with M4 full the global route
fits, and the detailed route then cannot (top-route-20).

Taller band (r38, r39)
----------------------

The band's horizontal capacity is what the column lacks, so the next two
runs took it from the die's width. Both start from r33's synthesis, with
the relief regions moved with the banks' pin edges:

=====  ===================  ======  =============  ===================  ============
Run    Die (um)             Aspect  Band (um)      Placed clk_core      Global route
=====  ===================  ======  =============  ===================  ============
r33    440.64 x 239.76      1.84    69.0           -55.5 ps             see above
r38    430.92 x 245.16      1.76    74.4           not read             stopped at
                                                                        the tree
r39    438.912 x 243.81     1.80    73.0           -72.3 ps             no overflow
=====  ===================  ======  =============  ===================  ============

r38 kept the core's area but left the outline below the floorplan check's
1.8:1, and was stopped during its tree. r39 takes 4.05 um more band and
1.728 um less width, the most that keeps the die at 1.80:1; its core is
1.3% larger, and the check on its placed database reads 43.2% utilization
(r33 44.4%, both against 52% +- 3). ``make -f flow/flow.mk top-check`` and
``top-timing`` on r39's ``3_place.odb``::

    check: FAIL  utilization 43.2% against 52% +- 3
    check: ok    die aspect 1.80
    size: 133340 cells, 20648 flops, 5.1% SLVT, 18448 um2 of standard cells
    setup SS clk_core            -72.3 ps  u_packer.u_beat.head[6]$_SDFFE_PN0P_/QN -> u_packer.u_beat.m_axis_tdata[199]$_SDFFCE_PP0P_/D

The placer's congestion estimate fell from 1.2283 (r33) to 1.1505. The
tree balanced clk_core to 348.4-431.4 ps and pclk to 202.9-334.6 ps
(r33 254.3-283.4 ps), and put in 11,582 hold buffers. The global route with
r29's shares (75% of M2, 95% of M4) took 12 minutes; the overflow went from
64 GCells after 5 rounds (r33 312) to 5 after 10 (r33 46) and none at the
end::

    M2             1274788        570467           44.75%             0 /  0 /  0
    M4             1637816        628101           38.35%             0 /  0 /  0
    Total          8421886       2431027           28.87%             0 /  0 /  0

The setup repair on the global route went from -171.2 to -53.6 ps in its
200 moves (r32 -144.8 to -44.0 ps).
Hold repair then put in 1,376 buffers for 1,017 endpoints in 25 minutes,
and ended at -28.6 ps on the scan input of ``u_ib_bank3.rd_data[26]``,
which it could not mend. After legalization the stage read::

    worst slack max -108.78
    worst slack min 11.19

(r32 -100.0 and +9.1 ps). The stage took 54 minutes at 14 threads.
``make cut-count CUT_ODB=.../r39/5_1_grt.odb``::

    cut: line at x = 115.34 um, east edge of u_part0
    cut: 2376 nets cross it (59 of them clock nets), 2392 usable tracks
    cut: PASS

That is 188 nets more than r32 had across the same cut, so the taller band
fills with traffic as well; it is within its tracks.

.. image:: images/top_route_21.png
   :width: 480
   :alt: r39 after its global route, placement density shaded

Detailed route
--------------

Started from r39's ``5_1_grt.odb`` at 14 threads at 19:17, with fill,
finish and GDS behind it in the same make. Violations after each iteration,
with those of r32 (top-route-20), r29 (top-route-18) and r28, which routed
clean (top-route-16):

=========  ======  ======  ======  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7
=========  ======  ======  ======  =====  =====  =====  =====  =====
r39        69,262  17,717  15,863  2,795  1,453  1,011  838    628
r32        76,120  23,478  22,155  6,003  3,637  2,746  2,536  2,245
r29        70,155  18,628  16,491  3,260  1,685  1,080  720    576
r28        64,476  15,739  13,632  1,808  705    461    272    226
=========  ======  ======  ======  =====  =====  =====  =====  =====

Iterations 8 to 11 left 533, 435, 277 and 139 violations (r29 394 after
8). r39 follows r29, whose route ended at 9 violations after 30 iterations,
and keeps a third of r32's count or less. The report after the fifth iteration
(``5_route_drc.rpt-5.rpt``) still puts them beside the relief regions: 504
in x 280 to 320 um, y 40 to 80 um, 209 in x 280 to 300 um, y 20 to 40 um
and 261 in x 340 to 380 um, y 20 to 60 um, mostly end of line keep-out
(419) and shorts (276), on M2 (451), M3 (225) and M4 (222).

Not run
-------

r39 has no detailed route yet, and no ECO, whole sign-off, own checks,
flat timing or hand-off views. ``make signoff`` has not run from a clean
checkout.
