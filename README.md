# Dittany-DEMOD

Dittany-DEMOD is the multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator of a long-range IoT gateway SoC. It listens on all 40 LE channels and all 16 802.15.4 channels at once: the channelizer sends 48 streams of 12-bit I/Q at 16 MS/s each on one AXI4-Stream, and the block returns decoded, CRC-checked frames on a 64-bit AXI4-Stream, configured over AHB-Lite. It is one flat macro (`demod`) on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros.

![Routed layout of run 025](doc/routed.png)

The picture is the routed layout of run 025, release 1.6 (signal and clock wires, without fill cells or supply grid). The three context macros sit at the north-west, the six window macros along the north centre over the correlator, and the traceback macro at the north-east. Samples enter on the west edge and frames leave on the east edge. The placement coloured by unit is in `doc/placement_units.png` (run 025).

## Releases

| Release | Commit | Flow / RTL | Base | `make signoff` | `signoff run --release` |
|---|---|---|---|---|---|
| 1.6 | 80716d5 | 6026225 (shift SDC notes and crossing list 55b0527) | none, laid out from the RTL | run 025: SIGNOFF PASS, 28 passed with `--record`, own checks 11 of 11 | SIGNOFF PASS, 29 passed, record 16 of 16 (run 025) |
| 1.5 | 0f2c254 | 3906061 (shift SDC and crossing list d0bd61a) | none, laid out from the RTL | run 024: SIGNOFF PASS, 28 passed with `--record`, own checks 11 of 11 | SIGNOFF PASS, 29 passed, record 16 of 16 (run 024) |
| 1.4 | 9a0e600 | 6304fbb (shift SDC and crossing list df446a9) | none, laid out from the RTL | run 023: SIGNOFF PASS, 28 passed with `--record`, own checks 11 of 11 | SIGNOFF PASS, 29 passed, record 16 of 16 (run 023) |
| 1.3 | 1998fdf | 75c12e5 (shift SDC and crossing list 29d0aca) | none, laid out from the RTL | run 021: SIGNOFF PASS, 28 passed with `--record`, own checks 11 of 11 | SIGNOFF PASS, 29 passed, record 16 of 16 (run 021) |
| 1.2 | b098068 | b69f110 / 0c7492c with `eco/` | 1.1, metal layers only | run 020, one clean make: SIGNOFF PASS, 29 passed, own checks 13 of 13 (run 019, same sources over three commits: 30 passed) | SIGNOFF PASS, 30 passed, record 16 of 16 (run 020) |
| 1.1 | f28a914 | 32d3416 / 0c7492c | 1.0 with decaps, spare cells and ECO route | run 013: SIGNOFF PASS, 29 passed, own checks 11 of 11 | SIGNOFF PASS, 29 passed, record 16 of 16 |
| 1.0 | 627213a | 02bbdae / 0c7492c | none | run 011: SIGNOFF PASS, 29 passed, own checks 11 of 11 | SIGNOFF PASS, 29 passed, record 16 of 16 |

Release 1.6 lowers the head threshold by a quarter near the peak, lets a head that is not clear of pattern 16 pass where its level rises by five sixteenths, lets an 802.15.4 match take `LE_PREAMBLE` only a quarter above the LE peak, and has the 802.15.4 preamble symbols raise `peak` (specification, `LE_PREAMBLE`, `ZIGBEE_TRACK`; run record 025); `ID` reads 0x444D_0006. Its RTL is that of commit 6026225, laid out in run 025; later commits up to the release change documents, the shift SDC's notes and the crossing list only, and commits after 80716d5 change documents only.

Release 1.5 tests the LE head over a check sweep of four windows around the middle of the flat top, requires it to be clear of pattern 16 by an eighth, and keeps a dual-format stream's NCO still during its first 802.15.4 symbol (specification, `LE_PREAMBLE`, Winner, `ZIGBEE_TRACK`; run record 024); `ID` reads 0x444D_0005. Its RTL is that of commit 3906061, laid out in run 024; later commits up to the release change documents, a comment of the model tests, the shift SDC's notes and the crossing list only, and commits after 0f2c254 change documents only.

