Run 020: release 1.2, one uninterrupted clean make signoff of b098068
=====================================================================

Run 019 signed off release 1.2, but its clean build spanned three commits in one clone (run record 019). This run is one uninterrupted ``make signoff`` of one commit from an empty build folder. Commit b098068 differs from b69f110, run 019's last commit, only in documents (the README, the integration note, the specification, the verification note, run record 019 and the run table).

Command
-------

A fresh clone of b098068 at ``/work/rel12c``, beside the locked copy, with ``build`` linked to an empty folder under ``/var/cache``, ran::

    make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

from 00:21:08 to 04:36:26, 4 h 15 min 17 s, exit status 0, 38.7 GB of resident memory at most (``/usr/bin/time -v``). Nothing else ran in that clone during the make. From 00:29 to 00:42 three scratch repeats of the clock tree stage shared the processor with it (Notes across runs, Spread on one machine), and after 00:45 only reading and editing of documents did.

Base
----

The base is release 1.1's flow from the frozen RTL. Its databases equal runs 016 and 019's up to ``6_1_tree.odb``. The tree stage ended at 00:42 with ``Mirrored 29303 instances``, a third result from the same inputs (runs 016 and 019: 29,302 and 29,301). The database differs from run 016's in the orientation of one inverter and from run 019's in two cells. The cause is the mirroring step's tie order (Notes across runs). With 85,513 cells, 21,782 markers after the router's first pass and 329 threshold-voltage swaps in the ECO stage, this base resembles run 016's (85,513 cells; runs 014 and 016: 21,782 markers and 329 swaps) more than run 019's (85,507, 21,625, 342).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis
     - 00:26:55
   * - Floorplan, scan swap, supply grid
     - 00:28:34
   * - Global placement, scan stitch, detailed placement
     - 00:38:28
   * - Clock tree
     - 00:42:10
   * - Global route with decaps
     - 00:54:48
   * - Detailed route: 7 passes (21,782, 2,285, 1,281, 21, 4, 4, 0 markers), 1 h 26 min 14 s, 36.3 GB at most
     - 02:22:14
   * - ECO (329 cells given their RVT twin for hold, 0 endpoints left under 8 ps), finish, GDS
     - 02:27:13

Revision
--------

``eco/revision.tcl`` printed the same 18 ``revision:`` lines as in run 019: 672 free spare gates before the change, the same 69 spares (68 gates and a BUFx4, no flop), 178 nets touched, 176 handed to the route. The route from the guides (``ECO_ROUTE=all``, the revision's default) destroyed the wires of all 84,872 routed nets and the two nets of ``eco/destroy_first.txt``, and routed 85,050 nets. It ended with 0 markers after eight passes (22,039, 2,271, 1,301, 35, 2, 2, 14, 0), in 1 h 15 min 35 s on 14 threads and 37.8 GB at most (02:28 to 03:44). It did not stop with DRT-1231. Finish, GDS, the revised RTL's synthesis and both sets of views followed.

``make wire-diff`` afterwards in the same clone:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets the change touched
     - Other nets
   * - M1 and V1
     - 176
     - 16,001
   * - M2
     - 176
     - 25,885
   * - M3
     - 175
     - 26,364
   * - M4
     - 138
     - 11,107
   * - M5
     - 39
     - 2,528
   * - M6
     - 11
     - 646
   * - M7 and V6
     - 0
     - 107
   * - All layers
     - 176
     - 26,997

As in run 019, M7 and V6 changed only through untouched nets that the route from the guides rewired.

Sign-off
--------

``scripts/signoff.sh`` gave::

    signoff: SIGNOFF PASS demod_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: scan_shift passed (221 s): scan_shift: PASS 10 chains, 1616..1617 flops, 3450 shift cycles (221 s)
    signoff: four_state passed (44 s): four_state: PASS no judged output unknown after reset; 615 core and 246 fabric edges, sample_tready rose 130 cycles after the core reset release (43 s)
    signoff: context_loop passed (57 s): context_loop: PASS context loop at most 23 cycles (bound 47) over 480 accepted samples (57 s)
    signoff: m7_tracks passed (5 s): m7_tracks: PASS 0 shapes on 1196 reserved tracks
    signoff: slvt_share passed (5 s): slvt_share: PASS 5.27% of 85513 logic cells are SLVT (limit 25%)
    signoff: port_skew passed (39 s): port_skew: PASS skew in ps sample 19.8, frame 15.9, ahb 8.5, each register within its limit of the mean (slow corner)
    signoff: port_skew_fast passed (37 s): port_skew: PASS skew in ps sample 14.1, frame 11.7, ahb 6.3, each register within its limit of the mean (fast corner)
    signoff: chain_balance passed (6 s): SCAN CHECK PASSED
    signoff: utilization passed (6 s): FLOORPLAN CHECK PASSED
    signoff: views_lef passed (3 s): LEF CHECK PASSED
    signoff: views_liberty passed (119 s): LIBERTY CHECK PASSED at corner ff
    signoff: views_equal passed (0 s): views equal the base: outline 229.608 x 153.09 um, 231 LEF pins, 229 pins in order
    signoff: layer_diff passed (134 s): changed layers: 13 (M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing)
    signoff: 0 own checks failed outside signoff/pending

``frozen`` was judged (not N/A), and the record was written to ``runs/signoff.csv``: five of the revised block's figures changed against run 019's (cell area, hold, power, setup, wire), and the base's rows did not change. That file was committed as d71fbf7, and the clone was moved to it (documents only) for the release run and the base's own sign-off below.

Figures against release 1.1 (run 013) and run 019:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 013)
     - Run 019
     - Run 020
   * - Setup at SS / TT / FF
     - +18.9 / +134.2 / +193.4 ps
     - +16.9 / +133.9 / +192.9 ps
     - +22.5 / +139.7 / +197.3 ps
   * - Hold at SS / TT / FF
     - +21.5 / +12.4 / +6.5 ps
     - +21.5 / +12.3 / +6.6 ps
     - +21.8 / +12.6 / +6.2 ps
   * - Setup in shift mode at SS
     - +4.55 ns
     - +4.55 ns
     - +4.55 ns
   * - core_clk skew at SS
     - 76.5 ps
     - 76.7 ps
     - 79.1 ps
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
     - 85,507
     - 85,513
   * - SLVT share
     - 5.27%
     - 5.27%
     - 5.27%
   * - Wire / vias
     - 451,084 um
     - 455,404 um / 828,080
     - 455,314 um / 827,342
   * - Spare cells used
     - none
     - 69 of 864 (68 gates and a BUFx4, no flop)
     - the same 69
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Changed layers against the base
     - 
     - 13 (M1 to M7, V1 to V6)
     - 13 (M1 to M7, V1 to V6)
   * - Nets rerouted (sign-off figure)
     - 
     - 27,687
     - 27,163
   * - Router time and markers
     - 3 h 8 min, 0
     - base 1 h 19 min, revision 1 h 25 min, 0
     - base 1 h 26 min, revision 1 h 16 min, 0

