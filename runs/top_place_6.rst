===============================================
top-place-6: the narrow outline and a taller band
===============================================

``mce_top`` from the RTL of commit a1f29ee, with the routed partition's views
of part-route-2, on the outline that top-route-2 called for: a core of 414.72
x 229.04 um (die 416.88 x 231.12 um, 1.80:1), as narrow as the partition row
allows, so that the route band is 60.3 um high instead of 49.5 um. The east
and west pins stand only along the band, and the port strip above the
partitions is kept. Flow variant ``r4``, synthesis taken over from ``r3``,
placement on 6 and then 12 threads.

The first attempt stopped in detailed placement, because the end columns of
the partition row were still blocked while their rows of about 2 um held
tap and end cells. Only the gaps between the partitions are blocked now.

From ``flow/scripts/report_placed.tcl`` and ``scripts/check_floorplan.tcl``
on ``3_place.odb``::

    size: 125375 cells, 19690 flops, 4.9% SLVT, 17357 um2 of standard cells
    setup SS clk_core            -93.2 ps  u_ib_fetch.g_sender[3].u_sender.ready_q$_DFF_P_/QN -> u_ib_fetch.g_sender[3].u_sender.read_ptr[33]$_SDFFE_PN0P_/D
    setup SS lclk0               351.1 ps  u_part0/link_tx_data[9] -> link0_tx_data[9]
    hold SS clk_core               8.4 ps  s_axis_tdata[123] -> u_unpacker.input_data[123]$_DFF_P_/D
    tns max -18804.08
    check: ok    utilization 51.4% against 52% +- 3
    check: ok    die aspect 1.80
    check: floorplan and scan pass

=============  ================  ================  =================
Unit           top-place-5 (ps)  top-place-6 (ps)  Failing endpoints
=============  ================  ================  =================
u_ib_fetch     -63.0             -93.2             596
u_packer       -93.1             -77.6             914
u_unpacker     -108.6            -67.1             838
=============  ================  ================  =================

The same RTL moved by 30 to 40 ps per unit between the two outlines, so the
placed slack of these units is decided as much by where their cells land as
by their logic depth. The top is 46 ps short of the -47 ps target.

.. image:: images/top_place_6.png
   :width: 500
