=============================================================
part-route-5: the partition rebuilt again beside the top
=============================================================

``mce_part`` rebuilt from committed files on another empty machine, RTL and
flow of commit f1ae260 (the partition's RTL is unchanged since c37dfdb),
with ``make part-views NUM_CORES=7`` while the top's synthesis, placement
and clock tree ran beside it on 11 threads. Detailed routing went 17,699,
1,888, 1,414, 12, 4, 4, 0 violations, the sequence of part-route-3 and
part-route-4, but took 83 minutes against 31, because the machine was
shared.

``signoff run signoff/mce_part.toml -j 4 --out build/signoff/part_s9``
(whole, both modes), beside the top's runs::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS mce_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures are those of part-route-4: setup +114.0 ps at SS, hold
+7.06 ps at FF, 7,654.2 um2 of cells, 24.3 mW. The physical checks of the
project (``make physical-part``) were not run again.
