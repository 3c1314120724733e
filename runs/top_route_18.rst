=====================================================================
top-route-18: r29 routed in detail; the ECO moves clock taps and buffers
=====================================================================

RTL dcf5655 (partition 41dc7b2, routed and signed off in top-route-17). The
top r29 of top-route-17 was routed in detail again from its global route,
with the flow of commit d1db3e4, whose last stage (``make top-eco-swap``)
now also changes wires where a threshold voltage cannot help.

Flow changes
------------

*pclk retap* (``clock_retap.tcl``, ``MCE_ECO_CLOCK_RETAP = pclk 15``). The
tree builder reaches the 37 APB flops beside the west port through pclk's
root at the channel's centre and back: on r29's global route (placement
estimates, clock wires on M5) they arrived at 314.8 to 323.3 ps, the clock's
sinks at 251.4 to 330.2 ps with a median of 271.1 ps. Their two subtrees
are SLVT already. Moved by hand onto the nets of pclk's first level of
buffers, one each, the sinks spread over 260.8 to 294.5 ps, with every pclk
hold path 35 ps or more above its limit; onto the root buffer's net, 225.5
to 297.2 ps; both onto one first-level net, 247.0 to 307.2 ps, since that
buffer then drives both long wires. The script moves every late subtree the
same number of levels up and keeps the count with the smallest spread.

*Capacitance buffers* (``cap_buffer.tcl``, ``MCE_ECO_CAP_BUFFER``). Each
output pin over its capacitance limit on the routed parasitics drives its
loads through a new buffer halfway to them, legalized alone; its nets and
those of its neighbours within 1 um are routed again.

*Violation nets* (``drc_nets.tcl``). The nets that the source's router
report names lose their wires too.

The ECO's changes of wires are routed by ``detailed_route`` on the routed
database, extracted, and the clock balance and SLVT swaps then run on the
new parasitics. On r28's routed top, up to the router (``detailed_route``
replaced by a stop): the two pins over the limit got a BUFx4 each, moved
0.6 um by legalization; pclk's five late subtrees went two levels up, from
131.0 to 89.7 ps of spread at placement estimates; 29 nets lost their
wires, and the incremental global route ended. insert_buffer stopped with
EST-0104 when it ran after the retap's placement estimates, so the buffers
come first.

Detailed route of r29
---------------------

Restarted from ``5_1_grt.odb`` at 14 threads, as in top-route-17, it gave
the same violation counts iteration by iteration up to the fifteenth
(106), so the router repeats at a fixed thread count. Then 100, 100, 63,
59, 44, 38, 37, 36 four times, 11, 11, 9 and 9 after the thirtieth, the
flow's last (``DETAILED_ROUTE_END_ITERATION``): 5 shorts and 4 metal
spacing violations on M2 to M4, at x 293 to 315 um and y 40 to 78 um, and
one at x 358 um, y 41 um. The route took 4 h 20 min, from 08:22 to 12:42.

The last iterations ran at about 1.2 cores of 14: one worker a batch
holds the violations. They lie in three windows on
M2 above the inbound SRAM row: x 300 to 310 um and y 40 to 50 um, x 300 to
320 and y 70 to 80, and x 360 to 370 and y 40 to 50. Counted on the global
route's placement in 5 um bins, the first holds 66 to 72% cell area against
50 to 60% around it, beside the west edge of the placement relief at x 305
to 316; the third has the area's highest pin density, 20.6 signal pins a
square micron, beside the east edge of the relief at x 344 to 356. The
relief keeps its own rows at 60% and pushes cells against its edges.

The ECO with changes of wires on r29
------------------------------------

