================================================================
top-route-17: bank rotation, flopped crossing holds, Vt-only ECO
================================================================

Two RTL faults of 589dfe0 were mended, each with a bench run that fails
before the mend, and both levels were laid out again with the flow of
9cbc5b8, the top as far as its detailed route. The top's last stage is now a threshold voltage ECO that keeps the
routing (``make top-eco-swap``), tried first on r28.

RTL and bench
-------------

*1-unit rate in channel order.* Word i of channel g lay in bank
(i + g) mod 8 for good. Round-robin 1-unit traffic advances every channel
by one word a round, so channels whose write pointers differ by -1 modulo 8
met in one bank in every beat, and stayed that way. Each channel now has a
bank rotation per direction, chosen again when a message comes into its
empty FIFO (dcf5655; *Toulouse-MCE Specification*, FIFO layout). With the
inbound side mended alone the outbound writes collided the same way (155
Gb/s), so both writers turn their channels.

*Shift-mode reset bound.* ``core_cross_reset`` took the core reset through
an OR gate, so in scan mode ``rst_core_n`` reached ``u_part0``'s inbound
buffer write enable through the reset bypass, 6.5 ps over its 940 ps bound
in r28's flat timing. Both crossing hold levels are flops again (41dc7b2).

=======================  =================================  ================================
Run                      589dfe0                            dcf5655
=======================  =================================  ================================
``aligned_short``        FAIL: 70.1 Gb/s each way,          PASS: 200.1 Gb/s each way,
                         ``tready`` low in 74.2% of the     ``tready`` never low
                         cycles with a beat waiting
``short_phases``         FAIL: 13 of 17 draws under 196     PASS: at least 197.1 Gb/s
                         Gb/s with 2-unit messages (lowest
                         189.3, draw 689)
``reset_between_edges``  FAIL: ``core_cross_reset`` changed PASS
                         0.471 ns after a ``clk_core``
                         edge; 13 changes off an edge
``core_reset_resend``    FAIL in ``make bench`` (same       PASS
                         check)
=======================  =================================  ================================

On dcf5655 all 18 runs pass, and 200 phase draws each of ``short_in_phase``
and ``aligned_short`` pass. Sign-off's function checks on 96a87f7: lock,
design and bench pass; mutants 27 of 30 and 18 of 20 on the top (three new
survivors, listed in pending), and the partition's survivors as before. The
reset X check passes, and line and branch coverage is 98.8% and 99.1%.

The 2-unit misses of 589dfe0 in ``short_phases`` (the host had almost all
of its credit out and the unpacker did not stall) were not aimed at, but
they pass on dcf5655. Their rates on 589dfe0, at phase draws of
``clk_core`` and ``lclk0`` to ``lclk3`` offsets in ns:

======  ==============  ============================  ===============
Draw    clk_core        lclk0 to lclk3                2-unit ob Gb/s
======  ==============  ============================  ===============
62      0.497           1.194, 0.827, 1.038, 0.573    195.8
71      0.213           0.922, 0.550, 0.240, 0.844    195.9
120     0.856           0.507, 0.525, 0.240, 0.337    195.3
122     0.284           0.651, 0.638, 0.853, 0.497    195.8
137     0.314           0.601, 0.642, 1.117, 0.380    195.5
317     0.881           0.593, 0.423, 0.387, 0.356    195.3
359     0.329           1.274, 0.793, 0.294, 0.693    195.7
437     0.347           1.110, 0.880, 0.674, 0.971    195.97
478     0.815           0.575, 0.349, 1.123, 0.607    195.7
503     0.396           0.041, 0.735, 0.417, 0.758    194.9
580     0.296           0.889, 1.219, 0.180, 0.754    195.8
611     0.825           0.496, 0.500, 0.130, 0.377    195.97
689     0.220           0.434, 0.826, 0.273, 0.309    189.3
======  ==============  ============================  ===============

Partition
---------

RTL 41dc7b2, ``make part-final NUM_CORES=7``: detailed route 0 violations
after its last iteration, about 75 minutes from synthesis. The first whole
sign-off failed ``crossings`` only, because synthesis names the
``link_holding`` flop after the port that it now drives
(``link_cross_reset``); with the list mended (25770e2), ``signoff run
signoff/mce_part.toml -j 6 --record --out build/signoff/part_s15b``::

    SIGNOFF PASS mce_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    synth_cells=46112 cell_area_um2=7662.7 power_mw=23.958 setup_slack_ns=0.10203 hold_slack_ns=0.007742

``make physical-part``::

    check: ok    utilization 60.8% against 58% +- 3
    check: ok    SLVT 5446 of 47922 cells, 11.4% against at most 35% (7.4% of the area)
    check: ok    clock clk_core insertion delay 157.4 to 179.7 ps, at most 180
    check: ok    clock clk_core skew 22.4 ps, at most 100
    check: ok    clock lclk insertion delay 235.7 to 276.2 ps, at most 320
    check: ok    clock lclk skew 40.5 ps, at most 80
    check: ok    channel 0 lclk pin to gate 160.9 ps, at most 220   (160.9 to 188.2 over the eight)
    check: ok    channel 0 gate to its 2 flops 74.8 ps, at most 100  (70.7 to 74.8 over the eight)
    physical: PASS

