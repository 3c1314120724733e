=================================================
top-place-9: synthesis with equal registers apart
=================================================

Sign-off's comparison of the routed top with the RTL failed in top-route-6,
with 327 RTL registers and 103 netlist registers left without a partner and
4,610 registers whose next state then differed. Yosys merges registers that
load the same value (the keep bits of each ``m_axis`` unit, the fetch
senders' equal candidate fields, equal bits of the partitions' Gray credit
counts). Its opt passes keep flip-flops apart with ``-keepdc``, since no
register here has an initial value. This run placed the top with a
synthesis script that runs every opt step of the stock synthesis with that
option (``runs/patches/top_place_9_keep_registers.patch``), on the new grid
of top-ir-1. The run is variant ``r7`` on 8 threads, RTL a1f29ee.

Results
-------

Sign-off's ``rtl`` check was run alone on the synthesized netlist
(``1_synth.odb`` as the final netlist, 17 minutes):

=========================================  ===========  ==============
rtl check                                  top-route-6  top-place-9
=========================================  ===========  ==============
RTL registers without a partner            327          35
Netlist registers without a partner        103          42
Registers whose next state differs         4,610        2,356
Outputs that differ                        24           3
Partition inputs that differ               75           0
=========================================  ===========  ==============

The check still fails. The 35 unpaired RTL registers include
``m_axis_tkeep[29]``, ``m_axis_tkeep[30]`` and the ``delay_valid`` stages of
each outbound writer input, and the 42 unpaired netlist registers carry
generated names (``_223246_`` and others), so synthesis still loses some
register names.

Placement, from ``flow/scripts/report_placed.tcl`` and the failing endpoints
by unit on each ``3_place.odb``::

    size: 128131 cells, 20005 flops, 5.9% SLVT, 17746 um2 of standard cells
    setup SS clk_core  -271.8 ps  u_packer.u_beat.head[0]$_SDFFE_PN0P_/QN -> u_packer.u_beat.m_axis_tkeep[19]$_SDFFE_PN0P_/D

=====================  ==========================  ===========================
                       top-place-7 (r5)            top-place-9 (r7)
=====================  ==========================  ===========================
Synthesized cells      122,343 (19,690 flops)      123,516 (20,005 flops)
clk_core WNS, TNS      -88.3 ps, -20,513 ps        -271.8 ps, -101,398 ps
Failing endpoints      708                         1,233
packer                 -76.6 ps, 279 endpoints     -268.2 ps, 560 endpoints
unpacker               -88.3 ps, 372 endpoints     -91.7 ps, 476 endpoints
inbound fetch          -54.0 ps, 45 endpoints      -182.7 ps, 120 endpoints
outbound writer        -22.1 ps, 4 endpoints       -82.7 ps, 52 endpoints
=====================  ==========================  ===========================

The packer lost 190 ps, most of it on its beat logic into the keep bits,
which now load 32 registers instead of 8 from one cone spread along the
``m_axis`` pins. The option also stops some of opt_dff's rewrites of
registers with an unknown start value, so it costs more than the 315 extra
flops.

Decision
--------

The run was stopped at the clock tree, and the top goes on with the stock
synthesis. The ``rtl`` check stays open (``mce_top:rtl``): it needs the
register names kept through synthesis, or the merged registers kept apart
without the cost to timing, which this run did not find.

.. image:: images/top_place_9.png
   :width: 500
