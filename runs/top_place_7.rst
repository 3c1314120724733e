=====================================================
top-place-7: the top placed while the partition routes
=====================================================

``mce_top`` from the RTL of commit a1f29ee (frozen), on the 2:1 outline and
port strip of top-place-5, with the flow of commit 7cd28bc. The flow variant
is ``r5``, on 8 threads for floorplan and placement. It was built on a new
machine from committed files alone, with ``flow/top_overlapped.sh``: the
partition (``base``) ran to GDS on 7 threads beside it, and the top read the
partition's views in the stages that the script lists. Synthesis read the
partition's floorplan view for its ports; floorplan and placement read the
placed partition's abstract, whose ``OBS`` section already blocked M1 to M6
over the whole outline, and its Liberty, which has no internal clock latency
yet.

Results
-------

From ``flow/scripts/report_placed.tcl`` and ``scripts/check_floorplan.tcl``
on ``3_place.odb``::

    size: 125293 cells, 19690 flops, 4.9% SLVT, 17392 um2 of standard cells
    setup SS clk_core            -88.3 ps  u_unpacker.head_channel_hot[93]$_DFFE_PP_/QN -> u_unpacker.pending_low[4]$_SDFFE_PN0P_/D
    setup SS lclk0               404.1 ps  u_part0/link_tx_valid -> link0_tx_valid
    setup SS pclk               4659.0 ps  u_cfg.u_status.dst_data[42]$_SDFFE_PN0P_/QN -> scan_out[69]
    tns max -20512.61
    hold SS clk_core             -2.4 ps  scan_in[48] -> u_packer.u_beat.m_axis_tdata[2]$_SDFFCE_PP0P_/SI
    hold FF clk_core            -14.4 ps  u_unpacker.g_queue[6].u_queue.wr_data[20]$_DFF_P_/QN -> u_ib_bank6.u_macro/wdata_in[20]
    check: ok    utilization 50.7% against 52% +- 3
    check: ok    partition row checked along the north edge
    check: ok    all 19682 scan flops are on a chain
    check: floorplan and scan pass

The worst path is the same logic as in top-place-5: from the unpacker's
one-hot head channel through 24 gates into its low pending-word count. The
placement and repair of this run left it at -88.3 ps, 20 ps better than
top-place-5 on the same RTL, and 41 ps short of the -47 ps target. The link
outputs gained 53 ps, because the placed partition's view has no clock tree
inside yet; the routed views come in from the clock tree on.

``make scan-flush`` on this placement and the placed partition shifted every
one of the 70 chains (22 of the top, 48 of the four partitions) with no wrong
bit (``SCAN PASS``).

Not run at this stage: clock tree and routing, which continue as
top-route-5.

.. image:: images/top_place_7.png
   :width: 500
