==================================================
part-place-0: the scan swap dropped the exceptions
==================================================

The first placement of ``mce_part`` ran with constraints that no longer held
their crossing bounds. The scan swap after the floorplan replaces each
DFFHQN flop by a new SDFH instance, because ``dbInst swapMaster`` refuses the
change (ODB-0045, the terminals differ). The timer kept the exceptions that
named the old pins, and the floorplan's SDC came out with ``-through`` lists
emptied. Each crossing bound had turned into a clock-to-clock maximum delay,
and the synchronizer bound had lost its ``-to``.

Timing from this run was discarded.

Fix: ``flow/scripts/scan_swap.tcl`` clears the timer and reads the SDC again
after the swap. The crossing bounds were also rewritten to name the source
registers and the reading side's data pins, because the sign-off exceptions
check replays each exception against the clocks of its first reading, where
``-from [get_clocks lclk]`` matched nothing (exceptions failed 8 of 20 items).
The next run is part-place-1.
