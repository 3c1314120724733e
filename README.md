# Toulouse-MCE

Toulouse-MCE is the message channel engine of a co-emulation host interface
chip. It joins four emulator-board links (64 bits each way per 781.25 MHz link
cycle, 50 Gb/s) to the two 256-bit AXI4-Stream ports of the server's PCIe
controller, at a 1.0625 GHz core clock in ASAP7. Each link ends in a hardened
partition (`mce_part`, placed four times) with eight channels, whose clocks
step the emulated design in lockstep with the board. The top (`mce_top`) holds
the channel FIFOs in 16 two-port 128 x 64 SRAMs, the packer and unpacker of
the host streams, the 272-bit trace pipeline and the APB setup port.

<img src="runs/images/top_route_21.png" width="480" alt="mce_top of 97b0e1a after its global route (r39 of top-route-21): four partitions along the north edge, sixteen SRAMs along the south edge, placement density shaded">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is frozen at commit 97b0e1a (partition
RTL 41dc7b2): each channel's bank rotation is chosen again when a message
comes into its empty FIFO, in both directions, an inbound fetch whose
header read is refused moves on to another channel once, and both sides of
the partition's crossings are held from flops. The partition of that RTL
signs off whole in both modes (SIGNOFF PASS, top-route-19, and again from
the committed files in top-route-21). 97b0e1a changed
the top only.

