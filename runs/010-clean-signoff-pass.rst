Run 010: one make signoff from a clean checkout, SIGNOFF PASS
==============================================================

Run 010 is ``make signoff NUM_CORES=14`` in a fresh clone of commit 13e9f00 with an empty build folder, started at 21:00 and ended at 23:10 with exit status 0. Nothing was redone by hand and nothing was carried over from an earlier build. It closes the last step of closure: runs 008 and 009 reached the same database only in two parts (run 009 redid the ECO stage onwards after ``git pull``).

Stages
------

Synthesis 4 minutes, floorplan to power grid 1 minute, global placement 7 minutes, scan stitch and detailed placement 2 minutes, clock tree 3 minutes, global route 11 minutes, detailed route 1 hour 6 minutes (``cpu time = 12:42:21, elapsed time = 01:05:09 ... peak = 36943.23 (MB)``), extraction and ECO 2 minutes, finish and GDS 2 minutes (22:37), the views to 22:42, the sign-off command to 23:03 and our own checks to 23:10.

Every stage gave run 008's figures: 4,666 hold buffers at the clock tree, hold +2.08 ps after its repair; 1,780 hold buffers at global route, setup -0.06 ps and hold +4.25 ps after it; router violations after each pass 21,780, 2,165, 1,297, 62, 1, 1, 0. The ECO stage gave the launching flop of the one hold-missing scan link its RVT twin, as in run 009::

   ECO: u_traceback.request_c_data\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: hold -0.09 to 10.54 ps at u_traceback.g_le_slot[10].survivor_data[8]$_DFF_P_/SI, setup through it 620.4 ps
   ECO figures: setup WNS 34.9 ps, hold WNS 0.6 ps, slew 0, capacitance 0

Sign-off
--------

``scripts/signoff.sh`` ran ``signoff run signoff/demod.toml -j 14 -D build=build/demod`` with the committed record and the empty signoff/pending::

   PASS  slack        36 of 36 items passed, 366 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_msps=768 synth_cells=77007 die_area_um2=35151 core_area_um2=33516 cell_area_um2=13333 wire_length_um=4.4945e+05 power_mw=112.36 period_ns=1 setup_slack_ns=0.041762 hold_slack_ns=0.000628 timed_endpoints=67158 exceptions=8 excepted_endpoints=778 max_delays_ns=1
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 009's to the last digit (setup +41.8 ps at SS, hold +0.63 ps at FF in both modes, 1.14% static drop on VDD, 112.4 mW). All eleven of our own checks passed::

   scan_shift: PASS 10 chains, 1616..1617 flops, 3450 shift cycles (169 s)
   slvt_share: PASS 5.33% of 84580 logic cells are SLVT (limit 25%)
   port_skew: PASS skew in ps sample 12.7, frame 9.6, ahb 5.7, each register within its limit of the mean (fast corner)
   signoff: 0 own checks failed outside signoff/pending

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (two parts)
     - Run 010 (clean)
   * - Verdict
     - SIGNOFF PASS (after the record)
     - SIGNOFF PASS
   * - Setup at SS / hold at FF
     - +41.8 / +0.63 ps
     - +41.8 / +0.63 ps
   * - Cells, wire
     - 84,580, 449,454 um
     - 84,580, 449,454 um
   * - Own checks
     - 11 of 11
     - 11 of 11

Not run
-------

No release run was made on this database. Hold at FF is met by only 0.63 ps, which leaves nothing for the few picoseconds that a top-level session can lose inside the block.
