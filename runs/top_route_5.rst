==============================================================
top-route-5: the top's tree and global route on the routed views
==============================================================

``mce_top`` of top-place-7 (RTL a1f29ee, flow of commit 7cd28bc, variant
``r5``), carried on by ``flow/top_overlapped.sh``: the clock tree on 8
threads with the views of the partition after its own tree (``4_cts``), and
global routing with its repair on 8 threads with the routed partition's views
of part-route-3. The database keeps the abstract that its floorplan read,
which is the routed partition's abstract byte for byte (part-route-3).

Clock tree
----------

Repair after the tree, with the constraints read again on the built tree:

* Setup: 1,590 failing endpoints before it, -46.8 ps after its 200
  iterations (the ``pending_high`` counts of the unpacker).
* Hold: 3,544 failing endpoints at 8 ps of margin, all repaired with 10,985
  buffers.

The tree step took 24 minutes.

Global routing
--------------

Pin access took 19 minutes and global routing 15. The overflow was gone after
12 extra iterations, with the layer shares of top-route-4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1146945        505431           44.07%             0 /  0 /  0
    M3             1379119        544626           39.49%             0 /  0 /  0
    M4             1312771        492712           37.53%             0 /  0 /  0
    M5             1182644        224856           19.01%             0 /  0 /  0
    M6             1065305        447851           42.04%             0 /  0 /  0
    M7              829405         27101            3.27%             0 /  0 /  0
    Total          6916189       2242577           32.43%             0 /  0 /  0

On the global route's parasitics and the routed partition's views, setup
read -135.4 ps (``u_packer.u_beat.m_axis_tdata[231]``) before repair. The
capped repair in ``flow/scripts/post_grt.tcl`` brought it to -58.1 ps in 200
iterations (16 minutes), and after the incremental route the worst slacks
were::

    worst slack max -61.99
    worst slack min 6.40