``make -f flow/flow.mk top-eco-swap TOP_VARIANT=r29 TOP_ECO_VARIANT=r29s
NUM_CORES=14`` (flow d1db3e4) found no output pin over its capacitance
limit on r29's extracted wires. The retap found pclk's late subtrees below
``wire36722`` and ``wire36721`` and tried them one, two and three levels
higher (placement estimates): 260.4 to 294.1 ps (spread 33.8 ps, from
78.8), 225.5 to 297.2 ps and 163.5 to 287.7 ps, and kept one level. With
the 11 nets of the route's 9 violations, 15 nets lost their wires. The
router's first pass on the routed database then went over the whole die:
13 minutes at 14 threads (2 h 39 min of CPU, 39.8 GB at its peak) and 493
violations. With the rest of the iterations likely to take as long as the
route's own, it was stopped at the start of its first iteration, and r29s
was made by the threshold voltage steps alone (``MCE_ECO_CLOCK_RETAP=``
and ``MCE_ECO_CAP_BUFFER=`` on the make line), which leave r29's 9 routing
violations in place.

The threshold voltage ECO on r29 (r29s)
---------------------------------------

``make -f flow/flow.mk top-eco-swap TOP_VARIANT=r29 TOP_ECO_VARIANT=r29s
NUM_CORES=14 MCE_ECO_CLOCK_RETAP= MCE_ECO_CAP_BUFFER=``, 21 minutes with
its finish. Before it, on r29's extracted wires: setup -158.7 ps, hold -11.3
ps on 910 endpoints at FF. The balance swapped 158 clk_core buffers (sinks
342.0 to 519.1 ps, latest after it 477.8 ps) and 2 pclk buffers (228.8 to
330.6 ps, latest after it 323.8 ps); the setup rounds swapped 5,161 cells to
SLVT. A new session on the result (extracted parasitics, sign-off SDC)::

    worst slack max -14.1 ps    (7 endpoints)
    worst slack min -9.4 ps     (FF)

The hold miss is one scan link,
``u_unpacker.g_queue[0].u_queue.hold_data[17]/QN`` into
``u_unpacker.g_queue[3].u_queue.hold_data[21]/SI``, launched at 257.4 ps and
captured at 310.7 ps: it needs a delay cell, which a threshold swap cannot
give.

``make physical-top TOP_VARIANT=r29 TOP_ECO_VARIANT=r29s``:

=============================  ==========  ===============  ===============
Figure                         Limit       r29s             r26 (top-route-15)
=============================  ==========  ===============  ===============
clk_core, the top's own sinks  400, 100    373.3 to 477.8,  up to 496.5,
                                           skew 104.5       skew 118.3
pclk                           300, 50     228.9 to 323.8,  329.7, 103.4
                                           skew 94.9
Partition clk_core pins        \-          213.8 to 233.7   \-
lclk at the partition pins     20          29.1 to 29.8     \-
Utilization                    52% +- 3    47.0%            45.5%
SLVT share                     35%         11.7%            \-
=============================  ==========  ===============  ===============

(The check failed on 9 items: the limits above that are not met.)

``make flat-timing TOP_VARIANT=r29 TOP_ECO_VARIANT=r29s``, flat over both
levels: in the functional mode at SS, clk_core setup -20.1 ps (TNS -74.2
ps) at ``u_part0``'s ``ib_data_q[57]`` into the output ``scan_out[1]``,
hold +12.7 ps; lclk setup +43.6 ps or more; clk_core skew 113.7 ps at SS
and 112.6 ps at FF (r26: 164.3 and 128.3). At FF, clk_core hold -9.4 ps at
the scan link above. In the shift mode at SS, the bound on ``rst_core_n``
is met by 117.5 ps. The shift mode at FF was not read.

Not run
-------

The whole sign-off of r29s (``signoff run signoff/mce_top.toml -D
variant=r29s``) was started and had not ended when the machine that held
the build was replaced; its result, the hand-off views of r29s and every
database of r29 went with it, so the port register spread and the
capacitance pins of r29s were not read by sign-off. The next layout (r30)
widens the placement relief at the three windows above.

Picture
-------

``images/top_route_18.png``: r29s after its finish, clock nets drawn.

.. image:: images/top_route_18.png