Vt-only ECO, tried on r28 (r28s)
--------------------------------

``make -f flow/flow.mk top-eco-swap TOP_VARIANT=r28 TOP_ECO_VARIANT=r28s``
balanced the clocks (225 clk_core and 8 pclk buffers to SLVT), then swapped
4,041 cells on the paths that missed setup to SLVT in six rounds, none
taken back for hold. A new session on the result (extracted parasitics,
sign-off SDC) reads::

    worst slack max -47.36      (sign-off of r28: -105.1 ps)
    worst slack min -2.96       (-3.0 ps)
    tns max -328.23             (flat SS of r28: -19,664.9 ps)

and ``make physical-top`` on it: clk_core 373.2 to 489.8 ps, skew 116.7
ps (r28: 518.1 and 144.9; r26: 496.5 and 118.3); pclk 228.8 to 339.2 ps,
skew 110.4 ps (r28: 352.0 and 123.2; r26: 329.7 and 103.4); SLVT 10.6%.
The ECO's own incremental timing read -1,098.8 ps after the swaps, so the
script now reports from parasitics read again. With the balance's floor
lowered to the earliest sink plus the margin (ce138ad), the routed clk_core
of r28 reached 478.4 ps with 90 buffers swapped. The pclk subtree of its
latest sink (``u_apb.prdata[14]``) shares every buffer with early sinks, so
no threshold swap shortens it alone.

Top (r29)
---------

RTL dcf5655, ``NUM_CORES=7 flow/top_overlapped.sh r29`` beside the
partition; the detailed route was restarted at 14 threads once the global
route was written.

=======================  ===========================================  ==========================
Stage                    r29                                          r28 (top-route-16)
=======================  ===========================================  ==========================
Placement (ideal clock)  clk_core -77.5 ps at SS, TNS -8,193.7 ps     -67.3 ps
                         (``u_ib_fetch.g_sender[2].u_sender.ready_q``
                         to its ``read_ptr[40]``); lclk +385.2 ps;
                         130,772 cells, 6.0% SLVT
Clock tree and repair    balance after the tree: clk_core             11,715 hold buffers
                         363.4-436.2 to 363.4-427.1 ps (11 buffers),
                         pclk 251.4-338.7 to 251.4-304.5 ps (4);
                         11,398 hold buffers
Global route             no overflow; repair -177.7 -> -46.7 ps,      no overflow; -133.4 ->
                         10 hold buffers; after legalization -46.9    -43.7 ps; -73.7 / +9.2 ps
                         ps setup, -5.3 ps hold
Nets across the cut      2,423 of 2,279 usable tracks (FAIL)          2,171 (PASS)
Detailed route           70,155 violations after the first pass,      0 after 21 iterations
                         then 18,628, 16,491, 3,260, 1,685, 1,080,
                         720, 576, 394, 381, 251, 177, 140, 111,
                         108 and 106 after the fifteenth iteration,
                         still running
=======================  ===========================================  ==========================

The placed worst path lies in the inbound fetch, as on r28, and does not
pass the new rotation logic. The global route's repair starts 44 ps further
from met than r28's (at ``u_packer.u_beat.m_axis_tdata[227]``) and ends 27
ps closer after legalization. Its cut carries 252 more nets than r28's,
with 62 clock nets against 63.

``make scan-flush`` on the partition's routed netlist and r29's placed top:
70 chains, 2,901 shift cycles, no wrong bit (SCAN PASS).

``make flat-timing-shift-SS TOP_VARIANT=r28 TOP_ECO_VARIANT=r28s``, the
routed r28 top after its Vt ECO with the partition of 41dc7b2, shows the
shift-mode bound met::

    flat: ok    setup path delay WNS 72.6 ps, TNS 0.0 ps

(r28 with its own partition: -6.5 ps, TNS -52.3 ps, into ``u_part0``'s
inbound buffer words). The same run on r29 has not been made.

Not run
-------

r29's detailed route, finish, Vt ECO (r29s), whole sign-off, own physical
checks and flat timing had not ended when this record was written; they
were left running in that order (``build/signoff/top_r29s``), and no figure
of them is recorded here. The top's hand-off views were not written, and
``make signoff`` was not run from a clean checkout. The pclk spread of r28s
(110.4 ps) stays above r26's 103.4 ps, and the output setup miss at
``trace_out[47]`` and the two pins over the capacitance limit of r28 were
not read on r28s.

Picture
-------

``images/top_route_17.png``: r29 after its global route, placement density
shaded.

.. image:: images/top_route_17.png
