=====================================
part-route-2: partition signed off
=====================================

``mce_part`` from the RTL of commit c37dfdb (unchanged), with the flow and
constraints of commit 65010da. Against part-route-1 it adds a buffer at each
``scan_out`` port, repairs slews 10% below the limit, keeps 10 ps of hold
margin instead of 15, and leaves 950 ps outside the link outputs, because
the top times them from its die pin. The placement of that run's second
variant was kept, and the clock tree, routing and finishing were run again.

``signoff run signoff/mce_part.toml --record`` (whole, both modes) ended in
SIGNOFF PASS, with 26 checks passing and the figures written to
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mce_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ================  ==============
Item                        part-route-1      part-route-2      Limit
==========================  ================  ================  ==============
Hold buffers at the tree    4,866             1,684             
Placed cells                50,928            47,774            78,000 (size)
Utilization                 63.0%             61.2%             58% +- 3
Setup, SS, func             +140.6 ps         +68.1 ps          0
Hold, FF, func              +10.8 ps          +0.06 ps          0
Slews over the limit        9 pins            0                 0
Unbuffered ports            12                0                 0
Static IR                   0.26%             0.26%             0.6%
Power, workload, TT         24.3 mW           24.2 mW           
Mutants, all and control    23/30, 18/20      27/30, 19/20      85%, 70%
Detailed routing            78 min, 8 thr.    106 min, 6 thr.   
==========================  ================  ================  ==============

The worst setup path is now a link output (``u_link_io.link_tx_data[9]`` to
its port, +68.1 ps), under the 950 ps budget. The worst hold path is the link
input ``link_rx_data[63]`` into its I/O register at FF, +0.06 ps: the flow's
10 ps hold margin left nothing at sign-off on the port paths, and flat timing
at the top has not been run on it.

``scripts/check_physical.tcl`` on ``6_final.odb`` with its SPEF: utilization
60.8% (its own count leaves the tap cells out), SLVT 16.1%, ``lclk`` 234.5 to
271.6 ps with 37.1 ps of skew, each gate within 0.4 um of its planned place,
pin to gate 157 to 187 ps (220 budget), gate to flops 69 to 85 ps (100
budget), gate enable slack +680 ps or more. Every region meets its trunk
budget. The check fails on ``clk_core``: 152.7 to 174.0 ps against the plan's
150 ps for the partition's internal tree.

Global routing had no overflow (M2 51.3%, M3 50.7%, M4 22.9%), and detailed
routing went 16,723, 1,886, 1,110, 22, 5, 5, 0.

.. image:: images/part_route_2.png
   :width: 360
