=======================================================
top-route-6: the top finished on its first routing pass
=======================================================

``mce_top`` of top-route-5 (RTL a1f29ee, variant ``r5d``), taken from its
global route through detailed routing, fill, extraction and GDS, and then
through the whole sign-off in both modes, however dirty. The partition is
part-route-3's routed and signed-off ``base``.

Detailed routing
----------------

Detailed routing was run twice from ``5_1_grt.odb`` on 13 threads. The
first try carried on from the first pass of top-route-5 (its
``5_2_route.odb``) and stopped with DRT-1231 (pins without an access point,
``u_ob_bank4.rd_data[47]``) on wires that the first pass had left on them.
The second started again from the global route. Its first pass ended with
the same 73,618 violations as top-route-5, and the kernel stopped it with an
out-of-memory kill at 40% of the first optimization iteration (58,972
violations at that point, 33.8 GB peak), while another job on the machine
took 16 GB. No time was left for another 110 minutes of routing, so the top
was finished on the first pass of top-route-5, and the flow now stops there
(``DETAILED_ROUTE_END_ITERATION = 0`` in ``flow/mce_top/config.mk``). Fill,
extraction (144,494 nets), the final report and the GDS merge with the
partition's layout took 18 minutes.

The flow's own IR analysis in the final report, fed over the whole top grid
at SS, read 3.48% on VDD and 3.37% on VSS at 315 mW.

Sign-off
--------

``signoff run signoff/mce_top.toml -D variant=r5d -j 10 --record``:

=============  =======  ==============================================================
Check          Result   Figure or cause
=============  =======  ==============================================================
lock, design   PASS
size           OPEN     111,040 cells of the top's own logic against at most 54,000
bench          PASS     20 of 20 items, on the RTL
gatesim        PASS     24 of 24 items, on the synthesized and the final netlist
coverage       PASS
mutants        PASS
equiv          PASS     final netlist equal to the synthesized one
placement      PASS
grid, macros   PASS
power          PASS     each partition counted at its own 24.25 mW
parasitics     PASS
corners        PASS
structure      FAIL     56 unread inputs had no ``[[allow]]`` entry (fixed, see below)
crossings      FAIL     the top's configuration listed no ``[[crossing]]`` (fixed)
electrical     FAIL     slew over 320 ps at 381 pins at SS, worst 571 ps
slack          OPEN     setup -106.9 ps at SS (``u_unpacker.write_pointer``), trace
                        outputs -93.1 ps, hold -6.5 ps at FF on 17 endpoints
lvs            FAIL     3,856 shorts, VDD to VSS among them: the first pass's shorts
ir             FAIL     7.91% on VDD, 7.69% on VSS at the bump points (limit 2.4%)
rtl            FAIL     24 ``m_axis_tkeep`` outputs and 4,610 registers not matched
=============  =======  ==============================================================

Three of the failures follow from the first-pass route: the shorts (lvs), the
slew misses on nets that the router left broken, and part of the setup miss.
The others stand on their own:

* ``rtl``: synthesis merged equal registers, such as the four keep bits of
  each ``m_axis`` unit and equal bits of the partitions' Gray credit counts,
  so 327 registers of the RTL have no partner in the netlist and the
  comparison over random cycles differs behind them. ``equiv`` and
  ``gatesim`` pass. The flow must keep such registers apart (or name them)
  before this check can pass.
* ``ir``: the drop reaches 50 to 55 mV across the whole SRAM row and 17 to
  20 mV even in the port strip along the north edge, although a bump stands
  every 43.2 um on each rail. Each bump is one source point on its M9 strap.
* ``structure`` and ``crossings``: configuration entries were missing. The
  unread inputs are ``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3:1]``,
  ``apb_pwdata[31:8]`` and all but the first ``s_axis_tkeep`` bit of each
  unit, which the specification does not read. The crossings are the
  configuration and status handshakes, the partitions' flush levels, the
  two reset synchronizers of each of ``rst_core_n`` and ``presetn``, and the
  raw resets into the partitions' pins. Both are now in
  ``signoff/mce_top.toml``, and ``signoff run signoff/mce_top.toml -D
  variant=r5d --only structure,crossings`` then passed them (7 of 7 and 6 of
  6 items).

