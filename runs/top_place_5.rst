=================================================
top-place-5: the derived outline and a port strip
=================================================

``mce_top`` from the RTL of commit a1f29ee, with the routed partition's views
of part-route-2, on the outline derived from top-place-4's areas (440.64 x
220.32 um). The partitions stand 3.24 um below the north core edge, so that
eight rows above them hold the buffers of the link ports. The flow variant is
``r3``, on 8 threads.

Cause and fix
-------------

In top-route-1 the partitions were flush with the north core edge. The flow
buffers every port, and with no rows between a link pin on the die edge and
the partition pin below it, the 564 link buffers went to the columns at both
ends of the partition row. Every such net then ran along the north edge over
the partitions, where the partition's obstructions leave the top only M7.
Global routing reported overflow on gcells of zero capacity all over the
partitions (17,211 of the 20,000 entries in its report after 25 extra
iterations) and had not converged after 2.5 hours.

A first placement on this outline (variant ``r2``) stopped in detailed
placement: the blockages of the gaps between the partitions still reached the
core edge, so five tap cells of the new rows stood inside them. The
blockages now end at the partitions' top edge. In the placed ``r2`` database
every one of the 564 link buffers sits in the strip within 5 um of its die
pin.

The same RTL counts each bank's pending words of the unpacker's beat by half,
and the fetch arbiter compares bank pairs ahead of the late ready select.

Results
-------

From ``flow/scripts/report_placed.tcl`` and ``scripts/check_floorplan.tcl``
on ``3_place.odb``::

    size: 125773 cells, 19690 flops, 4.9% SLVT, 17441 um2 of standard cells
    setup SS clk_core           -108.6 ps  u_unpacker.write_pointer[24]$_SDFFE_PN0P_/QN -> u_unpacker.pending_low[4]$_SDFFE_PN0P_/D
    setup SS lclk0               351.2 ps  u_part0/link_tx_data[9] -> link0_tx_data[9]
    hold SS clk_core              -3.8 ps  scan_in[48] -> u_packer.u_beat.m_axis_tdata[2]$_SDFFCE_PP0P_/SI
    tns max -23445.88
    check: ok    utilization 50.8% against 52% +- 3
    check: ok    partition row checked along the north edge
    check: floorplan and scan pass

=============  ================  ================  =================
Unit           top-place-4 (ps)  top-place-5 (ps)  Failing endpoints
=============  ================  ================  =================
u_unpacker     -112.2            -108.6            859
u_packer       -17.3             -93.1             813
u_ib_fetch     -55.5             -63.0             544
u_ob_writer    above 0           -3.7              617
=============  ================  ================  =================

The link ports gained 259 ps, because their nets are now about 2 um long.
``clk_core`` did not improve. The unpacker's new bank counts are loaded from
the word bank of the head beat, and that adder already came late in the
cycle, so the worst path moved from the done flag into the load of the
counts. The packer lost 76 ps on the same RTL. Its worst path runs from the
head pointer through about twenty gates into the select of the output data
word, where an AND3x1 takes 97 ps to drive the select tree of 32 loads, so
the placement and the repair of this run, not the logic, made the difference.
The top is 62 ps short of the -47 ps target at placement.

Not run at this stage: clock tree, routing. The run continues as top-route-2.

.. image:: images/top_place_5.png
   :width: 500
