====
Runs
====

Every implementation run that decided something is listed here, newest last.
Timing is at the slow corner (SS) with 5% OCV, the specification's
uncertainty and scan flops, with ideal clocks before the clock tree. A dash
means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - part-place-0
     - c37dfdb
     - global placement
     - not valid
     - not valid
     - not valid
     - \-
     - \-
     - 7,166
     - part_place_0.rst
   * - part-place-1
     - c37dfdb
     - detailed placement
     - clk_core +155.8, lclk +303.2
     - 0
     - -7.9 (before repair)
     - \-
     - \-
     - 7,166
     - part_place_1.rst
   * - top-place-0
     - c37dfdb
     - detailed placement
     - clk_core -1,005.6, lclk +38.8
     - -2,087,000
     - -14.4 (FF, before repair)
     - \-
     - \-
     - 22,526
     - top_place_0.rst
   * - top-place-1
     - 590eb34
     - detailed placement
     - clk_core -298.3, lclk +65.0
     - not recorded
     - -14.2 (FF, before repair)
     - \-
     - \-
     - 16,702
     - top_place_1.rst
   * - top-place-2
     - 574f6bd
     - detailed placement
     - clk_core -193.4, lclk +60.8
     - not recorded
     - not recorded
     - \-
     - \-
     - 16,953
     - top_place_2.rst
   * - part-route-1
     - c37dfdb
     - routed, signed off
     - clk_core +140.6, lclk above it
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 7,885
     - part_route_1.rst
   * - top-place-3
     - d0efe8c
     - detailed placement
     - clk_core -131.4, lclk +58.3
     - not recorded
     - -6.4 (SS, before repair)
     - \-
     - \-
     - 17,242
     - top_place_3.rst
   * - top-place-4
     - b9e73fd
     - detailed placement
     - clk_core -112.2, lclk +92.4
     - not recorded
     - -4.3 (SS, before repair)
     - \-
     - \-
     - 17,172
     - top_place_4.rst
   * - part-route-2
     - c37dfdb
     - routed, SIGNOFF PASS
     - +68.1 (link output)
     - 0
     - +0.06 (FF)
     - 0
     - 0
     - 7,655
     - part_route_2.rst
   * - top-route-1
     - d0efe8c
     - clock tree, global route unfinished
     - clk_core -111.5 (after the tree)
     - -165,110
     - +8.0 (after repair)
     - not finished
     - \-
     - \-
     - top_route_1.rst
   * - top-place-5
     - a1f29ee
     - detailed placement
     - clk_core -108.6, lclk +351.2
     - -23,446
     - -3.8 (SS, before repair)
     - \-
     - \-
     - 17,441
     - top_place_5.rst
   * - top-route-2
     - a1f29ee
     - clock tree, global route stopped
     - clk_core -94.9 (after the tree)
     - -22,013 (endpoints)
     - +8.0 (after repair)
     - 9,620 after 10 iterations
     - \-
     - 18,920
     - top_route_2.rst
   * - top-place-6
     - a1f29ee
     - detailed placement
     - clk_core -93.2, lclk +351.1
     - -18,804
     - +8.4 (SS, before repair)
     - \-
     - \-
     - 17,357
     - top_place_6.rst
   * - top-route-3
     - a1f29ee
     - clock tree, global route stopped
     - clk_core -54.0 (after the tree)
     - -8,257 (endpoints)
     - +8.0 (after repair)
     - 19,313 after 10 iterations
     - \-
     - 18,714
     - top_route_3.rst
   * - top-route-4
     - a1f29ee
     - global route
     - clk_core -94.9 (after the tree)
     - -22,013 (endpoints)
     - +8.0 (after repair)
     - 0
     - \-
     - 18,920
     - top_route_4.rst
   * - top-place-7
     - a1f29ee
     - detailed placement
     - clk_core -88.3, lclk +404.1
     - -20,513
     - -2.4 (SS, before repair)
     - \-
     - \-
     - 17,392
     - top_place_7.rst
   * - part-route-3
     - a1f29ee
     - routed, SIGNOFF PASS
     - +114.0 (link output)
     - 0
     - +7.06 (FF)
     - 0
     - 0
     - 7,654
     - part_route_3.rst
   * - top-route-5
     - a1f29ee
     - global route; detailed route stopped after one optimization iteration
     - clk_core -62.0 (global route, after repair)
     - -8,674 (endpoints, after the setup repair)
     - +6.4 (after repair)
     - 0
     - 24,169 (router, after its first optimization iteration)
     - 19,055
     - top_route_5.rst
   * - top-route-6
     - a1f29ee
     - finished on the first routing pass, SIGNOFF FAIL
     - clk_core -106.9 (sign-off, SS)
     - not recorded (1,109 endpoints miss)
     - -6.5 (FF, 17 endpoints)
     - 0
     - 73,618 (router, first pass)
     - 19,055
     - top_route_6.rst
   * - top-place-8
     - a1f29ee with runs/patches/top_place_8_unpacker.patch
     - detailed placement
     - clk_core -117.1
     - -28,297
     - -5.0 (SS, before repair)
     - \-
     - \-
     - 17,832
     - top_place_8.rst
   * - top-ir-1
     - a1f29ee
     - static IR estimate of four grids on top-route-5's placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_ir_1.rst
   * - top-place-9
     - a1f29ee, synthesis with runs/patches/top_place_9_keep_registers.patch
     - detailed placement
     - clk_core -271.8
     - -101,398
     - -3.4 (SS, before repair)
     - \-
     - \-
     - 17,746
     - top_place_9.rst
   * - top-route-7
     - a1f29ee
     - finished on the first routing pass, sign-off of layout and timing checks
     - clk_core -192.9 (sign-off, SS); -82.9 on the global route
     - -53,364 (flat, SS)
     - -0.09 (FF, 1 endpoint)
     - 0
     - 73,357 (router, first pass)
     - 19,216
     - top_route_7.rst
   * - part-route-4
     - a467e69
     - routed, SIGNOFF PASS, rebuilt on a new machine
     - +114.0 (link output)
     - 0
     - +7.06 (FF)
     - 0
     - 0
     - 7,654
     - part_route_4.rst
   * - top-place-10
     - a467e69
     - detailed placement, taller band (cut count only)
     - not reported
     - not reported
     - \-
     - \-
     - \-
     - not reported
     - top_place_10.rst
   * - part-route-5
     - f1ae260
     - routed, SIGNOFF PASS, rebuilt on another new machine
     - +114.0 (link output)
     - 0
     - +7.06 (FF)
     - 0
     - 0
     - 7,654
     - part_route_5.rst
   * - top-route-8
     - f7149fe
     - global route stopped with overflow (taller die)
     - clk_core -121.8 placed, -20.7 after the tree
     - -11,146 placed
     - -14.1 (FF, before repair)
     - 2,258 after 15 rounds
     - \-
     - 17,350 placed
     - top_route_8.rst
   * - top-route-9
     - f7149fe
     - clock tree stopped (SRAM row blocked for placement)
     - clk_core -967.8 placed, -672.9 in the tree's repair
     - -647,024 placed
     - -9.4 (FF, before repair)
     - \-
     - \-
     - 17,854 placed
     - top_route_9.rst
   * - top-route-10
     - f7149fe, registers kept apart in synthesis (r14)
     - clock tree; inbound half of the SRAM row blocked (r13) placed only
     - clk_core -100.4 placed, -25.1 after the tree (r13: -475.1 placed)
     - -11,484 placed
     - -14.6 (FF, before repair)
     - \-
     - \-
     - 17,550 placed
     - top_route_10.rst
   * - top-route-11
     - f7149fe, registers kept apart in synthesis
     - global route, inbound banks in back-to-back pairs
     - clk_core -70.8 placed, -36.3 after the tree
     - -6,852 placed
     - -14.5 (FF, before repair)
     - 102 after 15 rounds (2,258 in top-route-8)
     - \-
     - 17,475 placed
     - top_route_11.rst
   * - top-route-12
     - f7149fe, registers kept apart in synthesis
     - detailed route; two of five rows closed at the inbound pin edges (r19)
     - clk_core -70.7 placed, -19.8 after the tree, -111.7 on the global route
     - -11,208 placed
     - +7.06 (FF, global route)
     - 0 after 17 rounds
     - 90,177 after the first pass, 35,221 after two iterations, stopped
     - 17,490 placed
     - top_route_12.rst
   * - top-route-13
     - f7149fe, registers kept apart in synthesis
     - r24: first detailed pass, GDS, whole sign-off; r25: die 10.8 um taller, 75% of M2
     - r24 clk_core -293.9 at sign-off; r25 -51.0 on the global route
     - r24 -97,948 (flat, SS)
     - r24 -17.1 (FF, sign-off)
     - r25 0 after 10 rounds
     - r24 89,943 after the first pass; r25 62,599 after the first pass, 14,620 after iteration 1, 369 after iteration 9, 9 after iteration 20, not finished
     - 19,122 (r24, sign-off)
     - top_route_13.rst
   * - top-route-14
     - f7149fe, registers kept apart in synthesis
     - r25: detailed route to its end, GDS, sign-off; r25e: ECO on r25's extracted layout, stopped in routing
     - r25 clk_core -164.3 at sign-off; r25e -37.1 after its repair (new nets without parasitics)
     - r25 -26,512 (flat, SS)
     - r25 -27.2 (FF, sign-off); r25e +12.0 after repair
     - r25 0 after 10 rounds
     - r25 1 short after 30 iterations; r25e 31,513 after the ECO's first pass, stopped
     - 19,008 (r25, own check)
     - top_route_14.rst
   * - top-route-15
     - f7149fe, rebuilt on a new machine
     - r26: both levels from committed files, top to GDS and whole sign-off; r26e: ECO repair on r26's extracted layout, not routed; r27: tree step with clock buffers moved to their loads' side of the SRAMs
     - r26 clk_core -111.1 at sign-off, -40.3 on the global route; r26e -42.1 after its repair (new nets without parasitics)
     - r26 -14,560.9 (flat, SS)
     - r26 -10.2 (FF, sign-off); r26e +12.0 after repair
     - r26 0 after 10 rounds
     - r26 0 after 19 iterations
     - 19,097 (r26, own check)
     - top_route_15.rst
   * - top-route-16
     - dfed89d (crossing reset sequence, one-step credit count, link error count), SRAM derate 1.64 / 0.55
     - both levels laid out once: partition to GDS and whole sign-off (SIGNOFF PASS); r28: top to GDS, whole sign-off, own checks
     - r28 clk_core -67.3 placed, -73.7 on the global route after repair, -105.1 at sign-off
     - r28 -19,664.9 (flat, SS)
     - r28 -3.0 (FF, sign-off, scan_in[5])
     - r28 0
     - r28 0 after 21 iterations
     - 19,202 (r28, own check)
     - top_route_16.rst
   * - top-route-17
     - dcf5655 (bank rotation both ways), partition 41dc7b2 (flopped crossing holds)
     - partition to GDS and whole sign-off (SIGNOFF PASS); r29 placed, tree, global route, detailed route started; r28s: Vt-only ECO of r28
     - r29 clk_core -77.5 placed, -46.9 on the global route after repair; r28s -47.4 (new session, not signed off)
     - r29 -8,193.7 (placed); r28s -328.2
     - r29 -5.3 (global route); r28s -3.0
     - r29 0
     - r29 106 after 15 iterations, running
     - \-
     - top_route_17.rst
   * - top-route-18
     - dcf5655, partition 41dc7b2
     - r29 routed in detail (4 h 20 min, 30 iterations); r29s: threshold voltage ECO, own physical checks and flat timing; whole sign-off not ended
     - r29 -158.7 routed; r29s -14.1 (new session), -20.1 flat at scan_out[1]
     - r29s -74.2 (flat, SS)
     - r29s -9.4 (FF, one scan link)
     - r29 0
     - r29 9 after 30 iterations
     - \-
     - top_route_18.rst
   * - top-route-19
     - dcf5655, partition 41dc7b2
     - partition rebuilt, to GDS and whole sign-off (SIGNOFF PASS); r30 (wider placement relief) placed, tree, global route, detailed route stopped; r31 (padding of wide gates) placed and clock tree built
     - r30 clk_core -47.3 placed, -103.8 on the global route after repair and legalization
     - r30 -3,304.4 (placed)
     - r30 +8.0 (global route)
     - r30 0
     - r30 2,933 after 8 iterations, stopped
     - \-
     - top_route_19.rst
   * - top-route-20
     - 97b0e1a (fetch passes over a refused header), partition 41dc7b2
     - r31 routed globally; r32 placed, tree, global route (all of M4 after 16 GCells of overflow with 95%), detailed route started
     - r32 clk_core -55.5 placed, -100.0 on the global route after repair and legalization (-20.7 with placement parasitics)
     - r32 -11,825.3 (placed)
     - r32 +9.1 (global route)
     - r32 0
     - \-
     - 18,490 (r32 placed)
     - top_route_20.rst
   * - top-route-21
     - 97b0e1a, partition 41dc7b2
     - both levels rebuilt, partition signed off; r33 and r36 global routes stopped (overflow with 95% of M4, then GRT-0116, EST-0005 and GRT-0228); r34 and r35 placement trials; r39 on a band 4.05 um taller placed, tree, global route, detailed route to its eleventh iteration
     - r39 clk_core -72.3 placed, -108.8 on the global route after repair and legalization
     - \-
     - r39 +11.2 (global route)
     - r39 0 (r33 16 GCells)
     - r39 139 after 11 iterations, running
     - 18,448 (r39 placed)
     - top_route_21.rst
