# Toulouse-MCE

Toulouse-MCE is the message channel engine of a co-emulation host interface
chip. It joins four emulator-board links (64 bits each way per 781.25 MHz link
cycle, 50 Gb/s) to the two 256-bit AXI4-Stream ports of the server's PCIe
controller, at a 1.0625 GHz core clock in ASAP7. Each link ends in a hardened
partition (`mce_part`, placed four times) with eight channels, whose clocks
step the emulated design in lockstep with the board. The top (`mce_top`) holds
the channel FIFOs in 16 two-port 128 x 64 SRAMs, the packer and unpacker of
the host streams, the 272-bit trace pipeline and the APB setup port.

<img src="runs/images/top_route_15.png" width="480" alt="mce_top of f7149fe routed clean (r26 of top-route-15): four partitions along the north edge, sixteen SRAMs along the south edge, clock nets drawn">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at commit a1f29ee, with one
later change (f7149fe) for the failing run credit_restart_strict. The
partition is routed to GDS and signs off whole in both modes (SIGNOFF PASS,
rebuilt from this repository on three new machines, part-route-4,
part-route-5 and top-route-15).

The top of f7149fe routes clean on the committed flow (die 440.64 x 239.76 um,
69.0 um route band, 75% of M2 for global routing): rebuilt from this
repository on a new machine, its global route ends without overflow and its
detailed route without a violation after 19 iterations (1 h 40 min at 14
threads; r26 of top-route-15). Its whole sign-off in both modes ends SIGNOFF
FAIL only on records: routing, DRC and LVS find nothing under their pending
rows (which are now removed), and levels had no sign-off run yet of the
partition's GDS rebuilt on that machine; the partition's run that followed
says SIGNOFF PASS, and levels then passes. Open are size, slack (setup -111.1 ps
at SS, hold -10.2 ps at FF), clocks (port registers 84.8 ps from the mean
against 47.1) and electrical (542 pins over the slew limit); static IR drop
passes (1.71% VDD, 1.62% VSS at 226.7 mW). The latest clk_core sinks stand in
the gap between two inbound SRAM pairs, fed across the second pair by one
branch buffer. The ECO stage on the extracted layout (`make top-eco`) balances
the clock by threshold swaps and repairs r26 to -42.1 ps setup and +12.0 ps
hold before routing (r26e), but it is not yet routed, so no ECO'd top is
signed off. The top's own logic is about three times the locked cell count,
and its utilization (45.5%) lies below the planned 52% +- 3. Each figure names
the commit or run that gave it (records in [runs/](runs/)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound link rate, workload | at least 196 Gb/s | 197.3 Gb/s | bench `+test=workload`, a1f29ee |
| Inbound link rate, workload | at least 196 Gb/s | 197.3 Gb/s | bench `+test=workload`, a1f29ee |
| Rate with 1-unit messages, in phase | at least 196 Gb/s | 200.0 Gb/s each way (197.8 with 2-unit) | bench `+test=short_in_phase`, 590eb34 |
| Rate with 8-unit messages | at least 196 Gb/s | 197.2 Gb/s each way | bench `+test=long_messages`, 590eb34 |
| Mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff mutants, bench of ad2c3a8 on the RTL of a1f29ee |
| Mutants caught, partition | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | part-route-3 |
| Line and branch coverage | at least 90% each | 99.8%, 99.0% | `scripts/coverage.sh`, ad2c3a8 |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.sh`, a1f29ee |
| Scan shift, top with partitions | every chain shifts | 70 chains, no wrong bit | `make scan-flush`, top-place-7 |
| mce_part sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes, rebuilt on three new machines | part-route-4 on a467e69, part-route-5 on f1ae260, top-route-15 on ee130b2 |
| mce_part cells | 52,000 locked (size check 1.5 x) | 41,142 without buffers, 47,768 routed | part-route-2, part-route-3 |
| mce_part setup, SS, routed | positive | +114.0 ps | part-route-3 |
| mce_part hold, FF, routed | positive | +7.06 ps | part-route-3 |
| Gate enable slack (stall loop) | positive | +704.0 ps or more | part-route-3 |
| mce_part utilization | 58% +- 3 | 60.8% without taps | part-route-3 |
| mce_part SLVT share | at most 35% | 16.1% | part-route-3 |
| mce_part static IR | 0.6% | 0.27% VDD, 0.31% VSS | part-route-3 |
| mce_part clk_core, lclk latency | 180 ps, 320 ps | 153.3 to 174.0 ps, 236.1 to 273.3 ps | part-route-3 |
| Trunk budgets, 8 regions | 220 ps pin to gate, 100 ps gate to flops | 158 to 188 ps, 72 to 91 ps | part-route-3 |
| mce_top cells, own logic | 36,000 locked (size check 1.5 x) | 125,293 placed (top-place-7), 100,967 synthesized without buffers and inverters | a1f29ee |
| mce_top setup at placement, SS | within 5% of the period (-47 ps) | clk_core -62.2 ps (r26); -70.7 ps with the inbound banks paired and rows closed at their pin edges, -70.8 ps without the closed rows (-121.8 ps before the pairs; -88.3 ps on a1f29ee), lclk +399.0 ps or more | top-route-15, top-route-12, top-route-11 (top-route-8, top-place-7) |
| mce_top setup after the clock tree, SS | positive | clk_core -111.1 ps at sign-off routed (r26; -40.3 ps on its global route after repair), -42.1 ps after the ECO's repair with the new nets unextracted (r26e); -164.3 ps at sign-off on r25; on the lower die -293.9 ps at sign-off on the first routing pass (r24); -19.8 ps after the tree (top-route-12) | top-route-15, top-route-14, top-route-13, top-route-12 |
| mce_top hold, FF, sign-off | positive | -10.2 ps on 133 endpoints (partition Gray counts into the fetch), routed (r26); +12.0 ps after the ECO's repair, before its routing (r26e); -27.2 ps on r25 | top-route-15, top-route-14 |
| mce_top global route | no overflow | none after 10 rounds (r26); none after 17 rounds with two of five rows closed at the inbound pin edges beside the unpacker (100 after 20 rounds without, top-route-11); none after 12 on a1f29ee and the lower die (top-route-5) | top-route-15, top-route-12, top-route-5 |
| mce_top detailed route | no violation | none after 19 iterations (r26, 1 h 40 min at 14 threads); 1 short (VSS against a signal on M4) after 30 iterations on the 239.76 um die with 75% of M2 (r25, 4 h 35 min at 11 threads); 89,943 after the first pass on the 228.96 um die (r24); 35,221 after two optimization iterations there, stopped as not converging (top-route-12) | top-route-15; top-route-14; top-route-13; top-route-12 |
| mce_top sign-off | SIGNOFF PASS | SIGNOFF FAIL on r26, routed clean: 21 checks pass; routing, drc and lvs fail only because their pending rows had nothing left under them (now removed), levels because the partition's GDS rebuilt with r26 had no sign-off run yet; size, slack, clocks, electrical open (top-route-15). SIGNOFF OPEN on r25, routed to one short: 22 checks pass; size, routing, drc, lvs (the one short), slack, clocks, electrical open (top-route-14). Earlier: SIGNOFF FAIL on the first routing pass of r24 on a stale pending row (top-route-13) | top-route-15, top-route-14, top-route-13 |
| mce_top static IR at the bumps | 2.4% | 1.71% VDD, 1.62% VSS at 226.7 mW (r26, top-route-15); 1.71% and 1.66% at 323.5 mW on r25 | top-route-15, top-route-14 |
| clk_core insertion, both levels | at most 595 ps | 332.2 to 496.5 ps (SS, flat, r26); 358.3 to 520.9 ps on r25 | top-route-15, top-route-14 |
| clk_core skew, both levels | at most 100 ps | 164.3 ps at SS (flat, r26), the top's own sinks 118.3 ps, the latest in the gap between the second and third inbound SRAM pairs; 162.6 ps (145.6 ps own) on r25 | top-route-15; top-route-14 |
| lclk skew within each partition | at most 80 ps | 37.3 ps (SS, flat, r26 and r25) | top-route-15, top-route-14 |
| mce_top utilization | 52% +- 3 | 45.5% routed on the 239.76 um die (r26, FAIL; 45.4% on r25); 50.2% routed on the 228.96 um die (r24) | top-route-15, top-route-14, top-route-13 |
| mce_top SLVT share | at most 35% | 7.5% routed (r26) | top-route-15 |
| Nets across the band's cut | 2,279 usable tracks in the 69.0 um band | 2,372 on r26's global route (FAIL), whose detailed route is clean; 2,320 on r25's; 2,306 on r24's route against 1,985 in the 58.2 um band | top-route-15, top-route-14, top-route-13 |
| Die outline | near 2:1, partitions along the north | 440.64 x 239.76 um (1.84:1) in the flow, 19.44 um taller than the outline derived from the area, all of it in the route band; r24 has 440.64 x 228.96 | top-route-13, top-route-8 |

Open items stand in [signoff/pending](signoff/pending) and in the open points
of the specification.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level. Only its
  verdict SIGNOFF PASS means signed off.
- OpenROAD-flow-scripts with Yosys (and its built-in `read_slang`) and
  OpenROAD, and the ASAP7 platform that comes with it.
- Verilator 5 for the testbench and the coverage run, and Icarus Verilog 12
  or later for the four-state reset check.
- Rumur (Debian package `rumur`) and a C compiler for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs on every landing: sign-off's lock, design, bench and mutant checks, line and branch coverage, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make signoff` | Builds both levels to GDS and their hand-off views, runs `signoff run` on both, then the project's own checks: reset X check, scan shift through every chain, physical checks of both levels, flat timing and the cut count |
| `make handoff` | Both levels to GDS, with LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC of each in `build/handoff/` |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs (`BENCH_JOBS` sets the compile jobs, 4 by default) |
| `make coverage`, `make reset-xcheck`, `make scan-flush` | The function checks of the project's own |
| `make physical-part`, `make physical-top`, `make flat-timing`, `make cut-count` | The physical and timing checks of the project's own, on the final databases |
| `make model` | Runs the two Murphi models of the link protocol (outside CI, about six minutes) |
| `make part-place`, `make part-final`, `make top-place`, `make top-final` | Each level to placement or to GDS |
| `make top-eco` | The top's last stage, on the finished top's extracted layout: clock latency balance by threshold swaps of clock buffers, repair of slew, setup and hold, routing of the changed nets, then finish and GDS, in the variant `base_eco` (`TOP_ECO_VARIANT`) that sign-off, the hand-off views and the own checks read |
| `make top-eco-route` | The ECO's routing, finish and GDS alone, from the repaired database that `make top-eco` writes before its router (`5_4_eco_placed.odb`) |
| `flow/top_overlapped.sh VARIANT` | The top as a flow variant of its own, started while `make part-final` routes the partition, reading each stage's partition views as they appear |
| `make lint` | Verilator lint of the whole design |

Build results go to `build/`, which may be a link to a cache folder. CI
(`.ci/run`) installs make, Python and git from Debian's packages and takes the
tools above as installed on the machine.