The drc check ran the kit's deck on 207 of the die's 1,035 windows and
found the first pass's spacing and bend violations, mostly on M4 (M4.AUX.3
1,348, M4.S.1 1,090, M4.S.2 999), beside 132,940 markers of rules that stock
blocks break too. Sign-off took 128 minutes on 10 threads, the routing check
and the deck most of it. The verdict::

    SIGNOFF FAIL mce_top (not signed off): 18 passed; failed: rtl, structure, crossings, routing, ir, drc, lvs, clocks, electrical; open: size, slack

The clocks check also failed on the first pass: clock slew over 60 ps at TT
on 134 register clock pins, and the ``m_axis`` output registers' clocks up
to 65.5 ps from their mean at SS (limit 47.1 ps). The partition's own run
(part-route-3) stood as its ``levels`` entry, which passed.

Own checks
----------

``make physical-top TOP_VARIANT=r5d`` on the extracted ``6_final.odb``::

    check: ok    utilization 54.4% against 52% +- 3
    check: ok    SLVT 11287 of 143369 cells, 7.9% against at most 35% (6.3% of the area)
    check: FAIL  clock clk_core insertion delay 393.7 to 541.7 ps (latest at u_ob_bank4.u_macro/wclk), above 400
    check: FAIL  clock clk_core skew 148.1 ps (u_unpacker.beat_bank[12]$_DFFE_PP_/CLK to u_ob_bank4.u_macro/wclk), above 100
    check: ok    clock clk_core reaches u_part0/clk_core at 246.6 ps, at most 250
    check: FAIL  clock lclk0 reaches u_part0/lclk at 27.8 ps, above 20
    check: FAIL  clock pclk insertion delay 254.0 to 348.5 ps (latest at u_apb.penable_q$_DFF_P_/CLK), above 300
    check: FAIL  clock pclk skew 94.6 ps (u_cfg.u_status.dst_data[206]$_SDFFE_PN0P_/CLK to u_apb.penable_q$_DFF_P_/CLK), above 50

Flat timing (``make -k flat-timing TOP_VARIANT=r5d``, both levels' final
netlists and SPEF, one corner a session):

=========  ==========================  ==================  ======================
Run        Setup WNS                   Hold WNS            Clocks
=========  ==========================  ==================  ======================
func, SS   clk_core -106.9, lclk -37.2 clk_core +16.9      clk_core 373.8 to 541.7
                                                           ps, skew 168.0 (FAIL)
func, FF   clk_core +95.4              clk_core -6.5       skew 123.0 (FAIL)
shift, SS  met                         met                 16 lclk sinks of each
                                                           partition without an
                                                           arrival (FAIL)
shift, FF  met                         clk_core -6.5       as shift, SS
=========  ==========================  ==================  ======================

Every clk_core sink of both levels lies within the 595 ps insertion limit at
SS; the skew across both levels misses 100 ps, because the SRAM clock pins
come last (``u_ob_bank4.u_macro/wclk`` at 541.7 ps) and the partitions'
flops first (373.8 ps). Each partition's lclk skew is 37.3 ps at SS (limit
80). The link inputs miss setup by up to 37.2 ps from the die pin to the
partition's receive flops (``link1_rx_data[33]``), which neither level sees
alone. The 16 lclk sinks of each partition without an arrival in shift mode are
the flops on the regional gates' outputs (``reserve_toggle`` and
``read_pointer`` of each channel region, on ``channel_clock``). ``scan_en``
holds the gates' test enable at 1 there, and OpenSTA passes no rising edge
through the kit's ICG in that state, so the flat check cannot time them in
that mode; in the functional mode they have arrivals.

.. image:: images/top_route_6.png
   :width: 500