Release 1.4 opens block 1 of `LE_TRACK` with the access-address span (specification, `LE_TRACK`; run record 023), which mends LE losses near zero offset and with other access addresses; `ID` reads 0x444D_0004. Its RTL is that of commit 6304fbb, laid out again in run 023; later commits up to the release change tests, cases, documents and the shift SDC and crossing list only, and commits after 9a0e600 change documents only. Release 1.3 changed the LE acquisition (specification, `LE_PREAMBLE` and Entering `LE_TRACK`; run record 021) and carried release 1.2's interrupt-cause rule in the RTL (`ID` 0x444D_0003). The scripts, patches and sign-off configuration of release 1.2's metal-only revision (`eco/`, `signoff/demod_r12.toml`, `designs/demod_r12.json`, `scripts/check_views_equal.py`, `scripts/layer_diff.py`, `scripts/wire_diff.py`) stay in the tree as its record, outside the build and CI, and run at commit b098068.

`signoff run --record` writes `runs/signoff.csv` from each release's database. The hand-off views are not committed. Release 1.0 is rebuilt by `make gds views NUM_CORES=14` at 627213a, but its sign-off configuration predates the outline goals of the current lock, so `signoff lock`, and with it `make signoff`, fails there.

## Targets

Figures are those of run 025 (release 1.6: `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` at 0e8dd7b on the layout built from 6026225, whose flow and RTL equal the release's) unless a row names another run.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 768 MS/s | 768 MS/s |
| Bench | all pass | 16 of 16 items, twelve runs |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches |
| Decode rates at H = 2 | specification, Usable offset range | the RTL's rules (run record 025, reference model): LE S=2 at least 99.5% and S=8 100% within +/- 25 kHz at 9 dB; clean packets 100% at 0, 2.5 to 25 kHz and 98.5% to 100% at 0.5 to 2 kHz; sixteen legal addresses 100% of clean packets at 0 Hz, at fixed offsets 68.5% to 100% with six rows below 98% (two addresses at 25 kHz); dual-format tags 99.5% to 100% at 0 to 25 kHz; 802.15.4 at 60 kHz 94% on dual-format tags and 97.5% to 99% on tags 40 to 47 |
| Size | about 50,000 cells | 78,313 after synthesis at H = 2, 86,844 placed |
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup +16.8 ps (func), +4.62 ns (shift) |
| Fabric clock, 75 ps | 400 MHz | met |
| Hold, every mode and corner | met | +7.7 ps at FF |
| Clocks | tree built, slew, port-register spread | pass, 16,414 clock pins, clock slew at most 33.5 ps at TT |
| Utilization at start | 46% | 46% with scan flops, 50% after routing |
| Outline | 3:2, long side east-west, fixed at RTL freeze | die 229.608 x 153.090 um, core 225.288 x 148.770 um |
| Electrical | Liberty's slew, capacitance and fanout | met |
| Routing | no violation, open or short | 0 markers, 0 opens of 86,325 nets, 462,188 um |
| DRC | the flow's deck, no rule beyond a stock block's | 0 judged markers |
| LVS | every pin on its net | pass |
| Static IR drop (requirement) | 2% per rail | 1.14% on VDD, 1.09% on VSS (estimate) |
| Decoupling | not a sign-off check | 18,811 decaps, 150 pF (estimate) |
| Spare cells | not a sign-off check | 864 in 32 clusters, all free |
| Power | as reported | 113.0 mW at the workload (estimate) |
| SLVT share | at most 25% | 3.82% |
| Scan | ten chains within 5% | 10 chains of 1,633 to 1,634 flops, shift passes |
| Context loop (requirement 7) | within 48 cycles | at most 23 cycles |
| M7 reserved tracks (requirement 9) | no shape | 0 shapes on 1,196 tracks |
| Port-register skew | within the limit of the mean | sample 17.7, frame 18.5, AHB 6.7 ps at SS |
| Equivalence, RTL match, structure, crossings, gate-level simulation | sign-off bars | pass |

## Open items

None of these is a sign-off check.

- `FREQ_HYPOTHESES` is 2, so acquisition falls short of both standards (run 001; specification, Block sums and hypotheses).
- The synthesized size is well above the planned 50,000 cells (run 025).
- The bench takes about 227 s of simulation for its twelve runs against the suggested 40 s (run record 025).
- LE acquisition still loses packets with two legal access addresses near the range limit: 0xCFBEC2F3 decodes 75.5% of clean S=2 packets at +/- 25 kHz (68.5% of S=8 at 9 dB, 96% of clean packets at 20 kHz), where its head is no clearer of pattern 16 than the preamble is, and 0x4510BDF0 96.5% of S=2 and 97% of S=8 at 9 dB at +25 kHz, where the head test fires one or two repeats early and the access-address span then fails. 802.15.4 packets 60 kHz off decode 94% on the dual-format tags and 97.5% to 99% on tags 40 to 47 at 9 dB, below the 99% of the specification's table in some draws. At H = 8 the head is found in 91% to 99% of packets midway between the bins (93 to 97 kHz) and in 84% to 88% at 120 kHz, against the +/- 125 kHz of the acquisition range, and two strict expected failures of the model tests stand for it (verification note, Known misses of the LE acquisition). At exactly 0 Hz and a carrier phase of exactly 135 or 225 degrees every phase of the LE window holds the same clipped chips, and the packet of ``test_head_threshold_near_peak_at_zero_offset`` is lost there (run record 025). The product runs at H = 2.
- Dynamic drop is not judged (integration note, Decoupling).
- The SRAMs have typical views only, so their timing, power and IR drop are estimates (integration note, SRAM views).
- The shift-mode SDC and the sign-off's crossing list name the flops at the ends of the scan chains, which the scan stitch orders by placement. Each new layout must set them again: run 021 failed crossings and shift-mode output hold until they were set (run record 021), and runs 023 to 025 read their ends from the stitched database before their sign-off (run records 023 to 025).
- A real ECO repair reroutes the whole block, about an hour on 14 threads (run 015), and can stop with DRT-1231 on untouched pins several times (run 019). The route that keeps untouched wires left a marker on release 1.2's revision (run 018). So every ECO route changes M1 to M7 and V1 to V6.
- The clock tree stage's mirroring step breaks ties in an order that varies between runs, so clean builds of one commit on one machine give different layouts and figures (runs 016, 019 and 020; Notes across runs). Releases 1.3 to 1.6 were laid out without a fix.
- Figures differ between machines of one kind (Notes across runs).

## Tools

The project needs the tools of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, ImageMagick (pictures only), Python 3.11 with numpy and pytest, and the sign-off command `signoff`, which is required. Only SIGNOFF PASS is signed off.

## Use

`build/` should link to a folder outside the checkout (for example under `/var/cache`). A stage is redone only when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the CI test (`.ci/run`): model tests, `signoff --only lock,design,bench,coverage,mutants`, the flow to scan stitch, `signoff --early`, floorplan and scan checks; from a clean clone of 80716d5 with an empty HOME, `.ci/run` passed 10 of 10 steps in 26 minutes beside the release run |
| `make cases`, `make model-test` | `tests/cases/` from the model, the model's pytest suite |
| `python3 model/offset_rates.py` | decode rates against carrier offset; `--grid addresses` over one legal access address for each value of bits 3:0 at fixed offsets, `--grid dual` on the dual-format tags, `--hypotheses 8` at H = 8 (specification, Usable offset range; run record 024) |
| `make bench` | `signoff --only lock,design,bench` |
| `make synth floorplan scan_swap pdn place scan_stitch detail_place cts global_route detail_route eco finish gds` | the flow stages, each saving its database in `build/demod/` |
| `ECO=0`, `ECO_HOLD_MARGIN=9`, `ECO_ROUTE=kept` or `all` | ECO with swaps only, with a hold repair to 9 ps at FF, with a route that keeps every untouched wire, or with every signal wire routed again from the guides (the default `full` turns to `all` after a second stop on DRT-1231) |
| `make views`, `make check_views` | the hand-off views from `final.odb` (integration note), the LEF and Liberty held to the layout and flat timing |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/demod.toml` in both modes, then our own checks |
| `make check_floorplan`, `make check_scan` | the placed design against the floorplan and scan targets |
| `make scan-shift four-state context-loop m7-tracks slvt-share port-skew chain-balance utilization` | our own checks on the final netlist and layout |
| `make spare-report`, `make pictures` | the spare-cell clusters, the two pictures |
