=====================================================================
top-route-16: both levels rebuilt on the repaired RTL and constraints
=====================================================================

Both levels of RTL dfed89d, laid out once with the flow and constraints of
ef2056c: the partition's crossings restart in one ordered reset sequence,
the top's outbound credit count steps by at most one word a ``clk_core``
cycle, the link error count restarts with each link reset, and the top's
SDC derates the SRAM by 1.64 late and 0.55 early in place of 1.10 and 0.90
(*Toulouse-MCE Specification*, sections Resets, Credits and SRAM
placement). Die, band and layer settings are those of r26
(top-route-15).

The partition ran as ``make part-views NUM_CORES=7`` and the top beside it
as ``NUM_CORES=8 flow/top_overlapped.sh r28``. Both makes of the partition
then ran its final report at once and failed on its temporary log, with the
views already written. The top's tree and global route were restarted by
hand at 8 threads on those views, and its detailed route at 14 threads once
the partition's sign-off was done. ``top_overlapped.sh`` now waits for the
partition's last report.

Partition
---------

The detailed route went 16,777, 1,849, 1,339, 48, 5, 2 and 0 violations.
Its first whole sign-off failed ``crossings`` only: synthesis names the two
clear flops of the new sequence after the ports they drive
(``core_cross_clear``, ``link_cross_clear``), which the crossing list did
not name. With the list mended, ``signoff run signoff/mce_part.toml -j 6
--record --out build/signoff/part_s14b``::

    SIGNOFF PASS mce_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    figures: synth_cells=46167 cell_area_um2=7654.5 power_mw=24.138 setup_slack_ns=0.088463
             hold_slack_ns=0.004397 timed_endpoints=42330

``make physical-part``::

    check: ok    utilization 60.8% against 58% +- 3
    check: ok    SLVT 6901 of 47780 cells, 14.4% against at most 35% (9.3% of the area)
    check: ok    clock clk_core insertion delay 151.8 to 175.5 ps, at most 180
    check: ok    clock clk_core skew 23.7 ps, at most 100
    check: ok    clock lclk insertion delay 236.4 to 273.8 ps, at most 320
    check: ok    clock lclk skew 37.4 ps, at most 80
    check: ok    channel 0 lclk pin to gate 160.9 ps, at most 220   (160.5 to 161.0 over the eight)
    check: ok    channel 7 gate to its 2 flops 79.2 ps, at most 100  (76.0 to 79.2 over the eight)
    physical: PASS

Top, stage by stage
-------------------

=======================  ===========================================  ==========================
Stage                    r28                                          r26 (top-route-15)
=======================  ===========================================  ==========================
Placement (ideal clock)  clk_core -67.3 ps at SS, TNS -4,727.8 ps      -62.2 ps
                         (``u_ib_fetch.g_sender[3].u_sender.owed``);
                         lclk +387.2 ps
Clock tree and repair    11,715 hold buffers                          12,249
Global route             no overflow; repair -133.4 -> -43.7 ps,      no overflow; -108.0 ->
                         1,436 hold buffers; after legalization       -31.2 ps; -40.3 / +6.8 ps
                         -73.7 ps setup, +9.2 ps hold
Nets across the cut      2,171 of 2,279 usable tracks (PASS)          2,372 (FAIL)
Detailed route           64,476 violations after the first pass,      61,303, then 0 after 19
                         then 15,739, 13,632, 1,808, 705, 461, 272,   iterations (1 h 40 min)
                         226, 208, 133, 73, 26, 17, 17, 2 (five
                         times), 1, 1 and **0 after iteration 21**
                         (2 h 15 min at 14 threads)
Fill, extraction, GDS    14 minutes                                   12 minutes
=======================  ===========================================  ==========================

The placed worst path lies in the inbound fetch, as on r26. The global
route's repair starts 25 ps further from met than r26's, at
``u_packer.u_align.unit_data[147]``.

Whole sign-off of r28
---------------------

``signoff run signoff/mce_top.toml -D variant=r28 -j 12 --record --out
build/signoff/top_r28`` (1 h 10 min, routing check 3,965 s)::

    SIGNOFF OPEN mce_top (not signed off): 25 passed; open: size, slack, clocks, electrical

    size     fail cells: 1.1245e+05 cells (at most 54000), buffers and ties aside
    slack    fail setup/func/SS: -0.10511 ns, u_unpacker.beat_split$_DFFE_PP_/QN to
             u_unpacker.g_queue[2].u_queue.wr_data[14]$_DFF_P_/D; 778 of 42348 endpoints miss
             fail output_setup/func/SS: -0.072742 ns, u_trace.trace_out[47]$_DFF_P_/QN to trace_out[47]; 2 of 964
             fail hold/func/FF: -0.00296 ns, scan_in[5] to u_part0/scan_in[5]; 1 endpoint (shift/FF alike)
             note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    clocks   fail port_skew/func/SS/clk_core: 0.11014 ns (at most 0.047059),
             u_unpacker.input_data[123]$_DFF_P_/CLK at 0.4857, mean 0.3756; 55 of 1145 port registers over
             (TT 0.098237, FF 0.091397)
             fail slew/func/TT (clock): 87.612 ps (at most 60), u_apb.prdata[14]$_SDFF_PN0_/CLK; 6 pins
    electrical fail slew/func/SS: 513 pins over; worst _120926_/Y 0.4396 ns (at most 0.32); TT 60, FF 68
             fail capacitance: 2 pins over at every corner; worst _125305_/Y 25.29 fF (at most 23.04)
    ir       drop/VDD 1.71 %, drop/VSS 1.79 % (at most 2.4), at 323.85 mW

