# Dittany-DEMOD

Dittany-DEMOD is the multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator of a long-range IoT gateway SoC. It listens on all 40 LE channels and all 16 802.15.4 channels at once: the channelizer sends 48 streams of 12-bit I/Q at 16 MS/s each on one AXI4-Stream, and the block returns decoded, CRC-checked frames on a 64-bit AXI4-Stream, configured over AHB-Lite. It is one flat macro (`demod`) on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros.

![Placed layout](doc/layout_placed.png)

The picture is the placed design of run 003 (RTL of commit 8f2fab0, flow of commit f4868be): the ten macros in a band along the north edge with their pin edges facing shared channels, and the logic below them. Samples enter on the west edge and frames leave on the east edge.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete at full size. Every bench run passes on the RTL and on the RTL as Yosys reads it, the mutant bars are met, and coverage reaches 99.3% of lines and 98.1% of branches. The layout has been taken through scan insertion and detailed placement only. Clock trees, routing, GDS, the hand-off views, the full sign-off run and RTL freeze are open.

| Target (requirement) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 MS/s | 768 MS/s (`bench_sample_msps`) | `signoff --only lock,design,bench`, workload run, commit 87f43e1 |
| Bench runs | all pass | 9 of 9 | same |
| Mutants | 26 of 30, 14 of 20 | both draws pass | `signoff --only mutants`, commit 87f43e1 |
| Size | about 50,000 cells | 81,277 cells after synthesis at H = 2 (109,611 at H = 4) | runs 001 and 003 |
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | +40.7 ps setup slack after detailed placement, ideal clocks | run 003 |
| Fabric clock, 75 ps | 400 MHz | +1,092 ps setup slack, ideal clocks | run 003 |
| Utilization at start | 46% | 46.03% with scan flops | run 003 |
| Outline | 3:2, long side east-west | die 231.228 x 154.170 um | run 003 |
| Global route overflow | none | 0 on every layer | run 003 |
| SLVT share | at most 25% | 4.0% | run 003 |
| Pins and macro band | as planned | floorplan check passes | run 003 |
| Scan | ten chains within 5% | 10 chains of 1,608 to 1,609 flops, 4 lockup latches, scan check passes | run 003 |
| Context loop (requirement 7) | within 48 cycles | 23 cycles, RTL assertion in every bench run | RTL |
| M7 reserved tracks (requirement 9) | no shape | every reserved track blocked, no supply shape on one; not yet counted on a routed layout | run 003 |
| Hold at FF, IR drop, DRC, LVS, antennas, shift-mode timing | as specified | not run | open |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches | `signoff --only coverage`, commit 865180b |
| Gate-level simulation, equivalence, crossings | sign-off bars | not run | open |

Known shortfalls:

- `FREQ_HYPOTHESES` is 2 (run 001), so the acquisition range is +/- 31.25 kHz for LE Coded against the Bluetooth allowance of +/- 150 kHz, and +/- 62.5 kHz for 802.15.4 against 40 ppm at 2480 MHz (+/- 99.2 kHz). The reference model decodes reliably within about +/- 25 kHz (LE) and +/- 60 kHz (802.15.4).
- The synthesized size is well above the planned 50,000 cells (runs 001 and 003).
- The bench takes about 170 s of processor time over its nine runs, well over the 40 s that the sign-off tool suggests.

Every open item stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM, clock-gate and synchronizer wrappers |
| `model/` | bit-exact Python reference model, transmitter, case generator, pytest self-tests |
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `tb/` | self-checking top-level testbench, SRAM models, unit benches in `tb/unit/` |
| `flow/` | ORFS synthesis settings, constraints by mode, own Tcl stages from floorplan, scan and power grid to detailed placement |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
| `scripts/` | own checks and the CI driver |

## Tools

The project needs the installed tools of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with numpy and pytest, and the sign-off command `signoff`. Only a SIGNOFF PASS from `signoff` is a sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests and `signoff --only lock,design,bench,coverage,mutants` beside synthesis, floorplan, scan swap, power grid, global placement, `signoff --early`, the floorplan check, scan stitch and the scan check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's pytest suite |
| `make bench` | `signoff --only lock,design,bench` |
| `make synth floorplan scan_swap pdn place scan_stitch detail_place` | the flow stages, each saving its database in `build/demod/` |
| `make check_floorplan`, `make check_scan` | hold the placed design to the floorplan and scan targets |

`make ci` took 21.5 minutes from a clean clone (commit 865180b, 14 cores in two lanes). `build/` should be a link to a folder outside the checkout (for example under `/var/cache`). Stages redo themselves only when the content of their inputs changes, and the same inputs give the same databases.
