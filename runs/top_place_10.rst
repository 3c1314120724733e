====================================================
top-place-10: a taller route band, judged by the cut
====================================================

``mce_top`` placed on a die 8.64 um taller (440.64 x 228.96 um, 1.92:1),
variant ``r9``, RTL a467e69, with every other setting of top-route-7. The
extra rows go to the route band between the partitions and the SRAM row,
which grows from 49.5 to 58.1 um. By the estimate of section Route band of
the specification, the band then offers 0.75 x (36.5 x 58.1 + 525) = 1,985
horizontal tracks against 1,750.

``make cut-count`` on the placed database::

    cut: line at x = 116.21 um, east edge of u_part0
    cut: 1969 nets cross it (2 of them clock nets), 1985 usable tracks
    cut: PASS

More nets cross the cut than on the global route of top-route-5 (1,841),
so the taller band leaves only 16 tracks to spare. The placed timing, the
clock tree, global routing and the first routing pass were not run on this
variant, and the outline of the flow configuration is unchanged. The
bump plan (``scripts/bump_points.py``) still describes the 220.32 um die.
