# Dittany-DEMOD

Dittany-DEMOD is the multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator of a long-range IoT gateway SoC. It listens on all 40 LE channels and all 16 802.15.4 channels at once: the channelizer sends 48 streams of 12-bit I/Q at 16 MS/s each on one AXI4-Stream, and the block returns decoded, CRC-checked frames on a 64-bit AXI4-Stream, configured over AHB-Lite. It is one flat macro (`demod`) on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros.

![Routed layout of run 013](doc/routed.png)

The picture is the routed layout of run 013 (signal and clock wires over the cells; fill cells and the supply grid left out). The three context macros sit at the north-west, the six window macros along the north centre over the correlator, and the traceback macro at the north-east. Samples enter on the west edge and frames leave on the east edge. The placement coloured by unit is in `doc/placement_units.png` (run 005).

## Status

Release 1.1 is signed off: one `make signoff NUM_CORES=14` in a clean clone of commit 32d3416 (run 013) gave `SIGNOFF PASS demod: 29 passed`, with an empty signoff/pending, and all eleven of our own checks passed. It adds decap cells, spare cells and an ECO route to release 1.0, on the same frozen RTL (commit 0c7492c) and outline. The flow at the current commit differs from release 1.1's only in the ECO and finish stages: the ECO route now routes a repair by one detailed route of the whole database (`ECO_ROUTE=full`, the default since commit 119f17d). In run 015 it routed a hold repair of 341 buffers on a routed database of release 1.1's flow to 0 router markers, and `make signoff ECO_HOLD_MARGIN=9` then gave SIGNOFF PASS (28 passed; the lock check was not applicable in that clone, which did not stand beside the locked copy) and 11 of 11 own checks. One `make signoff NUM_CORES=14` in a clean clone of commit 119f17d beside the locked copy (run 016) gave `SIGNOFF PASS demod: 29 passed` and 11 of 11 own checks, with the same figures as release 1.1's flow on that machine; its routed database is bit for bit run 014's, and its ECO stage needed only swaps. Run records are in `runs/`, one for each run, and `runs/runs.csv` lists them.

Open, and not a sign-off check:

- `FREQ_HYPOTHESES` is 2 (run 001), so the acquisition range is +/- 31.25 kHz for LE Coded against the Bluetooth allowance of +/- 150 kHz, and +/- 62.5 kHz for 802.15.4 against 40 ppm at 2480 MHz (+/- 99.2 kHz). The reference model decodes reliably within about +/- 25 kHz (LE) and +/- 60 kHz (802.15.4).
- The synthesized size (77,007 cells) is well above the planned 50,000 cells, and the tree, the hold repair and the spare cells bring it to 85,507 (run 013).
- The bench's nine runs take 176 s of simulation (run 013), against the 40 s that the sign-off tool suggests.
- Dynamic drop is not judged. The decaps rest on the derivation in the integration note (Decoupling), and their capacitance is an estimate.
- The ECO route of a real repair reroutes the whole block, about an hour on 14 threads (run 015). Its first try there stopped in its third pass with DRT-1231 on two pins of untouched nets, and the stage then destroyed those nets' wires too and routed again, as the sign-off command's closing guide advises; the repeat ended clean. The faster held route (`ECO_ROUTE=held`), which routes only the touched nets against the others held as special wiring, leaves M2 and M3 corner-to-corner spacing markers against that wiring, and its own check stops the stage on them (run record 014). No change has used the spare cells yet.
- The SRAM macros have typical views only, so timing through them, power and IR drop are estimates (integration note, SRAM views).
- The same inputs give the same databases on one machine (runs 010 and 011). Run 013 ran on another machine of this kind (Debian 13, OpenROAD 26Q2), where the same global-route stage gave 1,849 hold buffers and 18,551 decaps against 1,857 and 18,550 in the trial of run 012 on the machine before. On a third machine, the flow of release 1.0 gave 21,999 router markers after the first pass (run 011: 21,780), 366 threshold-voltage swaps (383), setup +35.6 ps at SS (+37.8), hold +6.74 ps at FF (+6.9) and 449,392 um of wire (449,454), also with SIGNOFF PASS. Run 014, on a machine of this kind with AMD EPYC cores, gave 1,857 hold buffers and 18,550 decaps, 21,782 router markers after the first pass, 451,030 um of wire, and, with the flow of commit c65ec1c, setup +22.9 ps at SS and hold +6.7 ps at FF. Figures from another machine can differ by that much.