Routing, DRC, LVS, levels (after the partition's run above), crossings,
mutants (30 of 30 and 19 of 20) and the bench pass. Against r26 the routed
setup is 6 ps better and hold 7 ps better, although the SRAM derate is now
1.64 and 0.55 in place of 1.10 and 0.90. The new output setup miss at
``trace_out[47]`` and the hold miss on a scan input are one and two
endpoints. ``runs/signoff.csv`` now holds r28's figures.

Own checks on r28
-----------------

``make physical-top TOP_VARIANT=r28 TOP_ECO_VARIANT=r28``::

    physical: 144347 cells, 19202 um2, SRAMs 4494 um2, core 104183 um2, partitions 52367 um2
    check: FAIL  utilization 45.7% against 52% +- 3
    check: ok    SLVT 11078 of 144347 cells, 7.7% against at most 35% (6.1% of the area)
    check: FAIL  clock clk_core insertion delay 373.2 to 518.1 ps (latest at u_ib_bank7.rd_data[14]$_DFF_P_/CLK), above 400
    check: FAIL  clock clk_core skew 144.9 ps (u_trace.stage_west[39]$_DFF_P_/CLK to u_ib_bank7.rd_data[14]$_DFF_P_/CLK), above 100
    check: ok    clock clk_core reaches u_part0..u_part3/clk_core at 209.0 to 230.8 ps, at most 250
    check: FAIL  clock lclk0..3 reach the partitions' lclk pins at 27.6 to 28.1 ps, above 20
    check: FAIL  clock pclk insertion delay 228.8 to 352.0 ps, above 300; skew 123.2 ps, above 50

``make cut-count CUT_ODB=.../r28/5_1_grt.odb``: 2,171 nets (63 of them
clock nets) cross the line at the east edge of ``u_part0``, against 2,279
usable tracks (PASS; r26 had 2,372).

``make scan-flush`` on the partition's routed netlist and r28's placed top:
70 chains, 2,829 shift cycles, no wrong bit (SCAN PASS).

``make -k flat-timing TOP_VARIANT=r28 TOP_ECO_VARIANT=r28``:

=========  ===================================  ==========================  ==================
Run        Setup WNS                            Hold WNS                    clk_core skew
=========  ===================================  ==========================  ==================
func, SS   clk_core -105.1 ps (TNS -19,664.9);  clk_core +13.5 ps, lclk     165.1 ps (FAIL)
           lclk0..3 +51.4, +63.3, +54.8,        +29.5 ps
           +33.6 ps
func, FF   clk_core +70.9 ps, lclk +331.3 ps    clk_core -1.3 ps (one       131.8 ps (FAIL)
                                                endpoint), lclk +8.6 ps
=========  ===================================  ==========================  ==================

The link inputs now meet lclk setup flat (r26: -75.0 to -53.7 ps), because
the tree and the global route repaired the top against the routed
partition's views. clk_core runs from 353.0 to 518.1 ps over both levels at
SS; the latest sinks are the read registers of ``u_ib_bank7``, in the SRAM
row, as the latest were on r26 (top-route-15). Their tree was not analysed
on r28.
In the shift mode at SS, flat timing finds ``rst_core_n`` 6.5 ps over its
940 ps maximum delay into the word flops of ``u_part0``'s inbound crossing
buffer (TNS -52.3 ps): with ``scan_mode`` at 1 the reset synchronizer passes
the port through, and the partition's hold level now takes ``core_reset``
without a flop (dfed89d), so the port reaches the buffer's write enable.
The partition's own sign-off and the top's, which times the partition by
its views, pass this path. The 16 flops of each partition on the regional
gates have no lclk arrival in the shift mode, as before (pending
``shift-lclk-arrival``).

Not run
-------

The ECO stage (``make top-eco``) was not run on r28, for lack of time: with
its full detailed route it takes about two hours more. The top's hand-off
views were not written, and ``make signoff`` was not run from a clean
checkout.
