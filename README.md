# Toulouse-MCE

Toulouse-MCE is the message channel engine of a co-emulation host interface
chip. It joins four emulator-board links (64 bits each way per 781.25 MHz link
cycle, 50 Gb/s) to the two 256-bit AXI4-Stream ports of the server's PCIe
controller, at a 1.0625 GHz core clock in ASAP7. Each link ends in a hardened
partition (`mce_part`, placed four times) with eight channels, whose clocks
step the emulated design in lockstep with the board. The top (`mce_top`) holds
the channel FIFOs in 16 two-port 128 x 64 SRAMs, the packer and unpacker of
the host streams, the 272-bit trace pipeline and the APB setup port.

<img src="runs/images/top_route_16.png" width="480" alt="mce_top of dfed89d routed clean (r28 of top-route-16): four partitions along the north edge, sixteen SRAMs along the south edge, clock nets drawn">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at commit dfed89d: the
partition's crossings restart in one ordered sequence under either reset, the
top's outbound credit count steps by at most one word a cycle, and a link
reset restarts `LINK_ERRORS_p`. Both levels of that RTL were laid out once
with the flow of ef2056c (top-route-16, variant r28 of the top).

The partition signs off whole in both modes (SIGNOFF PASS). The top routes
clean: its global route ends without overflow and its detailed route without a
violation after 21 iterations (2 h 15 min at 14 threads). Its whole sign-off
in both modes ends SIGNOFF OPEN: 25 checks pass, among them routing, DRC, LVS,
static IR drop and levels, and size, slack, clocks and electrical stay open.
The top misses setup by 105.1 ps at SS and hold by 3.0 ps at FF, its clk_core
sinks spread over 144.9 ps, and its utilization (45.7%) lies below the planned
52% +- 3. Flat timing over both levels meets lclk on the link inputs (+33.6 ps
at SS) and misses clk_core by the same 105.1 ps. Figures of the top that rest
on the SRAM's timing are estimates (marked *est.*), because the SRAM has a
typical Liberty view only: both modes derate it by 1.64 late and 0.55 early at
every corner, from the kit's own corner ratios (`scripts/derate_basis.py`).
The ECO stage (`make top-eco`), the top's last stage in `make signoff` and
`make handoff`, has not been run on r28, so every top figure below is of the
routed top before it. The top's own logic is about three times the locked cell
count. Each figure names the run that gave it (records in [runs/](runs/)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound link rate, workload | at least 196 Gb/s | 197.6 Gb/s each way | bench `+test=workload`, dcf5655 |
| Rate with 1-unit messages, in phase | at least 196 Gb/s | 200.0 Gb/s each way (198.5 with 2-unit); 200.1 in channel order after a skewed pointer history; at least 197.1 over 17 clock phase draws | bench `+test=short_in_phase`, `aligned_short`, `short_phases`, dcf5655 |
| Rate with 8-unit messages | at least 196 Gb/s | 197.4 Gb/s each way | bench `+test=long_messages`, dcf5655 |
| Bench runs | all pass | 15 of 15 | `make bench`, bb7df06 |
| Mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | signoff mutants, bb7df06 |
| Mutants caught, partition | 85% of 30, 70% of 20 | passes (in the partition's whole sign-off) | top-route-16 |
| Line and branch coverage | at least 90% each | 98.7%, 98.9% | `scripts/coverage.sh`, bb7df06 |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.sh`, dfed89d |
| Scan shift, top with partitions | every chain shifts | 70 chains, no wrong bit | `make scan-flush`, top-route-16 (r28 placed, partition routed) |
| mce_part sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes | top-route-16 |
| mce_part cells | 52,000 locked (size check 1.5 x) | 46,167 synthesized, 47,780 routed | top-route-16 |
| mce_part setup, SS, routed | positive | +88.5 ps | top-route-16 |
| mce_part hold, FF, routed | positive | +4.4 ps | top-route-16 |
| Gate enable slack (stall loop) | positive | +700.7 ps or more | top-route-16 |
| mce_part utilization | 58% +- 3 | 60.8% without taps | top-route-16 |
| mce_part SLVT share | at most 35% | 14.4% | top-route-16 |
| mce_part clk_core, lclk latency | 180 ps, 320 ps | 151.8 to 175.5 ps, 236.4 to 273.8 ps | top-route-16 |
| Trunk budgets, 8 regions | 220 ps pin to gate, 100 ps gate to flops | 160.5 to 161.0 ps, 76.0 to 79.2 ps | top-route-16 |
| mce_top cells, own logic | 36,000 locked (size check 1.5 x) | 112,450 of its own logic, buffers and ties aside (FAIL); 144,347 routed with buffers | top-route-16 |
| mce_top setup at placement, SS (*est.*) | within 5% of the period (-47 ps) | clk_core -67.3 ps (FAIL), lclk +387.2 ps | top-route-16 |
| mce_top setup, SS, routed (*est.*) | positive | clk_core -105.1 ps at sign-off on 778 endpoints, output setup -72.7 ps at `trace_out[47]` (FAIL); -73.7 ps on the global route after repair | top-route-16 |
| mce_top hold, FF, routed (*est.*) | positive | -3.0 ps at sign-off on one endpoint, `scan_in[5]` into `u_part0` (FAIL) | top-route-16 |
| mce_top flat timing, lclk setup at SS (*est.*) | positive | +33.6 ps or more on the link inputs (lclk3), flat over both levels; r26 missed by 75.0, 64.1, 62.7 and 53.7 ps (top-route-15) | top-route-16 |
| mce_top flat timing, clk_core (*est.*) | positive | setup -105.1 ps at SS (TNS -19,664.9 ps, FAIL); hold +13.5 ps at SS and -1.3 ps at FF on one endpoint (FAIL) | top-route-16 |
| mce_top global route | no overflow | none | top-route-16 |
| mce_top detailed route | no violation | none after 21 iterations | top-route-16 |
| mce_top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 pass; size, slack, clocks (port registers 110.1 ps from their mean against 47.1, clock slew 87.6 ps at TT on 6 pins) and electrical (513 pins over the slew limit at SS, 2 over the capacitance limit) open | top-route-16 |
| mce_top static IR at the bumps | 2.4% | 1.71% VDD, 1.79% VSS at 323.9 mW (*est.*) | top-route-16 |
| clk_core insertion, both levels | at most 595 ps | 353.0 to 518.1 ps (SS, flat) | top-route-16 |
| clk_core skew, both levels | at most 100 ps | 165.1 ps at SS, 131.8 ps at FF (flat, FAIL); the top's own sinks 144.9 ps, the latest at the SRAM read registers of `u_ib_bank7` | top-route-16 |
| lclk skew within each partition | at most 80 ps | 37.4 ps (SS, flat) | top-route-16 |
| mce_top utilization | 52% +- 3 | 45.7% (FAIL) | top-route-16 |
| mce_top SLVT share | at most 35% | 7.7% | top-route-16 |
| Nets across the band's cut | 2,279 usable tracks in the 69.0 um band | 2,171 on the global route | top-route-16 |
| Die outline | near 2:1, partitions along the north | 440.64 x 239.76 um (1.84:1), 19.44 um taller than the outline derived from the area, all of it in the route band | top-route-13, top-route-8 |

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
| `make ci` | The test command that CI runs on every landing: sign-off's lock, design, bench and mutant checks, the project's own bench runs, line and branch coverage, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make signoff` | Builds both levels to GDS and their hand-off views, runs `signoff run` on both, then the project's own checks: reset X check, scan shift through every chain, physical checks of both levels, flat timing and the cut count |
| `make handoff` | Both levels to GDS, with LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC of each in `build/handoff/` |
| `make bench` | Builds the testbench with Verilator and runs its fifteen runs, with the Gray step check bound into each partition (`BENCH_JOBS` sets the compile jobs, 4 by default) |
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
