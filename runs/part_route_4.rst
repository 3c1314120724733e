==========================================================
part-route-4: the partition rebuilt on a new machine
==========================================================

``mce_part`` rebuilt from committed files alone on an empty machine: the
RTL and flow of commit a467e69 (the partition's RTL is unchanged since
c37dfdb), with the settings of part-route-3, from synthesis to GDS and views
(``make part-views NUM_CORES=7``). Detailed routing took 31 minutes and went
17,699, 1,888, 1,414, 12, 4, 4, 0 violations, the same sequence as
part-route-3 at the same thread count.

``signoff run signoff/mce_part.toml -j 6`` (whole, both modes) took 15
minutes::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mce_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A first whole run, started while ``make top-place`` rewrote the partition's
merged GDS through its dependency on ``part-final``, read a GDS cut short
and failed drc and lvs on it. The run above started once the file was
whole.

``make physical-part`` on ``6_final.odb`` with its SPEF gave the figures of
part-route-3 to the tenth of a picosecond: utilization 60.8%, SLVT 16.1%,
``clk_core`` 153.3 to 174.0 ps (skew 20.7 ps), ``lclk`` 236.1 to 273.3 ps
(skew 37.3 ps), pin to gate 157.7 to 187.6 ps, gate to flops 71.6 to
90.9 ps, gate enable slack +704.0 ps or more.

.. image:: images/part_route_4.png
   :width: 400
