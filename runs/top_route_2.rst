==================================================================
top-route-2: clock tree on the 2:1 outline, overflow over the SRAMs
==================================================================

``mce_top`` of top-place-5 (RTL a1f29ee, flow variant ``r3``), through the
clock tree and into global routing on 12 to 14 threads. Global routing was
stopped after 10 of its 30 extra iterations, because its overflow fell too
slowly to reach zero, and its cause called for a new outline.

Clock tree
----------

``clk_core`` has 19,244 register sinks and the four partition pins, in a tree
of eight levels of BUFx4 to BUFx12. Repair after the tree, with the
constraints read again on the built tree:

* Setup: 1,171 failing endpoints, worst -191.8 ps, brought to -94.9 ps in the
  200 iterations allowed. The worst endpoints are the unpacker's new bank
  counts (``pending_high``, ``pending_low``).
* Hold: 3,718 failing endpoints at 8 ps of margin, all repaired with 10,468
  buffers. The link inputs of the partitions needed about 80 ps each, because
  their nets are now about 2 um long and the partition's views ask for that
  hold time at the pin.

``scripts/check_physical.tcl`` on ``4_cts.odb``, with parasitics estimated
from the placement (no SPEF yet)::

    check: ok    utilization 54.1% against 52% +- 3
    check: ok    SLVT 8727 of 141578 cells, 6.2% against at most 35% (4.9% of the area)
    check: FAIL  clock clk_core insertion delay 466.8 to 646.3 ps (latest at u_ib_fetch.g_sender[3].u_sender.header_word[226]$_DFFE_PP_/CLK), above 400
    check: FAIL  clock clk_core skew 179.5 ps (u_ib_fetch.g_sender[2].u_sender.pick_last[1]$_SDFFE_PN1P_/CLK to u_ib_fetch.g_sender[3].u_sender.header_word[226]$_DFFE_PP_/CLK), above 100
    check: FAIL  clock clk_core reaches u_part2/clk_core at 300.0 ps, above 250
    check: FAIL  clock lclk0 reaches u_part0/lclk at 28.6 ps, above 20
    check: FAIL  clock pclk insertion delay 276.9 to 443.2 ps (latest at u_cfg.u_status.dst_data[213]$_SDFFE_PN0P_/CLK), above 300

The latest ``clk_core`` sinks would be 51 ps beyond the 595 ps limit. These
figures are estimates until the routed top is extracted, and high ones: the
check estimates clock wires with the platform's 51 ohm/um, about three times
the M5 figure by which the flow built and repaired the tree.

Global routing
--------------

With the link nets in the port strip, the overflow over the partitions is
gone (106 of 4,958 entries had no capacity, against 17,211 in top-route-1).
What remains is horizontal, in the east half of the SRAM row and in the band
above it:

==============================  ==================  ===================
Entries of congestion-5.rpt     Overflow (tracks)   Share
==============================  ==================  ===================
over the SRAMs (y below 35 um)  7,742               74%
route band                      2,751               26%
gaps of the SRAM row            19                  0%
==============================  ==================  ===================

Total overflow was 10,512 after 5 extra iterations and 9,620 after 10 (about
three minutes each). Over a macro the top has only M6 to run east to west,
seven tracks a gcell, and the nets in those gcells are mostly repair and hold
buffer nets of the inbound side, the inbound banks' read data
(``u_ib_bank*.macro_rdata``, 2,012 entries) and the trace bus
(``trace_out``, 475 entries), whose east pins stood along the SRAM row.

The fix goes into the next run: the core becomes as narrow as the partition
row allows (414.72 um, 1.8:1), which gives the band 60.4 um instead of 49.5
um at nearly the same area, the east and west pins move up to the band, and
the global router keeps 90% of M4 and M6 instead of 80%.

Not run: detailed routing, extraction, sign-off.

.. image:: images/top_route_2.png
   :width: 500
