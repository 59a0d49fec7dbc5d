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
