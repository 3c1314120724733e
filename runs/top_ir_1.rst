===================================================
top-ir-1: the top's grid and bump model, estimated
===================================================

Four static IR estimates on the placed top of top-route-5 (``r5``,
``3_place.odb``), to choose the top's grid before the next run. Each
replaced the database's grid, solved both rails with OpenROAD's grid
analysis and the kit's layer resistances, and took its cell power from
OpenSTA at TT with a uniform activity of 0.2 (145 mW with 3 mW per SRAM and
each partition's own 24.25 mW). Commands::

    make top-ir-estimate TOP_VARIANT=r5 IR_PDN=GRID IR_PADS=0|1

with ``GRID`` the grid of commit 31b596f (a pair of M8 and M9 straps every
21.6 um) or of the present ``flow/scripts/pdn_top.tcl`` (a pair every
5.4 um), and the feed points of ``scripts/bump_points.py``: one point at each
bump's centre (``IR_PADS=0``) or points every 1.6 um along each strap of the
bump's rail under its 16 um pad (``IR_PADS=1``).

==========================  ==============  ===================
Grid                        Feed points     Worst drop, VDD
==========================  ==============  ===================
M8/M9 pair every 21.6 um    bump centres    2.46%
M8/M9 pair every 21.6 um    16 um pads      1.35%
M8/M9 pair every 5.4 um     bump centres    0.77%
M8/M9 pair every 5.4 um     16 um pads      0.50%
==========================  ==============  ===================

VSS read within 0.1 point of VDD in each case. Sign-off of top-route-6, on
the old grid with one point per bump, read 7.91% at 325 mW from the
workload, 3.2 times the first row. At that ratio only the new grid with the
pads stays below the top's 2.4% share, at about 1.6%. The estimate's own
power and activity are not sign-off's, so only the ranking and the ratios
are used. The next run of the top takes the new grid, and the top's sign-off
configuration takes the pad model (``signoff/mce_top.bumps.toml``).

A first version of the script, not kept, read 199 mW and 6.33%, 3.84%, 2.14%
and 1.25% in the same order. Why its power and drops were higher was not
found; the ranking was the same, and the ratios between the rows within 15%.
