=============================================================
top-route-10: half the SRAM row blocked, and registers apart
=============================================================

Two variants on the floorplan of top-route-8 (RTL f7149fe), placed side
by side with the partition views of part-route-5:

- ``r13``, the synthesized netlist of top-route-8, with the soft placement
  blockage over the inbound half of the SRAM row only
  (``MCE_SRAM_ROW_BLOCKAGE=inbound``), 9 threads;
- ``r14``, a new synthesis through ``flow/scripts/synth_registers.tcl``, which
  keeps every flop apart, without a blockage, 4 threads for placement and 6
  for the clock tree and global routing.

Placement
---------

=============================  ===================  ===================  ===================
``3_place.odb``                top-route-8 (r10)    r13, inbound half    r14, registers
                                                    blocked              apart
=============================  ===================  ===================  ===================
Cells, flops                   124,850, 19,714      127,626, 19,714      126,105, 19,931
Standard-cell area             17,350 um2           17,627 um2           17,550 um2
Cells in the SRAM row          28,766 (3,912 um2)   16,221 (2,147 um2)   30,887 (4,200 um2)
Setup SS clk_core              -121.8 ps            -475.1 ps            -100.4 ps
Total negative slack           -11,146 ps           -79,361 ps           -11,484 ps
Hold FF, before repair         -14.1 ps             -13.3 ps             -14.6 ps
=============================  ===================  ===================  ===================

Blocking the inbound half moved about 1,800 um2 of the unpacker's and
fetch's logic into the east band, and the placed slack fell by 353 ps, so
``r13`` was stopped in the clock tree's repair. Its global route was not
run, so whether the blockage removes the overflow of top-route-8 is not
known.

Keeping the registers apart added 217 flops and 200 um2, and placed within
the spread of the stock netlist: the worst path is the same sender's path
from ``ready_q`` into its credit count. Top-place-9, which lost 183 ps,
had also put ``-keepdc`` on the other ``opt`` passes, which this synthesis
leaves out; which difference cost those 183 ps was not measured. The sign-off ``rtl`` check passes on this
netlist (``1_synth.odb`` given as the final netlist): 894 outputs, 19,967 of
19,999 registers proved and 32 on random cycles, and 3,188 macro inputs. The
synthesis is now the top's.

Clock tree of r14
-----------------

============================  ====================  ====================
After the tree and repair     top-route-8 (r10)     r14
============================  ====================  ====================
Setup SS clk_core             -20.7 ps, 87          -25.1 ps, 126
                              endpoints             endpoints
Hold buffers at 12 ps         10,945                10,684
============================  ====================  ====================

.. image:: images/top_route_10.png
   :width: 500
