# Dittany-DEMOD

Dittany-DEMOD is the multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator of a long-range IoT gateway SoC. It listens on all 40 LE channels and all 16 802.15.4 channels at once: the channelizer sends 48 streams of 12-bit I/Q at 16 MS/s each on one AXI4-Stream, and the block returns decoded, CRC-checked frames on a 64-bit AXI4-Stream, configured over AHB-Lite. It is one flat macro (`demod`) on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros.

![Placed layout](doc/layout_placed.png)

The picture is the placed design of run 002 (commit given in the table below): the ten macros in the north band, the correlator under the window macros, samples entering west and frames leaving east.

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete at full size, and every bench run passes on the RTL. The layout has been taken through detailed placement only. Clock trees, routing, GDS, the hand-off views and the full sign-off run are open.

| Target (requirement) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 MS/s | 768 MS/s (`bench_sample_msps`) | `signoff --only bench`, workload run, RUNREF |
| Bench runs | all pass | 9 of 9 | same |
| Size | about 50,000 cells | SYNTHCELLS cells after synthesis at H = 2 | run 002 |
| Core clock at SS, 5% OCV | 1.0 GHz | WNSREF | run 002, placed, ideal clocks |
| Fabric clock | 400 MHz | FABREF | run 002, placed |
| Utilization at start | 46% | UTILREF | run 002 |
| Outline | 3:2 | DIEREF | run 002 |
| SLVT share | at most 25% | SLVTREF | run 002 |
| Hold at FF, IR drop, DRC, LVS, antennas | as specified | not run | open |
| M7 reserved tracks (requirement 9) | no shape | blocked in the floorplan, not yet counted on a routed layout | open |
| Context loop (requirement 7) | within 48 cycles | 23 cycles, RTL assertion in every bench run | RTL |
| Scan (ten chains within 5%) | as specified | not inserted yet | open |
| Mutants, coverage, gate-level simulation | sign-off bars | see `signoff/pending` | open |

Known shortfalls:

- `FREQ_HYPOTHESES` is 2 (run 001), so the acquisition range is +/- 31.25 kHz for LE Coded against the Bluetooth allowance of +/- 150 kHz, and +/- 62.5 kHz for 802.15.4 against 40 ppm at 2480 MHz (+/- 99.2 kHz). The reference model decodes reliably within about +/- 25 kHz (LE) and +/- 60 kHz (802.15.4).
- The synthesized size is well above the planned 50,000 cells (run 001).

Every open item stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM, clock-gate and synchronizer wrappers |
| `model/` | bit-exact Python reference model, transmitter, case generator, pytest self-tests |
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `tb/` | self-checking top-level testbench, SRAM models, unit benches in `tb/unit/` |
| `flow/` | ORFS synthesis settings, constraints by mode, own Tcl stages from floorplan to detailed placement |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and run records |
| `scripts/` | own checks and the CI driver |

## Tools

The project needs the installed tools of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with numpy and pytest, and the sign-off command `signoff`. Only a SIGNOFF PASS from `signoff` is a sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI test command (called by `.ci/run`): model tests, `signoff --only lock,design,bench,mutants`, synthesis, floorplan, power grid, global placement, `signoff --early` and the floorplan check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's pytest suite |
| `make bench` | `signoff --only lock,design,bench` |
| `make synth floorplan pdn place detail_place` | the flow stages, each saving `build/demod/N_stage.odb` |
| `make check_floorplan` | holds the placed design to the floorplan targets |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`). Stages redo themselves only when the content of their inputs changes.