The top of 97b0e1a is laid out as r39 (top-route-21) on a die of 438.912 x
243.81 um, whose route band is 4.05 um taller than before: the frozen RTL's
unpacker needed all of M4 through the lower band, and that route's detailed
route did not converge (r32, top-route-20). r39 is placed, its clock tree
is built, and it routes globally without overflow with 95% of M4; its
detailed route held 139 violations after 11 iterations (r29 576 after 7, r32 2,245)
and was still running, and its ECO, whole
sign-off, own checks and hand-off views are still to run. The last finished
layout of the top is r29 of RTL dcf5655 (top-route-18), so the routed
figures of the top below are r29's and, for its sign-off, those of r28 (RTL
dfed89d, top-route-16). r29's detailed route left 9 violations, and its
threshold voltage ECO (`make top-eco-swap`, r29s) read setup -14.1 ps on 7
endpoints and hold -9.4 ps at FF on one direct scan link; its whole
sign-off had not ended when the machine that held the build was replaced.
The top's utilization (47.0% on r29s) lies below the planned
52% +- 3, and its clk_core sinks spread over 104.5 ps against 100 and pclk
over 94.9 ps against 50 (r29s). Figures of the top that rest on the SRAM's
timing are estimates (marked *est.*), because the SRAM has a typical Liberty
view only: both modes derate it by 1.64 late and 0.55 early at every corner,
from the kit's own corner ratios (`scripts/derate_basis.py`). The top's own
logic is about three times the locked cell count. Each figure names the run
that gave it (records in [runs/](runs/)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound and inbound link rate, workload | at least 196 Gb/s | 196.7 Gb/s each way | bench `+test=workload`, 97b0e1a |
| Rate with 1-unit messages, in phase | at least 196 Gb/s | 199.7 Gb/s each way (197.5 with 2-unit); 200.1 in channel order after a skewed pointer history; at least 196.9 over 17 clock phase draws; 199.8 at the two draws that locked the inbound fetches into bank conflicts before 97b0e1a, and 197.1 with 7-unit messages at a third | bench `+test=short_in_phase`, `aligned_short`, `short_phases`, `fetch_refusal`, 97b0e1a |
| Rate with 8-unit messages | at least 196 Gb/s | 196.4 Gb/s each way | bench `+test=long_messages`, 97b0e1a |
| Bench runs | all pass | 19 of 19 | `make bench`, 97b0e1a |
| Mutants caught, top | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 (survivors in signoff/pending) | signoff mutants, 96a87f7 |
| Mutants caught, partition | 85% of 30, 70% of 20 | passes (in the partition's whole sign-off) | top-route-19 |
| Line and branch coverage | at least 90% each | 98.8%, 99.1% | `scripts/coverage.sh`, dcf5655 |
| Four-state reset check | no unknown control output | pass | `scripts/reset_xcheck.sh`, dcf5655 |
| Scan shift, top with partitions | every chain shifts | 70 chains, 2,901 shift cycles, no wrong bit | `make scan-flush`, top-route-17 (r29 placed, partition routed) |
| mce_part sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes | top-route-19, and again from the committed files in top-route-21 |
| mce_part cells | 52,000 locked (size check 1.5 x) | 46,112 synthesized, 47,922 routed | top-route-19 |
| mce_part setup, SS, routed | positive | +102.0 ps | top-route-19 |
| mce_part hold, FF, routed | positive | +7.7 ps | top-route-19 |
| Gate enable slack (stall loop) | positive | +677.9 ps or more | top-route-19 |
| mce_part utilization | 58% +- 3 | 60.8% without taps | top-route-19 |
| mce_part SLVT share | at most 35% | 11.4% | top-route-19 |
| mce_part clk_core, lclk latency | 180 ps, 320 ps | 157.4 to 179.7 ps, 235.7 to 276.2 ps | top-route-19 |
| Trunk budgets, 8 regions | 220 ps pin to gate, 100 ps gate to flops | 160.8 to 189.8 ps, 70.7 to 81.2 ps | top-route-19 |
| mce_top cells, own logic | 36,000 locked (size check 1.5 x) | 112,450 of its own logic, buffers and ties aside (FAIL); 144,347 routed with buffers | top-route-16 (r28, RTL dfed89d) |
| mce_top setup at placement, SS (*est.*) | within 5% of the period (-47 ps) | clk_core -72.3 ps (FAIL), lclk met | top-route-21 (r39) |
| mce_top setup, SS, routed (*est.*) | positive | clk_core -105.1 ps at sign-off on 778 endpoints, output setup -72.7 ps at `trace_out[47]` (FAIL); -73.7 ps on the global route after repair | top-route-16 (r28, RTL dfed89d) |
| mce_top hold, FF, routed (*est.*) | positive | -3.0 ps at sign-off on one endpoint, `scan_in[5]` into `u_part0` (FAIL) | top-route-16 (r28, RTL dfed89d) |
| mce_top flat timing, lclk setup at SS (*est.*) | positive | +43.6 ps or more, flat over both levels | top-route-18 (r29s) |
| mce_top flat timing, clk_core (*est.*) | positive | setup -20.1 ps at SS (TNS -74.2 ps) into the output `scan_out[1]` from `u_part0` (FAIL); hold +12.7 ps at SS and -9.4 ps at FF on one scan link (FAIL) | top-route-18 (r29s) |
| Shift-mode reset bound, flat (*est.*) | 940 ps from `rst_core_n` | met by 117.5 ps at SS (r28 with the partition of dfed89d missed by 6.5 ps) | `make flat-timing-shift-SS`, top-route-18 (r29s) |
| mce_top setup after the Vt ECO, SS (*est.*) | positive | -14.1 ps on 7 endpoints, hold -9.4 ps at FF on one direct scan link, read in a new session on r29s; clk_core 373.3 to 477.8 ps, skew 104.5 ps; pclk 228.9 to 323.8 ps, skew 94.9 ps | top-route-18 (r29s, no whole sign-off) |
| mce_top global route | no overflow | none with 95% of M4 on the 73.0 um band; setup -108.8 ps, hold +11.2 ps after repair and legalization | top-route-21 (r39) |
| mce_top detailed route | no violation | r39 held 139 violations after 11 of its 30 iterations and was still running (top-route-21); the last finished route, r29 of dcf5655, left 9 violations after 30 iterations (FAIL, top-route-18); r32 held 2,044 after 8 on the lower band (top-route-20) | top-route-21 (r39) |
| mce_top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 pass; size, slack, clocks (port registers 110.1 ps from their mean against 47.1, clock slew 87.6 ps at TT on 6 pins) and electrical (513 pins over the slew limit at SS, 2 over the capacitance limit) open | top-route-16 (r28, RTL dfed89d) |
| mce_top static IR at the bumps | 2.4% | 1.71% VDD, 1.79% VSS at 323.9 mW (*est.*) | top-route-16 (r28, RTL dfed89d) |
| clk_core insertion, both levels | at most 595 ps | 353.0 to 518.1 ps (SS, flat) | top-route-16 (r28, RTL dfed89d) |
| clk_core skew, both levels | at most 100 ps | 113.7 ps at SS, 112.6 ps at FF (flat, FAIL); the top's own sinks 104.5 ps (FAIL) | top-route-18 (r29s) |
| lclk skew within each partition | at most 80 ps | 37.4 ps (SS, flat) | top-route-16 (r28, RTL dfed89d) |
| mce_top utilization | 52% +- 3 | 47.0% (FAIL) | top-route-18 (r29s) |
| mce_top SLVT share | at most 35% | 11.7% | top-route-18 (r29s) |
| Nets across the band's cut | 2,392 usable tracks in the 73.0 um band | 2,376 on the global route, 59 of them clock nets (PASS) | top-route-21 (r39) |
| Die outline | near 2:1, partitions along the north | 438.912 x 243.81 um (1.80:1); the route band grew by 8.64, 10.8 and 4.05 um beyond the outline derived from the area | top-route-13, top-route-21 |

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
