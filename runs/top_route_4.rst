=============================================================
top-route-4: global routing without overflow on the 2:1 outline
=============================================================

``mce_top`` of top-route-2's clock tree (RTL a1f29ee, placement of
top-place-5), routed globally again with more of each layer left to signals.
Two settings were tried side by side, each from the same ``4_cts.odb`` on 12
threads; the second (flow variant ``r3b``) is the flow's setting now.

==========  ========================================  ===========================
Layer       top-route-2 and the first try             second try, the flow's now
==========  ========================================  ===========================
M2          55%, then 75%                             85%
M3          65%, then 70%                             75%
M4, M6      80%, then 95%                             95%, 100%
M5, M7      80%, then 85%                             85%
==========  ========================================  ===========================

Overflow in tracks, from the router's reports:

===============  ==============  ===============  ===============
Extra iteration  top-route-2     first try        second try
===============  ==============  ===============  ===============
5                10,512          590              not reported
10               9,620           170              not reported
15               stopped         71               none left
30               \-              42, then fails   \-
===============  ==============  ===============  ===============

The first try ended after 30 iterations with 44 tracks of overflow (16 on M2,
20 on M4, 8 on M6), in the gaps of the inbound SRAM row and over the macros
next to them, and the router stopped with GRT-0116. The second try removed
the overflow after 11 iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1146974        505837           44.10%             0 /  0 /  0
    M3             1379119        551271           39.97%             0 /  0 /  0
    M4             1312771        491796           37.46%             0 /  0 /  0
    M5             1182644        237667           20.10%             0 /  0 /  0
    M6             1065305        450484           42.29%             0 /  0 /  0
    M7              829405         29965            3.61%             0 /  0 /  0
    Total          6916218       2267020           32.78%             0 /  0 /  0

The routing resources were never short on average (a third used). The
overflow sat where the inbound side's wires cross the SRAM row, and the
router needed the spare M2 in the gaps and all of M6 over the macros.
Detailed routing will tell whether 85% of M2 leaves the pins enough room.

Not run when this record was written: the repair on the global route,
detailed routing, extraction and sign-off.
