===================================
top-place-0: first placed top level
===================================

``mce_top`` from the RTL of commit c37dfdb, with the partition's abstract
and Liberty from part-place-1, synthesized and placed on a die of
455.76 x 228.96 um. The die was sized from this synthesis, which counted
156,084 cells of the top's own logic (14,713 of them ABC buffers) and 24,748
flops, against 18,000 planned and the locked 36,000 (54,000 at the size
check). The four partitions stand in a row along the north edge with 3 um
gaps, and the 16 SRAMs along the south edge.

Results from ``flow/scripts/report_placed.tcl`` and
``scripts/check_floorplan.tcl`` on ``3_place.odb``::

    size: 164398 cells, 24748 flops, 3.8% SLVT, 22526 um2 of standard cells
    setup SS clk_core          -1005.6 ps  u_unpacker.alloc_beat[224]$_DFFE_PP_/QN -> u_unpacker.host_overruns[3]$_SDFFE_PN0P_/D
    setup SS lclk0                38.8 ps  u_part0/scan_out[10] -> scan_out[10]
    setup SS pclk               4653.2 ps  u_cfg.u_status.dst_data[61]$_SDFFE_PN0P_/QN -> scan_out[51]
    hold FF clk_core            -14.4 ps  u_unpacker.g_queue[7].u_queue.wr_data[16]$_DFF_P_/QN -> u_ib_bank7.u_macro/wdata_in[16]
    check: ok    utilization 53.6% against 52% +- 3
    check: ok    every SRAM rail has at least 20 via stacks to its M5 straps
    check: ok    clk_core trunk tracks reserved on M6 and M7
    check: FAIL  chain 48 holds 8099 flops, above 1000

The worst path of each unit, read from the same database: the inbound fetch
at -694.2 ps (``g_sender[1].out_channel[1]`` to ``g_sender[3].read_ptr[34]``),
the packer at -653.3 ps (``current_channel[0]`` to ``next_valid``) and the
outbound writer at -168.3 ps (``u_status.part_flush[3]`` to an input queue
pointer). The total negative slack on clk_core is -2,087 ns.

The floorplan holds: every SRAM rail has 20 or more via stacks, the trunk
tracks are reserved, the partition pins line up with the route band, and
placement stays out of the gaps. Timing does not: the unpacker's beat parse
and allocation took 45 logic levels in one cycle, and the fetch and packer
select among 32 channels' pointers in one cycle. These need pipelining in the
RTL. The top's own scan chains must also grow from four to the twenty ports
that the package now provides.

The unpacker was rebuilt after this run (commit 9586dc9), which brought the
top's synthesis down to 120,891 cells and its worst synthesized path to
about -430 ps. It has not been placed yet.

.. image:: images/top_place_0.png
   :width: 500
