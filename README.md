# Dittany-DEMOD

Dittany-DEMOD is the multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator of a long-range IoT gateway SoC. It listens on all 40 LE channels and all 16 802.15.4 channels at once: the channelizer sends 48 streams of 12-bit I/Q at 16 MS/s each on one AXI4-Stream, and the block returns decoded, CRC-checked frames on a 64-bit AXI4-Stream, configured over AHB-Lite. It is one flat macro (`demod`) on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros.

![Routed layout of run 006](doc/routed.png)

The picture is the routed layout of run 006 (signal and clock wires over the cells; fill and the supply grid left out). The three context macros sit at the north-west, the six window macros along the north centre over the correlator, and the traceback macro at the north-east. Samples enter on the west edge and frames leave on the east edge. The placement coloured by unit is in `doc/placement_units.png` (run 005, the same placement).

## Status

The design is **not signed off**. RTL is frozen (commit 0c7492c, outline fixed by commit 447f950). Run 006 routed the frozen netlist with no router violation, and the whole sign-off command ran on its final database in both modes at the slow, typical and fast corners (flow of commit a974e40, run record 006). Its verdict was SIGNOFF FAIL only because sixteen pending rows no longer had anything failing under them; those rows are removed. What stays open:

- **Hold**: setup is met everywhere, hold is not. In the functional mode 23 endpoints miss at FF by up to 14.9 ps: the first flops of two scan chains from `scan_in`, four SRAM inputs (estimates, typical-only views) and a few traceback registers. Extraction took 10 to 17 ps of hold from these paths after the flow's last repair. In shift mode `scan_in[4]` misses by 31.2 ps at SS into the first flop of its chain. The first run had also failed in shift mode on the crossings' data inputs (-176 ps) and on three `scan_out` ports; the shift constraints now time those as the scheme requires, and a rerun of the timing checks passes them (run record 006).
- **Port buffers**: `scan_in[0]`, `scan_in[4]` and `scan_in[9]` reach their first flop without an input buffer.
- **ECO**: the ECO stage that should repair both on the routed database is written and runs, but its router kept 1,773 M1 and M2 spacing markers through its second pass. A second detailed route of the unchanged routed database reports the same 1,772 markers, so they come from rerouting a finished database, not from the repair. The stage is off by default (`ECO=0`); the next attempt puts the scan-input buffers and a larger hold margin ahead of the one detailed route.
- **Liberty view**: closed. The first check read each clock-to-output table at zero load, while a top-level timing session adds the output pin's own capacitance (its wire inside the block); read at that capacitance, all 46 compared values of the run 006 views agree with flat timing within 0.01 ps at SS and FF (integration note, Checks). The LEF check passes.
- **Record**: `runs/signoff.csv` is written once these figures settle.

The flow on main now differs from run 006 in two stages (commit 0cfb25a): scan stitch puts a hold buffer (HB4xp67) between each `scan_in` port and its chain, and global route repairs hold with 8 ps of margin and 15 ps more at the SRAM clock pins. A `make` in run 006's build folder therefore reruns from scan stitch. Run 007 takes this flow from a clean checkout through `make signoff`.

| Target (requirement) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 768 MS/s | 768 MS/s (`bench_sample_msps`) | run 006 sign-off |
| Bench runs | all pass | 13 of 13 items | run 006 sign-off |
| Mutants | 85% of 30, 70% of 20 | 100% and 85% (3 control survivors listed by the tool) | run 006 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | run 006 sign-off |
| Size | about 50,000 cells | 77,007 cells after synthesis at H = 2; 83,074 placed (without fill) | run 006 sign-off |
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup +32.3 ps (func, SS, extracted); +146.7 ps at TT, +203.9 ps at FF | run 006 sign-off |
| Fabric clock, 75 ps | 400 MHz | met (inside the setup figure above) | run 006 sign-off |
| Hold, every mode and corner | met | **missed**: func -14.9 ps (23 endpoints at FF); shift -31.2 ps (3 endpoints at SS, 24 at FF) | run 006 sign-off, timing rerun with the shift constraints of this commit |
| Clocks | tree built, slew, port-register spread | pass: core_clk latency 318 ps at SS, skew 79.5 ps, port skew 29.8 ps, clock slew 34.7 ps | run 006 sign-off |
| Utilization at start | 46% | 46% with scan flops; 48.9% of the core after routing | run 005, run 006 |
| Outline | 3:2, long side east-west, fixed at RTL freeze | die 229.608 x 153.090 um (35,151 um2), core 225.288 x 148.770 um | run 006 sign-off |
| Routing | no violation, no open or short | 0 router markers, 446,118 um of wire (M2 104,310, M3 165,526 um) | run 006 sign-off |
| DRC | the flow's deck, no rule beyond a stock block's | 0 judged markers on 74 of 368 windows | run 006 sign-off |
| LVS | every pin on its net | pass (traced from the GDS; the SRAMs are black boxes) | run 006 sign-off |
| Static IR drop (requirement) | 2% per rail | 1.14% (8.0 mV), from the M7 straps; estimate, since the SRAM power is the specification's | run 006 sign-off |
| Power | as reported | 112.3 mW at the workload, 80.5 mW of it the SRAM estimates | run 006 sign-off |
| SLVT share | at most 25% | 5.43% of 83,074 cells | `make slvt-share`, run 006 |
| Scan | ten chains within 5% | 10 chains of 1,616 to 1,617 flops, 4 lockup latches; shift simulation through all ten on the final netlist passes | `make scan-shift chain-balance`, run 006 |
| Context loop (requirement 7) | within 48 cycles | 23 cycles at the context macros on the final netlist | `make context-loop`, run 006 |
| M7 reserved tracks (requirement 9) | no shape | 0 shapes on 1,196 reserved tracks in the routed GDS | `make m7-tracks`, run 006 |
| Port-register skew | within the limit of the mean | sample 18.5, frame 11.6, AHB 8.7 ps at SS; 13.9, 9.8, 5.9 ps at FF | `make port-skew`, run 006 |
| Equivalence, RTL match, structure, crossings, gate-level simulation | sign-off bars | pass on the final netlist | run 006 sign-off |

Known shortfalls:

- `FREQ_HYPOTHESES` is 2 (run 001), so the acquisition range is +/- 31.25 kHz for LE Coded against the Bluetooth allowance of +/- 150 kHz, and +/- 62.5 kHz for 802.15.4 against 40 ppm at 2480 MHz (+/- 99.2 kHz). The reference model decodes reliably within about +/- 25 kHz (LE) and +/- 60 kHz (802.15.4).
- The synthesized size (77,007 cells) is well above the planned 50,000 cells, and the tree and hold repair add about 6,000 more.
- The detailed router takes 2 hours 27 minutes on 14 threads (36 GB) for this block.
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

`make ci` took 17.7 minutes from a clean clone of commit a521eeb (10 steps passed), 19.5 minutes on commit 509dff5 beside a detailed-route run of 10 threads, and 15.9 minutes on commit 8c49bec. `make signoff` has run in parts on run 006 (the stages to GDS, the views, the sign-off command and our own checks), not yet as one command from a clean checkout; the flow alone to GDS takes about 4 hours on 14 threads. `build/` should be a link to a folder outside the checkout (for example under `/var/cache`). Stages redo themselves only when the content of their inputs changes, and the same inputs give the same databases.