## Releases

| Release | Commit | Flow and RTL | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.1 | f28a914 | flow of commit 32d3416, RTL 0c7492c | run 013: SIGNOFF PASS, 29 passed, 11 of 11 own checks | SIGNOFF PASS, 29 passed, record 16 of 16 |
| 1.0 | 627213a | flow of commit 02bbdae, RTL 0c7492c | run 011: SIGNOFF PASS, 29 passed, 11 of 11 own checks | SIGNOFF PASS, 29 passed, record 16 of 16 |

`signoff run --record` wrote `runs/signoff.csv` from each release's database. Release 1.0 can be rebuilt with `git checkout 627213a` and `make gds views NUM_CORES=14`. Its sign-off configuration predates the outline goals of the current locked limits, so `signoff lock`, and with it `make signoff`, fails in that checkout against the current lock.

The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode and the pin order file) are built by `make views`, which `make signoff` runs, and are not committed.

## Targets

The figures below are those of run 013 (flow commit 32d3416, frozen RTL 0c7492c) unless a row names another run. Run 011 is release 1.0.

| Target (requirement) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 MS/s | 768 MS/s (`bench_sample_msps`) | run 013 sign-off |
| Bench runs | all pass | 13 of 13 items | run 013 sign-off |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, and 20 of 20 in control logic (1 other proved equivalent) | run 013 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | run 013 sign-off |
| Size | about 50,000 cells | 77,007 cells after synthesis at H = 2; 85,507 placed after routing (fill and decaps aside, 864 spare cells in) | run 013 sign-off |
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup +18.9 ps (func, SS, extracted; `frame_tready` to the output FIFO); +134.2 ps at TT, +193.4 ps at FF; shift +4.55 ns | run 013 sign-off |
| Fabric clock, 75 ps | 400 MHz | met (inside the setup figure above) | run 013 sign-off |
| Hold, every mode and corner | met | +21.5 ps at SS, +12.4 ps at TT, +6.5 ps at FF in both modes | run 013 sign-off |
| Clocks | tree built, slew, port-register spread | pass: core_clk mean arrival 315 ps at SS, skew 76.5 ps, port skew 31.0 ps at SS (fabric_clk 4.7 ps), clock slew 33.9 ps at TT | run 013 sign-off |
| Utilization at start | 46% | 46% with scan flops; 49.7% of the core after routing (fill and decaps aside) | run 005; run 013 sign-off |
| Outline | 3:2, long side east-west, fixed at RTL freeze | die 229.608 x 153.090 um (35,151 um2), core 225.288 x 148.770 um (33,516 um2); the outline goals of the locked limits pass | run 013 sign-off |
| Electrical | Liberty's slew, capacitance and fanout | met: worst slew 268.6 ps at SS (at most 320), worst capacitance 17.3 fF at FF (at most 23.04); a buffer at every port | run 013 sign-off |
| Routing | no violation, no open or short | 0 router markers and 0 opens on 84,997 nets, 451,084 um of wire; 0 antenna violations | run 013 sign-off |
| DRC | the flow's deck, no rule beyond a stock block's | 0 judged markers (258 rules run) | run 013 sign-off |
| LVS | every pin on its net | pass (traced from the GDS; the SRAMs are black boxes) | run 013 sign-off |
| Static IR drop (requirement) | 2% per rail | 1.14% on VDD (8.0 mV at `u_context.u_back_ram`), 1.09% on VSS; estimate, since the SRAM power is the specification's | run 013 sign-off |
| Decoupling | not a sign-off check | 18,551 decap cells, 3,947 um2, 150 pF (estimate), by region in the integration note (Decoupling) | run 013 global route |
| Spare cells | not a sign-off check | 32 clusters of 27 cells (864, 1.0% of the cells, 64 of them scan flops), listed in the integration note (Spare cells) | run 013, `make spare-report` |
| Power | as reported | 112.5 mW at the workload, 80.5 mW of it the SRAM figures (estimates) | run 013 sign-off |
| SLVT share | at most 25% | 5.27% of 85,507 cells | run 013, `make slvt-share` |
| Scan | ten chains within 5% | 10 chains of 1,616 to 1,617 flops; the shift simulation through all ten chains on the final netlist passes; spare flops on no chain | run 013, `make scan-shift chain-balance` |
| Context loop (requirement 7) | within 48 cycles | at most 23 cycles at the context macros on the final netlist | run 013, `make context-loop` |
| M7 reserved tracks (requirement 9) | no shape | 0 shapes on 1,196 reserved tracks in the routed GDS | run 013, `make m7-tracks` |
| Port-register skew | within the limit of the mean | sample 21.1, frame 16.9, AHB 8.7 ps at SS; 14.9, 12.3, 6.7 ps at FF | run 013, `make port-skew` |
| Equivalence, RTL match, structure, crossings, gate-level simulation | sign-off bars | pass on the final netlist (gate-level simulation 18 of 18 items) | run 013 sign-off |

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
| `make synth floorplan scan_swap pdn place scan_stitch detail_place cts global_route detail_route eco finish gds` | the flow stages, each saving its database in `build/demod/`; `make gds` builds everything up to `final.gds`; `ECO=0` keeps the ECO stage to threshold-voltage swaps; `ECO_HOLD_MARGIN=9` asks the ECO stage for a hold repair to 9 ps at FF; `ECO_ROUTE=held` routes the repair's nets alone against the others held (faster, but see the open items) |
| `make pictures` | `doc/routed.png` and `doc/placement_units.png` from the final and the detailed-placement databases |
| `make views` | the hand-off views from `final.odb`: LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode, pin order file (integration note) |
| `make check_views` | the LEF read back with the technology LEF and held to the layout and the reserved tracks; the Liberty views against flat timing at a few ports of each interface |
| `make signoff` | the GDS and the views, then `signoff run signoff/demod.toml` on every check in both modes, then our own checks (`scripts/signoff.sh`) |
| `make check_floorplan`, `make check_scan` | hold the placed design to the floorplan and scan targets |
| `make scan-shift four-state context-loop` | our gate-level checks on `final.v`: a shift through all ten chains, a four-state run, the context loop's latency |
| `make m7-tracks slvt-share port-skew chain-balance utilization` | our layout checks on `final.odb`, `final.gds` and the LEF |
| `make spare-report` | the spare-cell clusters of `final.odb`, as the integration note lists them |

`make ci` took under 9 minutes from a clean clone of commit abccbd7 with an empty HOME on an idle machine (10 passed, 0 failed), and 13 minutes on commit 119f17d beside two flow runs. `make signoff` took 5 h 15 min in run 013 (on 14 threads, 3 h 8 min of it in detailed route, 37 GB at most); in run 014, on faster cores, synthesis to detailed route took 2 h 6 min (1 h 26 min of it in detailed route) and the ECO stage to the end of `make signoff` 50 minutes; in run 015 the ECO stage with a hold repair and its route of the whole block took 1 h 44 min, and `make signoff` from the routed database 2 h 27 min. `build/` should be a link to a folder outside the checkout (for example under `/var/cache`). Stages redo themselves only when the content of their inputs changes.
