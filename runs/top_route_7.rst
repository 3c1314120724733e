=====================================================
top-route-7: the top on the new grid and bump model
=====================================================

``mce_top`` rebuilt from the synthesized netlist of top-route-5 (RTL
a1f29ee, variant ``r8``) with the grid of top-ir-1 (a pair of M8 and M9
straps every 5.4 um), a hold margin of 12 ps and the rest of the flow as
in top-route-6, from the floorplan to GDS in one ``make finish`` on 11
threads (3 h 10 min). Detailed routing stops after its first pass, as
before. The partition is part-route-3's signed-off ``base``.

Flow
----

=============================  ====================  ====================
Stage                          top-route-5/6 (r5)    top-route-7 (r8)
=============================  ====================  ====================
Placed clk_core WNS, TNS       -88.3, -20,513 ps     -100.4, -27,617 ps
After the tree and its repair  -46.8 ps              -50.2 ps
Hold buffers after the tree    10,985 (8 ps)         13,615 (12 ps)
Global route overflow          0                     0
After global route repair      -62.0 ps              -82.9 ps, 1,322 more
                                                     hold buffers
First routing pass             73,618 violations     73,357 violations
                                                     (43.5 min, 33.2 GB)
=============================  ====================  ====================

The same netlist placed 12 ps worse than top-place-7 on another thread
count. The router's first pass left as many violations as before, two
thirds of them on M2 (eolKeepOut 19,626, Short 8,651, Recheck 8,834).

Sign-off
--------

``signoff run signoff/mce_top.toml -D variant=r8 --only
power,ir,grid,macros,placement,parasitics,corners,slack,clocks,electrical
-j 8`` and ``--only drc -j 6``, each into a folder of its own:

=============  =======  ===========================================================
Check          Result   Figure or cause
=============  =======  ===========================================================
placement,     PASS
grid, macros,
power,
parasitics,
corners
ir             PASS     1.45% VDD, 1.68% VSS at 325 mW (limit 2.4%); the run printed
                        FAIL only for the stale pending row
slack          OPEN     setup -192.9 ps at SS (1,557 endpoints), trace outputs -57.1
                        ps, hold -0.09 ps at FF on 1 endpoint
clocks         OPEN     clock slew over 60 ps at TT on 145 pins (worst 86.0 ps); the
                        ``m_axis`` port registers' skew passes
electrical     OPEN     441 pins over the 320 ps slew limit at SS, and ``scan_in[54]``
                        meets logic without a port buffer
drc            OPEN     the first pass's spacing and bend violations on M2 to M7
                        (M4.AUX.3 1,246, M4.S.1 1,124, M4.S.2 989) in 207 of 1,035
                        windows; no rule on M7 to M9 vias or on M8 and M9 fails
=============  =======  ===========================================================

The other checks were not run on this variant: routing and lvs would fail on
the first pass's violations as in top-route-6, and the function, logic and
project checks are those of the unchanged netlist. The whole run took 61
minutes for the first group and 65 for the deck, side by side on 14 threads.

The static drop at the bumps, now fed at the M9 straps under each 16 um pad
(``signoff/mce_top.bumps.toml``), is 1.45% on VDD and 1.68% on VSS at
325 mW, against 7.91% and 7.69% in top-route-6 and the top's 2.4% share.
The check failed only because the pending list still held its row, which
is now removed. The flow's own final report, fed over the whole M9 grid at
SS, read 2.67% and 2.49% (3.48% and 3.37% before).

Setup at SS is 86 ps worse than in top-route-6 on a route with as many
violations: the worst path runs in the inbound fetch's sender, from its
read bank register into its data register, and 1,557 endpoints miss. Hold
at FF misses on one endpoint by 0.09 ps, against 17 by up to 6.5 ps.

Own checks
----------

``make physical-top TOP_VARIANT=r8``::

    check: ok    utilization 54.8% against 52% +- 3
    check: ok    SLVT 11299 of 145591 cells, 7.8% against at most 35% (6.2% of the area)
    check: FAIL  clock clk_core insertion delay 408.5 to 530.0 ps (latest at u_ib_bank2.u_macro/rclk), above 400
    check: FAIL  clock clk_core skew 121.5 ps (u_packer.freed_count[94]$_SDFFE_PP0P_/CLK to u_ib_bank2.u_macro/rclk), above 100
    check: FAIL  clock clk_core reaches u_part0/clk_core at 272.5 ps, above 250
    check: FAIL  clock lclk0 reaches u_part0/lclk at 27.4 ps, above 20
    check: FAIL  clock pclk skew 100.8 ps (u_cfg.u_status.dst_data[254]$_SDFFE_PN0P_/CLK to u_apb.prdata[20]$_SDFF_PN0_/CLK), above 50

``make -k flat-timing TOP_VARIANT=r8``:

==========  ==============================  ================  ==========================================================
Run         Setup WNS                       Hold WNS          Clocks
==========  ==============================  ================  ==========================================================
func, SS    clk_core -192.9, lclk3 +47.5    clk_core +29.2    clk_core 399.3 to 530.0 ps, skew 130.6 (FAIL)
func, FF    clk_core +86.3                  clk_core -0.1     skew 95.4
shift, SS   met                             met               16 lclk sinks of each partition without an arrival (FAIL)
shift, FF   met                             clk_core -0.1     as shift, SS
==========  ==============================  ================  ==========================================================

The later partition pins (252.5 to 275.7 ps, against 226.8 to 246.6) bring
the partitions' flops closer to the top's, so the skew over both levels
fell from 168.0 to 130.6 ps, and the link inputs, which missed by 37.2 ps
from the die pin to the partitions' receive flops, now meet: the worst
lclk path has +47.5 ps.

.. image:: images/top_route_7.png
   :width: 500
