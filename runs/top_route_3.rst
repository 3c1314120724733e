==================================================================
top-route-3: clock tree on the narrow outline, overflow in the east
==================================================================

``mce_top`` of top-place-6 (RTL a1f29ee, flow variant ``r4``), through the
clock tree on 12 threads and into global routing on 14, with the global
router keeping 95% of M4 and M6 and 80% of M5 and M7 (M2 55%, M3 65%).
Global routing was stopped after 10 of its 30 extra iterations.

Clock tree
----------

The tree came out shorter and tighter than on the 2:1 outline. Repair after
the tree:

* Setup: 1,052 failing endpoints, brought to -54.0 ps in 200 iterations
  (endpoint TNS -8,257 ps). The worst endpoint is the packer's credit
  counter (``u_credit.pending``).
* Hold: 3,514 endpoints at 8 ps of margin, all repaired with 9,910 buffers.

``scripts/check_physical.tcl`` on ``4_cts.odb``, with parasitics estimated
from the placement and the platform's clock wire figure::

    check: ok    utilization 54.5% against 52% +- 3
    check: ok    SLVT 9054 of 140084 cells, 6.5% against at most 35% (5.2% of the area)
    check: FAIL  clock clk_core insertion delay 392.3 to 480.5 ps (latest at u_ob_bank0.u_macro/wclk), above 400
    check: ok    clock clk_core skew 88.2 ps (u_unpacker.g_queue[2].u_queue.hold_data[26]$_DFF_P_/CLK to u_ob_bank0.u_macro/wclk), at most 100
    check: ok    clock clk_core reaches u_part2/clk_core at 243.3 ps, at most 250
    check: FAIL  clock clk_core reaches u_part0/clk_core at 260.4 ps, above 250
    check: FAIL  clock lclk0 reaches u_part0/lclk at 28.6 ps, above 20
    check: FAIL  clock pclk insertion delay 281.4 to 380.0 ps (latest at u_cfg.u_status.dst_data[284]$_SDFFE_PN0P_/CLK), above 300
    check: FAIL  clock pclk skew 98.5 ps (u_cfg.apb_link_flush[2]$_DFF_P_/CLK to u_cfg.u_status.dst_data[284]$_SDFFE_PN0P_/CLK), above 50

With the partition's 174 ps inside, the latest ``clk_core`` flop of a
partition would be at about 434 ps, and every sink would be inside the 595 ps
limit.

Global routing
--------------

=================  ====================  ====================
Extra iteration    Overflow (tracks)     Entries in report
=================  ====================  ====================
5                  20,987                7,423
10                 19,313                5,775
=================  ====================  ====================

The overflow doubled against the 2:1 outline, and it sits in the east
quarter (x above 300 um): 9,868 tracks over the inbound SRAMs and 6,205 in
the band above them after 5 iterations. The narrow core took the end
columns that held logic on the 2:1 outline and shortened each half of the
SRAM row from 219 to 207 um, while the inbound side keeps the same cells
and wires. The nets in the east gcells are mostly buffer nets and the
unpacker's and fetch's own nets, the inbound banks' read data (3,616
entries), the trace bus on its way to the east edge (2,420) and the
outbound writer's inputs from the eastern partitions on their way to the
western banks (1,564).

So a taller band alone does not relieve the top. The traffic that crosses
the die (every partition's outbound words to the west half, the inbound
words to the east half, and the trace bus from the west edge to the east)
and the crossbars of the inbound side need a different arrangement, which
the specification lists as an open point.

Not run: detailed routing, extraction, sign-off.
