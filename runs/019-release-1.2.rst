Run 019: release 1.2, the revision routed by one detailed route of the whole block
===================================================================================

Run record 018 left the revision without a routed database: the route that keeps every untouched wire (``ECO_ROUTE=kept``) ended each of its three tries with a marker on a routed net. This run routes the revision as the ECO stage routes a real repair, by one detailed route of the whole database (``ECO_ROUTE=full``, now the revision's default), and signs off the revised block.

Trial on run 016's base
-----------------------

``make r12-gds NUM_CORES=14`` at commit d617009 in the working copy of run 016's build folder. The ECO script used 68 spare gates as in run 018. Its 175 nets and the two nets on whose SI pins every whole-block route of this base stopped with DRT-1231 (run records 015 and 018, listed in ``eco/destroy_first.txt``) lost their wires before the route, so 177 nets had none.

The route did not stop with DRT-1231 and ended with 0 markers after seven passes (2,373, 1,816, 1,780, 14, 3, 3, 0), in 1 h 8 min 42 s on 14 threads and 38.5 GB at most. The clean build below shared the processor for its first 40 minutes. Finish, GDS and the views followed. ``scripts/check_views_equal.py`` then reported ``views equal the base: outline 229.608 x 153.09 um, 231 LEF pins, 229 pins in order``.

``signoff run signoff/demod_r12.toml --only frozen,equiv`` passed both checks (6 of 6 items each). The timing group failed on one item:

::

    FAIL  electrical   11 of 13 items passed, 902 s
            fail slew/func/SS: 4 pins over; worst spare_c8_oai21x1_0/B 0.394 ns (at most 0.32), spare_c12_oai21x1_0/B 0.3921 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 908 s

The four pins are the B inputs of the new OAI21 gates, one beside each counter's snapshot bits. The ECO script had moved the strobe term (``_050453_``, the AND of ``snapshot_strobe`` and ``snapshot_seen``) from the four cause gates beside ``u_config`` to these gates, which lie from x = 23 um to x = 135 um in both southern rows of clusters, and left it on the base's NOR2x1. The script now takes a spare BUFx4 near the middle of the four gates to drive them (commit 8653b34). With placement parasitics at SS, the slew at these pins was 424 to 429 ps before the fix and 116 to 153 ps after it, and the four ``irq_status`` paths keep 1.88 ns of setup slack in the fabric clock. The fix added one spare to the 68 and one net to the route. It was not routed on this base.

Why the layers changed
----------------------

``scripts/layer_diff.py`` on the trial's GDS found every standard cell in its place (524,933 placements, none different) and 13 changed layers: M1 to M7 and V1 to V6. Every layer below M1, V0, the M1, M2, M4, M5 and M7 pin layers, the labels and the boundary are unchanged. The block draws nothing above M7. ``make wire-diff`` (``scripts/wire_diff.py`` on the two DEF files) counts the nets whose routed wiring differs:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets the change touched
     - Other nets
   * - M1 and V1
     - 175
     - 791
   * - M2
     - 177
     - 964
   * - M3
     - 173
     - 910
   * - M4
     - 137
     - 662
   * - M5
     - 57
     - 386
   * - M6
     - 19
     - 129
   * - M7 and V6
     - 0
     - 17
   * - All layers
     - 177
     - 979

The touched nets need new wires on M1 to M6, since every new pin is reached through V1 and an M1 landing, and the longest of them climb to M6. Those layers would have changed with any route of the change. The 979 other nets are those that the router ripped up in its later passes, where it repairs the 1,780 markers left after its third pass. Most of those markers lie between untouched wires that any second route reads on this block's finished wiring (run record 006), so the full route rewires about 1% of the block's nets away from the change. M7 and V6 changed only through 17 such nets. A route that kept every untouched wire would have left M7 and V6 as they were and changed 11 layers, but neither the held route (run 014 and run record 018) nor the kept route (run record 018) reached zero markers on this block.

Clean build
-----------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh clone beside the locked copy, with an empty build folder, started at 16:30 at commit 8014853. At 18:47, while the base was in detailed route, the clone was moved to commit 8653b34 (the strobe buffer above). The running make then read the new ECO script when it reached the revision. The files that the base's stages read are the same in both commits.

The base is release 1.1's flow from the frozen RTL. Its databases equal run 016's up to detailed placement, but the clock tree stage gave a different database from the same inputs (the stage's input hash was the same as run 016's), so global and detailed route differ too. The trial's route shared the processor with the tree stage, which is the only difference we know of. The base's detailed route ran from 17:09 to 19:03 and was held stopped from 17:10 to 17:43 while the trial's route finished, because two whole-block routes do not fit in memory together. Its markers after each pass were 21,625, 2,257, 1,434, and 0 at the end, in 1 h 18 min 44 s of route time.

The revision's whole-block route (``ECO_ROUTE=full``) then stopped with DRT-1231 three times, each time on pins that it had not named before:

.. list-table::
   :header-rows: 1

   * - Try
     - Where it stopped
     - Pins
   * - 1
     - before its first pass ended
     - ``u_traceback.g_le_slot[29].request_data[11]`` D
   * - 2
     - in its first pass, after 15 minutes
     - ``u_traceback.g_le_slot[21].request_data[9]`` D
   * - 3
     - in its third pass (2,435 and 1,834 markers after the first two)
     - SE of ``u_traceback.g_result[17].length[2]`` and ``u_traceback.g_stage_slot[20].stage_data[4]``, SI of ``u_traceback.g_le_slot[6].survivor_data[0]``

The fourth and last try was stopped at 20:17, at the start of its first pass. The ECO route now has a mode ``all``, which destroys every signal wire and routes the block from its global-route guides, as the detailed-route stage does (commit f632736). No route from the guides has stopped with DRT-1231 on this block. ``full`` turns to it after a second stop, and it is the revision's default. It changes the same 13 layers as ``full``, but every net is rewired. At 20:24 the clone was moved to f632736 and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` started again. The base's ECO stage ran again because its script changed, and it gave the same database, so the base's finish and GDS were not redone. The revision's ECO gave the same 69 spares as the screen on run 016's base, and the route destroyed the wires of all 84,866 routed nets and routed 85,044 nets.

The route from the guides ended with 0 markers after eight passes (21,621, 2,215, 1,253, 7, 2, 2, 10, 0), from 20:28 to 21:55, 1 h 25 min on 14 threads and 37.4 GB at most. The router gave most nets the wires that they had in the base, since it routed from the same guides. ``scripts/wire_diff.py`` on the two DEF files:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets the change touched
     - Other nets
   * - M1 and V1
     - 176
     - 16,435
   * - M2
     - 177
     - 26,473
   * - M3
     - 175
     - 26,871
   * - M4
     - 134
     - 11,088
   * - M5
     - 40
     - 2,466
   * - M6
     - 14
     - 650
   * - M7 and V6
     - 1
     - 114
   * - All layers
     - 177
     - 27,521

Sign-off
--------

After the route the make went on to finish, GDS, the revised RTL's synthesis and the views, and ``scripts/signoff.sh`` started at 22:12. The sign-off command gave ``SIGNOFF PASS demod_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with ``frozen`` judged (6 of 6 items) and the record written to ``runs/signoff.csv`` (14 figures). Gate-level simulation (20 of 20 items) ran the ten bench runs, ``core_reset_causes`` among them, on the synthesized and the final netlist. Of our own checks, ``four_state`` and ``utilization`` failed, so the make ended with status 2 at 22:48 after 2 h 24 min (its second start):

::

    four_state: FAIL ID read 444d0002, expected 444d0001 (51 s)
    MISS check could not run: build/r12/2_scan.odb does not exist

Both are faults of the checks, not of the block. The four-state run took the testbench package of release 1.1, which expects the old ``ID``, and the utilization check looked for the floorplan database in the revision's folder, which holds none because the revision keeps its base's floorplan. Commit b69f110 gives a revision's own checks the patched testbench package and the base's floorplan. Run by hand on this run's revision, ``four_state`` then passed (no judged output unknown after reset, 44 s) and so did ``utilization``. The other eleven own checks passed, ``views_equal`` (``views equal the base: outline 229.608 x 153.09 um, 231 LEF pins, 229 pins in order``) and ``layer_diff`` (13 changed layers, M1 to M7 and V1 to V6, and every standard cell in its place) among them.

Figures against release 1.1 (run 013, on a machine with Xeon cores) and run 016 (release 1.1's flow at 119f17d on this kind of machine):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 013)
     - Run 016
     - Release 1.2 (run 019)
   * - Setup at SS / TT / FF
     - +18.9 / +134.2 / +193.4 ps
     - +22.9 / +141.8 / +199.5 ps
     - +16.9 / +133.9 / +192.9 ps
   * - Hold at SS / TT / FF
     - +21.5 / +12.4 / +6.5 ps
     - +22.3 / +13.3 / +6.7 ps
     - +21.5 / +12.3 / +6.6 ps
   * - Setup in shift mode at SS
     - +4.55 ns
     - +4.55 ns
     - +4.55 ns
   * - core_clk skew at SS
     - 76.5 ps
     - 78.3 ps
     - 76.7 ps
   * - Static drop on VDD
     - 1.14%
     - 1.14%
     - 1.14%
   * - Power at the workload
     - 112.5 mW
     - 112.5 mW
     - 112.5 mW
   * - Cells
     - 85,507
     - 85,513
     - 85,507
   * - SLVT share
     - 5.27%
     - 5.27%
     - 5.27%
   * - Wire / vias
     - 451,084 um
     - 451,031 um / 826,571
     - 455,404 um / 828,080
   * - Spare cells used
     - none
     - none
     - 69 of 864 (68 gates and a BUFx4, no flop)
   * - Cells added, removed, resized, moved
     - 
     - 
     - 0, 0, 0, 0
   * - Changed layers against the base
     - 
     - 
     - 13 (M1 to M7, V1 to V6)
   * - Nets rerouted (sign-off figure)
     - 
     - 
     - 27,687
   * - Router time and markers
     - 3 h 8 min, 0
     - 1 h 30 min, 0
     - base 1 h 19 min, revision 1 h 25 min, 0

Setup at SS is 2.0 ps below release 1.1's. Every route of the revision rewires nets near the worst path, and the setup figures of this block move by a few picoseconds between routes (Notes across runs). The revision's own paths have wide margins (1.88 ns on the ``irq_status`` paths in the fabric clock, from the placement estimate). The SRAM views are typical only, so the timing through them, power and drop are estimates.

The make at b69f110 (``make signoff NUM_CORES=8``) was then run again in the same clone, 22:48 to 23:33. It rebuilt nothing and ran the sign-off command and all own checks again: ``SIGNOFF PASS demod_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (record 16 of 16 against the committed figures), 13 of 13 own checks passed, exit status 0. ``signoff run signoff/demod_r12.toml --release -j 6`` ran beside it on the same build at b69f110, 22:48 to 23:31: ``SIGNOFF PASS demod_r12: 30 passed``, with the release bars met. Both runs gave the same figures as the first (setup +16.9 ps at SS, hold +6.6 ps at FF, 455,404 um of wire, 27,687 nets rerouted), mutants 30 of 30 and 20 of 20, 99.34% of lines and 98.15% of branches.

Not done or not checked
-----------------------

- The clean build is not one uninterrupted make of one commit. Its base was built at 8014853 (the ECO script moved to 8653b34 during the base's route), the revision at f632736 after the full route's fourth try was stopped, and the own checks were repeated at b69f110. No base stage's inputs changed between these commits except the ECO stage's scripts, and the base's ECO stage gave the same database again.
- The base of this run was not signed off on its own (``make signoff-base``). Its tree differs from run 016's, which we have not explained.
- ``ECO_ROUTE=full`` did not finish on this base, and ``kept`` left a marker on run 016's base, so no route that keeps M7 or any finished wire has signed off. ``all`` rewires 27,521 untouched nets.
- DRT-1231's cause inside the router is not found.
