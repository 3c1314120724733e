===========================================
part-route-1: partition to GDS, first pass
===========================================

``mce_part`` from the RTL of commit c37dfdb (unchanged since part-place-1),
taken from the part-place-1 placement through the clock tree, routing and
finishing with the flow of commit 1e9ef7b, then signed off whole in both
modes.

Clock tree and repair
---------------------

The clock tree step fixed the eight regional gates in their column on the
spine (within 0.3 um of the trunk plan) and built the stock tree:
``clk_core`` with 159 leaf buffers for 1,509 flops, ``lclk`` with 983 leaf
buffers for 8,947 flops and a short branch of its own for the gates. After
the SDC was read again on the built tree, repair found no setup miss and 4,336
hold misses, most of them on scan paths between neighbouring flops, and
inserted 4,866 hold buffers (+4.7% of cell area)::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4336 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4866 hold buffers.

Routing
-------

Global routing had no overflow. It loaded the two lowest layers far more than
the rest, and the detailed router took 78 minutes on 8 threads to clear them:

=====  ======  ======  ======  ======  ======
Layer  M2      M3      M4      M5      M6
=====  ======  ======  ======  ======  ======
Usage  51.6%   51.2%   23.0%   8.3%    0.7%
=====  ======  ======  ======  ======  ======

Violations by detailed routing pass: 17,892, 1,859, 1,160, 36, 1, 1, 0.

Sign-off
--------

``signoff run signoff/mce_part.toml`` (whole, both modes) ended in SIGNOFF
FAIL with 23 checks passing. The figures that decide the next run:

==========================  ==============================  ==================
Item                        part-route-1                    Limit
==========================  ==============================  ==================
Setup, SS (func, shift)     +140.6 ps, +228.4 ps            0
Hold, FF (func, shift)      +10.8 ps, +10.8 ps              0
Placed cells                50,928 (41,142 without buffers) 78,000 (size)
Utilization                 63.0%                           58% +- 3
``clk_core`` latency, skew  151 ps mean, 32 ps (clock_skew)  150 ps
``lclk`` latency            247 ps mean                     320 ps
Port skew                   9.0 ps                          47 ps
Static IR                   0.26%                           0.6%
Power, workload, TT         24.3 mW
DRC, LVS (pin tracing)      0, pass
==========================  ==============================  ==================

The failing checks:

* electrical: nine pins up to 0.3316 ns of slew against 0.32, and the twelve
  ``scan_out`` ports driven straight from their chain's last flop. The scan
  stitch now puts a buffer in place of each port's tie cell, and repair keeps
  slews 10% below the limit (``SLEW_MARGIN``).
* crossings: 2,358 crossings without a listed scheme. They are now listed in
  ``signoff/mce_part.toml`` by scheme.
* mutants: 23 of 30 caught at this level (76.7%, at least 85).
* record: no row in ``runs/signoff.csv`` yet.

``scripts/check_physical.tcl`` on ``6_final.odb`` with its extracted SPEF
gave 62.6% utilization (FAIL), 15.1% SLVT, ``clk_core`` 154.3 to 174.1 ps
(above the 150 ps budget), ``lclk`` 238.7 to 274.8 ps with 36.1 ps of skew,
pin to gate 159.9 to 189.8 ps (220 budget), gate to flops 69.4 to 85.7 ps (100
budget) and gate enable slack +668.5 ps or more.

The hold buffers are most of the utilization miss. The next run keeps 10 ps
of hold margin instead of 15, since sign-off found 10.8 ps of hold slack left
at FF.

.. image:: images/part_route_1.png
   :width: 360
