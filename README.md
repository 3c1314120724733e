# Toulouse-MCE

Toulouse-MCE is the message channel engine of a co-emulation host interface
chip. It joins four emulator-board links (64 bits each way per 781.25 MHz link
cycle, 50 Gb/s) to the two 256-bit AXI4-Stream ports of the server's PCIe
controller, at a 1.0625 GHz core clock in ASAP7. Each link ends in a hardened
partition (`mce_part`, placed four times) with eight channels, whose clocks
step the emulated design in lockstep with the board. The top (`mce_top`) holds
the channel FIFOs in 16 two-port 128 x 64 SRAMs, the packer and unpacker of
the host streams, the 272-bit trace pipeline and the APB setup port.

<img src="runs/images/top_route_17.png" width="480" alt="mce_top of dcf5655 after its global route (r29 of top-route-17): four partitions along the north edge, sixteen SRAMs along the south edge, placement density shaded">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at commit dcf5655 (partition
RTL 41dc7b2): each channel's bank rotation is chosen again when a message
comes into its empty FIFO, in both directions, and both sides of the
partition's crossings are held from flops. Both levels of that RTL are being
laid out with the flow of 9cbc5b8 (top-route-17, variant r29 of the top).

The partition signs off whole in both modes (SIGNOFF PASS). The new top is
placed, its clock tree is built and its global route ends without overflow;
its detailed route had not ended when this status was written, so the top's
routed, signed-off and flat figures below are still those of r28 (RTL
dfed89d, top-route-16), before any ECO. On r28 the top misses setup by 105.1
ps at SS and hold by 3.0 ps at FF, its clk_core sinks spread over 144.9 ps,
and its utilization (45.7%) lies below the planned 52% +- 3. The top's last
stage is now a threshold voltage ECO that keeps the routing (`make
top-eco-swap`); tried on r28, it took setup to -47.4 ps and the clk_core
sinks to 373.2 to 489.8 ps (skew 116.7 ps), but it has not run on r29 and its
result has no whole sign-off. Figures of the top that rest on the SRAM's
timing are estimates (marked *est.*), because the SRAM has a typical Liberty
view only: both modes derate it by 1.64 late and 0.55 early at every corner,
from the kit's own corner ratios (`scripts/derate_basis.py`). The top's own
logic is about three times the locked cell count. Each figure names the run
that gave it (records in [runs/](runs/)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound link rate, workload | at least 196 Gb/s | 197.6 Gb/s each way | bench `+test=workload`, dcf5655 |
| Rate with 1-unit messages, in phase | at least 196 Gb/s | 200.0 Gb/s each way (198.5 with 2-unit); 200.1 in channel order after a skewed pointer history; at least 197.1 over 17 clock phase draws | bench `+test=short_in_phase`, `aligned_short`, `short_phases`, dcf5655 |
| Rate with 8-unit messages | at least 196 Gb/s | 197.4 Gb/s each way | bench `+test=long_messages`, dcf5655 |
| Bench runs | all pass | 18 of 18 | `make bench`, dcf5655 |
| Mutants caught, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 (survivors in signoff/pending) | signoff mutants, 96a87f7 |
| Mutants caught, partition | 85% of 30, 70% of 20 | passes (in the partition's whole sign-off) | top-route-17 |
| Line and branch coverage | at least 90% each | 98.8%, 99.1% | `scripts/coverage.sh`, dcf5655 |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.sh`, dcf5655 |
| Scan shift, top with partitions | every chain shifts | 70 chains, 2,901 shift cycles, no wrong bit | `make scan-flush`, top-route-17 (r29 placed, partition routed) |
| mce_part sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes | top-route-17 |
| mce_part cells | 52,000 locked (size check 1.5 x) | 46,112 synthesized, 47,922 routed | top-route-17 |
| mce_part setup, SS, routed | positive | +102.0 ps | top-route-17 |
| mce_part hold, FF, routed | positive | +7.7 ps | top-route-17 |
| Gate enable slack (stall loop) | positive | +677.9 ps or more | top-route-17 |
| mce_part utilization | 58% +- 3 | 60.8% without taps | top-route-17 |
| mce_part SLVT share | at most 35% | 11.4% | top-route-17 |
| mce_part clk_core, lclk latency | 180 ps, 320 ps | 157.4 to 179.7 ps, 235.7 to 276.2 ps | top-route-17 |
| Trunk budgets, 8 regions | 220 ps pin to gate, 100 ps gate to flops | 160.9 to 188.2 ps, 70.7 to 74.8 ps | top-route-17 |
| mce_top cells, own logic | 36,000 locked (size check 1.5 x) | 112,450 of its own logic, buffers and ties aside (FAIL); 144,347 routed with buffers | top-route-16 (r28, RTL dfed89d) |
| mce_top setup at placement, SS (*est.*) | within 5% of the period (-47 ps) | clk_core -77.5 ps (FAIL), lclk +385.2 ps | top-route-17 (r29) |
| mce_top setup, SS, routed (*est.*) | positive | clk_core -105.1 ps at sign-off on 778 endpoints, output setup -72.7 ps at `trace_out[47]` (FAIL); -73.7 ps on the global route after repair | top-route-16 (r28, RTL dfed89d) |
| mce_top hold, FF, routed (*est.*) | positive | -3.0 ps at sign-off on one endpoint, `scan_in[5]` into `u_part0` (FAIL) | top-route-16 (r28, RTL dfed89d) |
| mce_top flat timing, lclk setup at SS (*est.*) | positive | +33.6 ps or more on the link inputs (lclk3), flat over both levels; r26 missed by 75.0, 64.1, 62.7 and 53.7 ps (top-route-15) | top-route-16 (r28, RTL dfed89d) |
| mce_top flat timing, clk_core (*est.*) | positive | setup -105.1 ps at SS (TNS -19,664.9 ps, FAIL); hold +13.5 ps at SS and -1.3 ps at FF on one endpoint (FAIL) | top-route-16 (r28, RTL dfed89d) |
| Shift-mode reset bound, flat (*est.*) | 940 ps from `rst_core_n` | met by 72.6 ps (r28 top after its Vt ECO with the partition of 41dc7b2; r28 with its own partition missed by 6.5 ps) | `make flat-timing-shift-SS`, top-route-17 |
| mce_top setup after the Vt ECO, SS (*est.*) | positive | -47.4 ps (TNS -328.2 ps), hold -3.0 ps, read in a new session on r28s; clk_core 373.2 to 489.8 ps, skew 116.7 ps; pclk 228.8 to 339.2 ps, skew 110.4 ps | top-route-17 (r28s, no whole sign-off) |
| mce_top global route | no overflow | none; setup -46.9 ps, hold -5.3 ps after repair and legalization | top-route-17 (r29) |
| mce_top detailed route | no violation | none after 21 iterations | top-route-16 (r28, RTL dfed89d) |
| mce_top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 pass; size, slack, clocks (port registers 110.1 ps from their mean against 47.1, clock slew 87.6 ps at TT on 6 pins) and electrical (513 pins over the slew limit at SS, 2 over the capacitance limit) open | top-route-16 (r28, RTL dfed89d) |
| mce_top static IR at the bumps | 2.4% | 1.71% VDD, 1.79% VSS at 323.9 mW (*est.*) | top-route-16 (r28, RTL dfed89d) |
| clk_core insertion, both levels | at most 595 ps | 353.0 to 518.1 ps (SS, flat) | top-route-16 (r28, RTL dfed89d) |
| clk_core skew, both levels | at most 100 ps | 165.1 ps at SS, 131.8 ps at FF (flat, FAIL); the top's own sinks 144.9 ps, the latest at the SRAM read registers of `u_ib_bank7` | top-route-16 (r28, RTL dfed89d) |
| lclk skew within each partition | at most 80 ps | 37.4 ps (SS, flat) | top-route-16 (r28, RTL dfed89d) |
| mce_top utilization | 52% +- 3 | 45.7% (FAIL) | top-route-16 (r28, RTL dfed89d) |
| mce_top SLVT share | at most 35% | 7.7% | top-route-16 (r28, RTL dfed89d) |
| Nets across the band's cut | 2,279 usable tracks in the 69.0 um band | 2,423 on the global route (FAIL) | top-route-17 (r29) |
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
| `make bench` | Builds the testbench with Verilator and runs its eighteen runs, with the Gray step and reset level checks bound into each partition (`BENCH_JOBS` sets the compile jobs, 4 by default) |
| `make coverage`, `make reset-xcheck`, `make scan-flush` | The function checks of the project's own |
| `make physical-part`, `make physical-top`, `make flat-timing`, `make cut-count` | The physical and timing checks of the project's own, on the final databases |
| `make model` | Runs the two Murphi models of the link protocol (outside CI, about six minutes) |
| `make part-place`, `make part-final`, `make top-place`, `make top-final` | Each level to placement or to GDS |
| `make top-eco-swap` | The top's last stage, on the finished top's extracted layout: clock latency balance, SLVT swaps on the paths that miss setup and slower thresholds on the cells of paths that miss hold, by threshold swaps that keep placement and wires; then finish and GDS, in the variant `base_eco` (`TOP_ECO_VARIANT`) that sign-off, the hand-off views and the own checks read. `MCE_ECO_CLOCK_RETAP="pclk 15"` and `MCE_ECO_CAP_BUFFER=BUFx4_ASAP7_75t_SL` add, ahead of the swaps, pclk's late subtrees moved to a higher tap and a buffer for each output pin over its capacitance limit, with the changed nets routed again; they are off, because the router's pass then covers the whole die |
| `make top-eco`, `make top-eco-route` | The earlier ECO, with repair by new cells and a second detailed route from the global route (about two hours more); `TOP_ECO_STAGE=top-eco` makes it the last stage again. It is outside CI and `make signoff`; it last ran at commit e983bc0, on r26, and did not finish its route (top-route-15) |
| `flow/top_overlapped.sh VARIANT` | The top as a flow variant of its own, started while `make part-final` routes the partition, reading each stage's partition views as they appear |
| `make lint` | Verilator lint of the whole design |

The patches in `runs/patches/` are synthesis experiments of top-place-8 and top-place-9; they apply to commit a1f29ee and are outside the build and CI.

Build results go to `build/`, which may be a link to a cache folder. CI
(`.ci/run`) installs make, Python and git from Debian's packages and takes the
tools above as installed on the machine.