Hold repair found 1,120 failing endpoints, most of them from the partitions'
outputs into the top's registers: the routed partition launches earlier than
the views of its tree had said, so its pins stand about 40 ps early at FF
(``u_part2/ib_slot_gray[15]`` into ``u_ib_fetch.g_sender[2].u_sender.slot_gray_q[15]``,
-42.2 ps on the tree's placement). It repaired all of them with 1,724
buffers, but it took 25 minutes: its total slack stayed near -575 ps for
about 500 of its 1,400 iterations before the last endpoints gave way.

``make physical-top`` on ``5_1_grt.odb``, with parasitics estimated from the
placement (the platform's 51 ohm/um for clock wires, no SPEF yet)::

    check: ok    utilization 54.4% against 52% +- 3
    check: ok    SLVT 11287 of 143369 cells, 7.9% against at most 35% (6.3% of the area)
    check: FAIL  clock clk_core insertion delay 440.2 to 567.6 ps (latest at u_ib_fetch.g_sender[3].u_sender.header_word[173]$_DFFE_PP_/CLK), above 400
    check: FAIL  clock clk_core skew 127.4 ps (u_unpacker.beat_bank[12]$_DFFE_PP_/CLK to u_ib_fetch.g_sender[3].u_sender.header_word[173]$_DFFE_PP_/CLK), above 100
    check: FAIL  clock clk_core reaches u_part0/clk_core at 274.7 ps, above 250
    check: FAIL  clock lclk0 reaches u_part0/lclk at 28.7 ps, above 20
    check: FAIL  clock pclk insertion delay 289.1 to 418.7 ps (latest at u_cfg.u_status.dst_data[223]$_SDFFE_PN0P_/CLK), above 300

The latest ``clk_core`` sink, estimated, is now 27 ps inside the 595 ps
limit (top-route-2's tree reached 646.3 ps). These clock figures stay
estimates until the routed top is extracted.

``make cut-count`` on ``5_1_grt.odb``: 1,841 nets (51 of them clock nets)
cross the line at the east edge of ``u_part0``, against 1,750 usable tracks
(FAIL, as in top-place-3 with 1,866), while global routing left no overflow.

Detailed routing
----------------

Detailed routing started from this database on 13 threads (peak 33 GB) and
was stopped after its first optimization iteration, because at that rate it
could not end within the session. Its violations, from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    first pass, 73,618 in 54 minutes
    EOL                  0   4162      0   1051      0    753      0     73      0     29      0      2
    Metal Spacing      124   1935      0   3113      0   1525      0     99      0     99      0      2
    Recheck             36   8892      0   5705      0   1397      0    331      0    117      0      5
    Short                0   8665    344   1791     61   2188     62    334     50    907      6      9
    eolKeepOut           0  19986      0   3622      0   3834      0    455      0    211      0      9
    after the first optimization iteration, 24,169 in 54 minutes
    EOL                  0   1316      0    537      0    581      0     81      0     40      0      3
    Metal Spacing       96    600      0   1763      0    747      0     71      0     45      0      3
    Short                0   2230    113    928     18   1433     28    159     11    153      3      3
    eolKeepOut           0   5400      0   1789      0   3099      0    489      0    212      0      9

The partition went from 17,699 to 1,888 in the same two steps (part-route-3);
the top kept a third of its violations. Most of them are on M2 (end-of-line
keep-outs, shorts and spacing), next M4 and M3. M2 is where global routing
was given 85% of the tracks, against the partition's 55%, to clear the
overflow over the SRAM row (top-route-4), so the router has little M2 left
beside the cell pins. The first pass wired 1,315,252 um, with 1,702,865 vias.

Where the violations sit
------------------------

A second run of the first pass alone, on 14 threads, wrote the router's DRC
report (``DETAILED_ROUTE_ARGS = -droute_end_iter 0 -drc_report_iter_step
1``). It again counted 73,618 violations, and its report holds 45,124
markers. Binned by their centres (die 440.64 x 220.32 um; the partitions
stand from y = 84.24 to 216.0 um):

========================================  =======  =========================
Region                                    Markers  Largest layers
========================================  =======  =========================
route band, y = 35 to 84 um               35,358   M2 19,838, M3 7,504, M4 4,916
SRAM row, y below 35 um                   8,348    M2 4,912, M3 2,011
partition row (gaps and end columns)      1,113    M2 745
port strip above the partitions           305
========================================  =======  =========================

In tiles of 44 x 22 um, the band holds 700 to 2,200 markers a tile all along
the die, and one tile stands out: x = 264 to 308 um, y = 44 to 66 um, with
5,327. Its cells fill 516 of its 968 um2 (53%), and most of its named cells
belong to the unpacker (184 of them, with 11 of the fetch and 20 hold
buffers). The band carries the top's logic at about the top's utilization,
so the violations are not a single crowded spot: M2 and M3 are short
wherever the top's cells stand, and the unpacker's corner is the worst of it.

The next try follows from this: give M2 back to the detailed router outside
the SRAM row, where top-route-4 needed it, and spread the unpacker's cells,
then judge the change by the first pass's count and this binning.

A first global routing try in that direction (``flow/scripts/grt_region_try.tcl``
on ``5_1_grt.odb``, 14 threads, without pin access or repair) set M2 back to
55% for signals and kept 85% over the SRAM row by a region adjustment. Its
overflow, from the congestion reports, did not converge, and the try was
stopped after 20 extra iterations:

=================  ========  =========  ==========
Extra iteration    Overflow  SRAM row   Route band
=================  ========  =========  ==========
5                  1,020     786        234
10                 571       437        134
15                 405       291        114
20                 490       283        207
=================  ========  =========  ==========

Nearly all of it is horizontal. The SRAM row still overflows although its M2
share is unchanged, so the row's horizontal demand leans on the band's M2
as well: less M2 in the band alone does not serve. Spreading the cells in
the band (lower density or padding) and taking wires off the SRAM row are
the choices left to judge at the first pass.

Not run: the rest of detailed routing, fill, extraction, GDS, the whole
sign-off of the top, flat timing and the top's IR at the bump points.
