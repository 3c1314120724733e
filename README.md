# Toulouse-MCE

Toulouse-MCE is the message channel engine of a co-emulation host interface
chip. It joins four emulator-board links (64 bits each way per 781.25 MHz link
cycle, 50 Gb/s) to the two 256-bit AXI4-Stream ports of the server's PCIe
controller, at a 1.0625 GHz core clock in ASAP7. Each link ends in a hardened
partition (`mce_part`, placed four times) with eight channels, whose clocks
step the emulated design in lockstep with the board. The top (`mce_top`) holds
the channel FIFOs in 16 two-port 128 x 64 SRAMs, the packer and unpacker of
the host streams, the 272-bit trace pipeline and the APB setup port.

<img src="runs/images/top_place_2.png" width="480" alt="mce_top placed: four partitions along the north edge, sixteen SRAMs along the south edge, shaded by cell density">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels have RTL, a passing testbench and
protocol models, and both are placed on their floorplans. The partition meets
timing at placement; the top misses it by about 190 ps in the unpacker and
the packer, and its own logic is about three times the locked cell count. Clock trees, routing and sign-off have not been run.
Each figure names the commit or run that gave it (records in [runs/](runs/)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outbound link rate, workload | at least 196 Gb/s | 197.3 Gb/s | bench `+test=workload`, 590eb34 |
| Inbound link rate, workload | at least 196 Gb/s | 197.3 Gb/s | bench `+test=workload`, 590eb34 |
| Rate with 1-unit messages, in phase | at least 196 Gb/s | 200.0 Gb/s each way (197.8 with 2-unit) | bench `+test=short_in_phase`, 590eb34 |
| Rate with 8-unit messages | at least 196 Gb/s | 197.2 Gb/s each way | bench `+test=long_messages`, 590eb34 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 18 of 20 (90%) | signoff mutants, 574f6bd |
| mce_part cells | 52,000 locked (size check 1.5 x) | 46,055 synthesized, 43,724 placed | part-place-1 |
| mce_part setup at placement, SS | within 5% of the period | clk_core +155.8 ps, lclk +303.2 ps | part-place-1 |
| Gate enable slack (stall loop) | positive | +817 ps or more | part-place-1 |
| mce_part utilization | 58% | 56.9% | part-place-1 |
| mce_part SLVT share | at most 35% | 17.6% | part-place-1 |
| mce_top cells, own logic | 36,000 locked (size check 1.5 x) | 117,674 synthesized, 10,845 of them buffers | top-place-2 |
| mce_top setup at placement, SS | within 5% of the period | clk_core -193.4 ps, lclk +60.8 ps | top-place-2 |
| mce_top utilization | 52% | 55.0% | top-place-2 |
| mce_top SLVT share | at most 35% | 6.3% | top-place-2 |
| Die outline | near 2:1, partitions along the north | 429.84 x 216.0 um (1.99:1) | top-place-1 |

Open items stand in [signoff/pending](signoff/pending) and in the open points
of the specification. In top-place-2 the top's own clk_core flops (19,040)
overflow its nineteen clk_core scan chains by one or two flops each, so the
top needs a 21st scan port pair.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level. Only its
  verdict SIGNOFF PASS means signed off.
- OpenROAD-flow-scripts with Yosys (and its built-in `read_slang`) and
  OpenROAD, and the ASAP7 platform that comes with it.
- Verilator 5 for the testbench.
- Rumur (Debian package `rumur`) and a C compiler for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs on every landing: sign-off's lock, design, bench and mutant checks, the partition through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make model` | Runs the two Murphi models of the link protocol (outside CI, about six minutes) |
| `make part-place`, `make top-place` | Synthesis to global placement of each level |
| `make lint` | Verilator lint of the whole design |

Build results go to `build/`, which may be a link to a cache folder. CI
(`.ci/run`) installs make, Python and git from Debian's packages and takes the
tools above as installed on the machine.
