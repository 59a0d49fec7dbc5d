# Dittany-DEMOD

Dittany-DEMOD is the multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator of a long-range IoT gateway SoC. It listens on all 40 LE channels and all 16 802.15.4 channels at once: the channelizer sends 48 streams of 12-bit I/Q at 16 MS/s each on one AXI4-Stream, and the block returns decoded, CRC-checked frames on a 64-bit AXI4-Stream, configured over AHB-Lite. It is one flat macro (`demod`) on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros.

![Routed layout of run 009](doc/routed.png)

The picture is the routed layout of run 009 (signal and clock wires over the cells; fill and the supply grid left out). Runs 010 and 011 gave the same router passes and the same wire length to the nanometre, and run 011 changed no wire after routing. The three context macros sit at the north-west, the six window macros along the north centre over the correlator, and the traceback macro at the north-east. Samples enter on the west edge and frames leave on the east edge. The placement coloured by unit is in `doc/placement_units.png` (run 005).

## Status

**SIGNOFF PASS** from one `make signoff NUM_CORES=14` in a clean clone of commit 02bbdae (run 011, 22:59 to 01:16, exit status 0): `SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with an empty signoff/pending, and all eleven of our own checks passed. RTL is frozen (commit 0c7492c, outline fixed by commit 447f950). Later commits change only documents and run records.

Run 010, the same command on a clean clone of commit 13e9f00, had also given SIGNOFF PASS, with hold at FF met by only 0.63 ps. In run 011 the ECO stage gives 383 launching cells of short paths their RVT twins (same outline and pins, no wire changed) wherever 30 ps of setup stays, which raised hold at FF to +6.9 ps for 4 ps of setup at SS (run record 011). This keeps the 4 to 6 ps of hold that the sign-off command's guide reports a block can lose in flat timing at the top on this kit.

What stays open, not a sign-off check:

- **ECO routing**: the ECO stage's repair with rerouting (`ECO=1`) stays off: a second detailed route of any routed database of this block reports about 1,772 M1 and M2 spacing markers, even with nothing changed (run record 006). Only repairs that change no wire run by default.

Closed in runs 007 to 011: every hold miss of run 006 (SRAM inputs, traceback slots, the scan ports in both modes), the port buffers at the scan inputs, the slew miss of run 007 (global route's design repair now aims 20% under the limits; worst slew 264 ps against 320), the last hold miss (ECO threshold-voltage swap, run 009), the Liberty view (read at each output pin's own capacitance, all 46 compared values agree with flat timing within 0.01 ps at SS and FF; integration note, Checks), the clean rebuild (run 010) and the hold margin at FF (run 011). `make signoff` runs both view checks (LEF, Liberty); both passed in runs 008 to 011.

## Release 1.0

Release 1.0 is commit 627213a, whose flow, RTL and constraints equal those of commit 02bbdae. Its figures are those of run 011:

- `make signoff NUM_CORES=14` from a clean clone of 02bbdae (22:59 to 01:16): `SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and 11 of 11 own checks passed.
- `signoff run --record` on that database wrote `runs/signoff.csv` (commit 627213a).
- `signoff run signoff/demod.toml --release -j 14 -D build=build/demod` in that clone at commit 627213a (01:40 to 01:58): `SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the record's 16 of 16 items passed.

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode and the pin order file) are built by `make views`, which `make signoff` runs, and are not committed. Figures that rest on the typical-only SRAM views (timing through the SRAMs, power and IR drop) are estimates (integration note, SRAM views).

The figures below are those of run 011 (flow commit 02bbdae, frozen RTL 0c7492c) unless a row names another run.

| Target (requirement) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 MS/s | 768 MS/s (`bench_sample_msps`) | run 011 sign-off |
| Bench runs | all pass | 13 of 13 items | run 011 sign-off |
| Mutants | 85% of 30, 70% of 20 | passed; 3 control survivors listed by the tool (100, 101, 108); 100% and 85% in run 006 | run 011 sign-off |
| Coverage | 90% of lines and branches | passed (3 of 3 items); 99.3% of lines, 98.2% of branches in run 006 | run 011 sign-off |
| Size | about 50,000 cells | 77,007 cells after synthesis at H = 2; 84,580 after routing (without fill) | run 011 sign-off |
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup +37.8 ps (func, SS, extracted; `frame_tready` to the output FIFO); +156.9 ps at TT, +213.7 ps at FF; shift +4.55 ns | run 011 sign-off |
| Fabric clock, 75 ps | 400 MHz | met (inside the setup figure above) | run 011 sign-off |
| Hold, every mode and corner | met | met: +21.6 ps at SS, +12.1 ps at TT, +6.9 ps at FF in both modes (+0.63 ps at FF in run 010, before the swaps for margin) | run 011 sign-off |
| Clocks | tree built, slew, port-register spread | pass: core_clk mean arrival 318 ps at SS, skew 79.7 ps, port skew 30.7 ps at SS (fabric_clk 4.2 ps), clock slew 36.5 ps at TT | run 011 sign-off |
| Utilization at start | 46% | 46% with scan flops; 49% of the core after routing (16,552 um2 design area) | run 005; run 008 |
| Outline | 3:2, long side east-west, fixed at RTL freeze | die 229.608 x 153.090 um (35,151 um2), core 225.288 x 148.770 um (33,516 um2) | run 006; the same die and core area in run 008 |
| Electrical | Liberty's slew, capacitance and fanout | met: worst slew 264.2 ps at FF (at most 320), worst capacitance 17.4 fF (at most 23.04); a buffer at every port | run 011 sign-off |
| Routing | no violation, no open or short | 0 router markers and 0 opens on 84,812 nets, 449,454 um of wire (M2 105,021, M3 166,561 um); 0 antenna violations | run 011 sign-off |
| DRC | the flow's deck, no rule beyond a stock block's | 0 judged markers on 74 of 368 windows | run 011 sign-off |
| LVS | every pin on its net | pass (traced from the GDS; the SRAMs are black boxes) | run 011 sign-off |
| Static IR drop (requirement) | 2% per rail | 1.14% on VDD (8.0 mV at `u_context.u_back_ram`), 1.09% on VSS; estimate, since the SRAM power is the specification's | run 011 sign-off |
| Power | as reported | 112.3 mW at the workload, 80.5 mW of it the SRAM figures (estimates) | run 011 sign-off |
| SLVT share | at most 25% | 4,507 of 84,580 cells (5.3%) after global route; the check passed on the final database | run 008 |
| Scan | ten chains within 5% | 10 chains of 1,616 to 1,617 flops, 4 lockup latches (run 006); chain balance and the shift simulation through all ten chains on the final netlist pass (run 008) | `make scan-shift chain-balance` |
| Context loop (requirement 7) | within 48 cycles | 23 cycles at the context macros on the final netlist (run 006); passes in run 008 | `make context-loop` |
| M7 reserved tracks (requirement 9) | no shape | 0 shapes on 1,196 reserved tracks in the routed GDS (run 006); passes in run 008 | `make m7-tracks` |
| Port-register skew | within the limit of the mean | sample 18.5, frame 11.6, AHB 8.7 ps at SS; 13.9, 9.8, 5.9 ps at FF (run 006); passes at SS and FF in run 008 | `make port-skew` |
| Equivalence, RTL match, structure, crossings, gate-level simulation | sign-off bars | pass on the final netlist (gate-level simulation 18 of 18 items) | run 011 sign-off |

Known shortfalls:

- `FREQ_HYPOTHESES` is 2 (run 001), so the acquisition range is +/- 31.25 kHz for LE Coded against the Bluetooth allowance of +/- 150 kHz, and +/- 62.5 kHz for 802.15.4 against 40 ppm at 2480 MHz (+/- 99.2 kHz). The reference model decodes reliably within about +/- 25 kHz (LE) and +/- 60 kHz (802.15.4).
- The synthesized size (77,007 cells) is well above the planned 50,000 cells, and the tree and hold repair add about 6,000 more.
- The detailed router takes 1 hour 6 minutes on 14 threads of this machine (38 GB peak) for this block (run 008); run 007 took 2 hours 45 minutes on the machine before.
- The block has no decap cells (integration note, Not checked).
- The bench takes about 200 s of processor time over its nine runs, against the 40 s that the sign-off tool suggests.

Every open item stands in `signoff/pending` with its figure. The design is flat, so its flat timing is the sign-off command's own timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM, clock-gate and synchronizer wrappers |
| `model/` | bit-exact Python reference model, transmitter, case generator, pytest self-tests |
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `tb/` | self-checking top-level testbench, SRAM models, unit benches in `tb/unit/`, gate-level check benches in `tb/gate/` |
| `flow/` | ORFS synthesis settings, constraints by mode, own Tcl stages from floorplan, scan, power grid and placement to clock tree, routing, fill, GDS and the hand-off views |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration, design review, verification |
| `runs/` | run table and run records |
| `scripts/` | own checks, the sign-off driver and the CI driver |

## Tools

The project needs the installed tools of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick (pictures only), Python 3.11 with numpy and pytest, and the sign-off command `signoff`. Only a SIGNOFF PASS from `signoff` is a sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests and `signoff --only lock,design,bench,coverage,mutants` beside synthesis, floorplan, scan swap, power grid, global placement, `signoff --early`, the floorplan check, scan stitch and the scan check |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's pytest suite |
| `make bench` | `signoff --only lock,design,bench` |
| `make synth floorplan scan_swap pdn place scan_stitch detail_place cts global_route detail_route eco finish gds` | the flow stages, each saving its database in `build/demod/`; `make gds` builds everything up to `final.gds`; `ECO=1` turns on the repair in the ECO stage |
| `make pictures` | `doc/routed.png` and `doc/placement_units.png` from the final and the detailed-placement databases |
| `make views` | the hand-off views from `final.odb`: LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode, pin order file (integration note) |
| `make check_views` | the LEF read back with the technology LEF and held to the layout and the reserved tracks; the Liberty views against flat timing at a few ports of each interface |
| `make signoff` | the GDS and the views, then `signoff run signoff/demod.toml` on every check in both modes, then our own checks (`scripts/signoff.sh`) |
| `make check_floorplan`, `make check_scan` | hold the placed design to the floorplan and scan targets |
| `make scan-shift four-state context-loop` | our gate-level checks on `final.v`: a shift through all ten chains, a four-state run, the context loop's latency |
| `make m7-tracks slvt-share port-skew chain-balance utilization` | our layout checks on `final.odb`, `final.gds` and the LEF |

`make ci` took 9 minutes from a clean clone of commit b77d18c with an empty HOME (10 steps passed; 02:08:25 to 02:17:38), 9 minutes from a clean clone of commit 3cc0211 (10 steps passed), 8.5 minutes from a clean clone of commit b5bff6a with an empty HOME (10 steps passed; log 14:11:37 to 14:20:08, beside the synthesis of run 008), 19 minutes on commit 0cfb25a, 17.7 minutes on commit a521eeb and 15.9 minutes on commit 8c49bec. `make signoff` ran as one command from a clean checkout in run 007 (4 hours 41 minutes on 14 threads), in run 008 (on 14 threads: 18 minutes to the clock tree in its first start, then 1 hour 50 minutes from global route to the end), in run 010 (on 14 threads: 2 hours 10 minutes in one start, 1 hour 5 minutes of it in detailed route) and in run 011 (2 hours 17 minutes). `build/` should be a link to a folder outside the checkout (for example under `/var/cache`). Stages redo themselves only when the content of their inputs changes, and the same inputs give the same databases.
