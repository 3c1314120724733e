=====================================================
top-place-4: head beat store and registered selects
=====================================================

``mce_top`` from the RTL of commit b9e73fd (merged into main as b7ac24d), on
the floorplan of top-place-3. The unpacker keeps beat data in a four-beat
store and the free words of the head beat's channels in four registers
formed a cycle ahead, the packer's aligner takes its fold and length selects
from the tag one stage early, and each inbound bank picks its row from
one-hot requests. This top was synthesized and placed against the routed
partition's views of part-route-1, where top-place-3 had those of
part-place-1, so the ``lclk`` port figures of the two runs differ for that
reason alone.

Results from ``flow/scripts/report_placed.tcl`` and
``scripts/check_floorplan.tcl`` on ``3_place.odb``::

    size: 122977 cells, 19650 flops, 5.7% SLVT, 17172 um2 of standard cells
    setup SS clk_core           -112.2 ps  u_unpacker.beat_bank[6]$_DFFE_PP_/QN -> u_unpacker.beat_addr[40]$_DFFE_PP_/D
    setup SS lclk1                92.4 ps  u_part1/link_tx_step[5] -> link1_tx_step[5]
    check: FAIL  utilization 55.5% against 52% +- 3
    check: ok    chain 48: 914 flops on clk_core

=============  ================  ================  =================
Unit           top-place-3 (ps)  top-place-4 (ps)  Failing endpoints
=============  ================  ================  =================
u_unpacker     -131.4            -112.2            1,157
u_ib_fetch     -52.2             -55.5             570
u_packer       -60.2             -17.3             740
=============  ================  ================  =================

The packer is within the -47 ps target. The unpacker now misses from a beat's
bank into the word address of its write queues, and the fetch from one
sender's registered partition ready into another sender's read pointer
through the shared arbiter. The top is 65 ps from the target.

Not run: clock tree and routing. The routed top of top-route-1 is from the
RTL of top-place-3.

.. image:: images/top_place_4.png
   :width: 500
