===================================================
top-place-8: registered word banks in the unpacker
===================================================

The worst clk_core path of top-place-7 (-88.3 ps) ran from the unpacker's
one-hot head channel through the write pointer select, the start and word
index adds and the bank add into the pending-word counts. This run placed
the top with a change of the unpacker (``runs/patches/top_place_8_unpacker.patch``)
that forms each head message's start pointer and bank, each word's base bank
and place and the write flags when the beat is loaded, for a take, a load
without one and a held beat, so that the take only selects between them. The
ports behave as before cycle for cycle: the testbench passes with 197.3 Gb/s
each way, coverage is 99.8% of lines and 98.6% of branches, and the mutant
check catches 28 of 30 and 19 of 20 (one survivor in the new logic). In a
Yosys synthesis of the unpacker alone the logic into the low counts went from
22 to 14 levels and into the high counts from 25 to 17.

The run is variant ``r6``: synthesis, floorplan and placement on 5 threads
with the flow of commit 15849c6 and the routed partition's views of
part-route-3, on the floorplan of top-place-7.

Results
-------

From ``flow/scripts/report_placed.tcl`` on ``3_place.odb``, and the worst
slack into each unit's registers on the same placements:

=============  ====================  ====================
                top-place-7 (r5)      top-place-8 (r6)
=============  ====================  ====================
Cells          125,293               129,033
Cell area      17,392 um2            17,832 um2
clk_core WNS   -88.3 ps              -117.1 ps
clk_core TNS   -20,513 ps            -28,297 ps
unpacker       -88.3 ps              -85.3 ps
packer         -76.6 ps              -117.1 ps
inbound fetch  -54.0 ps              -82.9 ps
outbound       -22.1 ps              +14.7 ps
writer
=============  ====================  ====================

::

    setup SS clk_core           -117.1 ps  u_packer.u_beat.head[0]$_SDFFE_PN0P_/QN -> u_packer.u_beat.m_axis_tdata[4]$_SDFFCE_PP0P_/D

The pending-word counts are no longer the unpacker's worst path, but the next
one, into the registered free words (``head_free_words``), is nearly as long
(-85.3 ps), as the logic depth of the new flops had suggested. The 3,740
more cells moved the placement, and the packer's beat and the fetch lost 30
to 40 ps. The change gains 3 ps where it was aimed and loses 29 ps overall,
so it was not taken into the RTL, which stays at a1f29ee. The testbench's
part of the work (host gaps inside bursts, every link reset in turn in
``credit_restart``) was kept, since it passes on the frozen RTL as well.

Not run: the clock tree and routing of this variant, and the floorplan check.
