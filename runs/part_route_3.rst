==============================================================
part-route-3: the partition rebuilt from the repository, signed off
==============================================================

``mce_part`` rebuilt on a new machine from committed files alone: the RTL of
commit a1f29ee (the partition's own RTL is unchanged since c37dfdb) and the
flow of commit 7cd28bc, with the same settings as part-route-2. The flow ran
on 7 threads from synthesis to GDS (``make part-final`` and ``make
part-views``), beside the top's placement.

``signoff run signoff/mce_part.toml --record`` (whole, both modes) ended in
SIGNOFF PASS, 26 checks passing, in 36 minutes on 6 threads::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mce_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ================  ==============
Item                        part-route-2      part-route-3      Limit
==========================  ================  ================  ==============
Hold buffers at the tree    1,684             1,663             
Cell area                   7,654.6 um2       7,654.2 um2       
Setup, SS, func             +68.1 ps          +114.0 ps         0
Hold, FF, func              +0.06 ps          +7.06 ps          0
Static IR, VDD / VSS        0.26%             0.27% / 0.31%     0.6%
Power, workload, TT         24.2 mW           24.3 mW           
Mutants, all and control    27/30, 19/20      27/30, 19/20      85%, 70%
Detailed routing            106 min, 6 thr.   92 min, 7 thr.    
==========================  ================  ================  ==============

Detailed routing went 17,699, 1,888, 1,414, 12, 4, 4, 0 violations. Global
routing had no overflow. The same inputs gave a slightly different placement
and tree on this machine and thread count, and both timing figures moved up:
the hold margin on the link inputs at FF (``link_rx_sop`` into its I/O
register) is now 7.06 ps instead of 0.06 ps. The worst setup path is still
the link output ``link_tx_valid`` (+114.0 ps against its 950 ps budget).

``make physical-part`` on ``6_final.odb`` with its SPEF passed every check:
utilization 60.8%, SLVT 16.1%, ``clk_core`` 153.3 to 174.0 ps (skew 20.7 ps,
budget 180 ps), ``lclk`` 236.1 to 273.3 ps (skew 37.3 ps), each gate within
0.6 um of its planned place, pin to gate 157.7 to 188.3 ps (220 budget), gate
to flops 71.6 to 90.9 ps (100 budget), gate enable slack +704.0 ps or more.

The abstract written from the placed database (``write_views.tcl`` on
``3_place.odb``) is byte for byte the abstract of the routed one: both block
M1 to M6 over the whole outline.