The bench took 148.3 s of RTL simulation in this run (run 019: 112.2 s), with the sign-off command's other checks beside it on 14 jobs. Coverage (99.34% of lines, 98.15% of branches) equals run 019's. The SRAM views are typical only, so the timing through them, power and drop are estimates.

Release run and the base alone
------------------------------

With the clone at d71fbf7 (run 020's record committed, documents only), two runs shared the processor from 04:40:

- ``signoff run signoff/demod_r12.toml --release -j 6 --out build/signoff/release_r12`` gave ``SIGNOFF PASS demod_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults`` at 05:25, with the release bars met and ``record`` 16 of 16 against the committed figures. Its figures equal the make's.
- ``make signoff-base NUM_CORES=8`` signed off the base alone: ``SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its figures equal run 016's sign-off of release 1.1's flow: setup +22.9 / +141.8 / +199.5 ps at SS / TT / FF, hold +22.3 / +13.3 / +6.7 ps, core_clk skew 78.3 ps, 85,513 cells, 451,030.756 um of wire and 826,571 vias. Ten of our own checks passed and ``utilization`` failed: ``MISS utilization 42.46% of the core with scan flops, before placement (target 46 +/- 1)``. That was a fault of the check. Commit b69f110 gave the check a make variable ``FLOORPLAN_DB``, which the flow already defines as the floorplan stage's database, before the scan swap, so the base's check read that database and counted no scan flops. The revision's check was given the right file on the command line and passed. Commit e5d46f1 renames the variable to ``CHECK_FLOORPLAN_DB``; the base's check then passed on the same database by hand.

``make signoff-base NUM_CORES=14`` at e5d46f1 in the same clone, 05:29 to 06:05, rebuilt nothing and gave ``SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and 11 of 11 own checks (``utilization``: ``FLOORPLAN CHECK PASSED``), exit status 0. ``.ci/run`` from a clean clone of eadf791 with an empty HOME ran beside it, 05:30 to 05:50, and passed 11 of 11 steps.

Last, ``make signoff NUM_CORES=14`` at dda61c6 (the renamed variable on the revision's path too) ran in the same clone, 06:07 to 06:37. It rebuilt nothing and gave ``SIGNOFF PASS demod_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (``record`` 16 of 16) and 13 of 13 own checks, exit status 0, with the figures above.

Not done or not checked
-----------------------

- The tree stage does not repeat on one machine (Notes across runs), so another clean build of this commit can give a base with other figures. The fix changes the base and waits for a release that rebuilds it.
- DRT-1231's cause inside the router is not found. The route from the guides did not meet it in runs 019 and 020.
- ``ECO_ROUTE=full`` and ``kept`` were not tried on this base.
