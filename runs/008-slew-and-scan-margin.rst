Run 008: slew margin and scan-port hold margin at global route, make signoff from a clean checkout
==================================================================================================

Run 008 is ``make signoff NUM_CORES=14`` in a fresh clone of the flow after run 007, with an empty build folder. It is the second attempt at the slew miss of run 007 (class 4 of closure) and the fourth at hold (class 2). RTL is the frozen 0c7492c; the outline is unchanged.

Diagnosis from run 007
----------------------

- Hold: one endpoint missed in each mode at TT (-1.5 ps) and FF (-4.6 ps), ``scan_in[8]`` into the first flop of chain 8 (``u_frame.g_stream[16].crc[16]``, SI). The port's minimum input delay is 0 at the register nearest the mean clock arrival. On the extracted layout that reference register is clocked about 20 ps before this flop, which sits behind a clock gate; global route's hold repair, with 8 ps of margin, measured the path on its own clock estimates, where the gap was smaller. Scan ports have budgets of 40% of the period for setup, so a larger hold margin on them costs nothing.
- Slew: 32 pins at FF over the 320 ps limit, all loads of one net with 88 loads, driven by a ``BUFx10`` from the repair after global placement. Global route's ``repair_design`` saw the net under the limit on global-route parasitics; the extracted layout put it 3 to 8% over.

Fixes (``flow/global_route.tcl``, commits b5bff6a and 1ce3b01)
--------------------------------------------------------------

- ``repair_design -slew_margin 20 -cap_margin 20``: design repair at global route aims 20% under each slew and capacitance limit.
- During the hold repair, the clock pin of the first flop of each scan chain takes a hold uncertainty of 40 ps (30 ps over core_clk's 10 ps) and a setup uncertainty of 75 ps (fabric_clk's, the larger of the two clocks'), removed after the repair, as for the SRAM clock pins since run 007. The flops are found from each ``scan_in`` port through the buffers ahead of it to the first SI pin; the stage stops unless it finds exactly ten. On the clock-tree database of this run, with placement parasitics, the 30 ps took the hold slack of ``scan_in[8]`` from +22.7 ps to -7.3 ps ahead of the repair, so the repair sees the path.

The first start (clean clone of b5bff6a, 14:10) stopped at global route: ``Error: global_route.tcl, 61 invalid command name "all_fanout"`` (OpenROAD has no ``all_fanout``). Commit 1ce3b01 finds the flops through the odb netlist instead; ``make signoff`` was started again in the same clone after ``git pull`` at 15:17. Synthesis to the clock tree were not redone, since their inputs' content had not changed.

Stages to the clock tree
------------------------

Synthesis 4 minutes, floorplan to power grid 1 minute, global placement 7 minutes, scan stitch and detailed placement 1 minute, clock tree 3 minutes (this machine is faster than run 007's). The clock tree gave the same figures as run 007: 4,666 hold buffers, setup +1.42 ps and hold +2.08 ps after its repair, 82,782 cells.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Overflow, wire
     - 0, 588,850 um
     - 0, 588,850 um
   * - Setup WNS / TNS before repair
     - -44.33 / -217.9 ps
     - -44.33 / -217.9 ps
   * - Design repair
     - (no margin)
     - 9 slew violations at 20% margin; 11 buffers in 7 nets, 2 cells resized
   * - Hold endpoints repaired, buffers
     - 1,834, 1,772
     - 1,841, 1,780 (+1.1% area); worst -14.5 ps before, +8.0 after
   * - After detailed placement: setup / hold
     - -0.69 / +3.92 ps
     - -0.06 / +4.25 ps
   * - Cells, design area, SLVT
     - 84,561, 5.3%
     - 84,580, 16,552 um2 (49%), 5.3%

The stage took 6 minutes.

Detailed route
--------------

One ``detailed_route`` on 14 threads, 1 hour 6 minutes (12 hours 47 minutes of processor time), peak 37.8 GB. Violations after each pass: 21,780, 2,165, 1,297, 62, 1, 1, 0. Wire 449,453 um (M2 105,021, M3 166,561, M4 120,318, M5 35,517, M6 21,595, M7 439 um); 0 antenna violations; 555,440 filler cells.

The ECO stage read the extracted layout at both corners and reported::

   ECO figures: setup WNS 34.9 ps, hold WNS -0.1 ps, slew 0, capacitance 0
   ECO: turned off (ECO=0); the routed database passes through unrepaired

Its hold figure reads one SPEF at both corners (the kit has one RC set), not the sign-off command's corner extraction.

Sign-off
--------

``make signoff`` went on to the finish stage, GDS (16:34), the views, ``signoff run signoff/demod.toml -j 14`` (about 20 minutes) and our own checks, and ended at 17:07 with exit status 2, since the verdict was FAIL::

   SIGNOFF FAIL demod (not signed off): 26 passed; failed: electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical failed only on its pending row: ``nothing fails under the pending row demod:electrical: remove the row``. The row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl
     - pass (bench 13 of 13 items, gate-level simulation 18 of 18; mutant survivors 100, 101 and 108, control draw)
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - pass; 0 router markers and 0 opens on 84,812 signal nets, 822,929 vias; 0 judged DRC markers on 74 of 368 windows (28,138 markers in 15 rules that stock blocks also break, not judged); static drop 1.142% on VDD (8.0 mV at ``u_context.u_back_ram``) and 1.091% on VSS; power 112.4 mW at the workload, 80.5 mW of it the SRAM figures (estimates)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass; core_clk port skew 30.7 ps at SS (at most 50), fabric_clk 4.2 ps; clock slew 36.5 ps at TT (at most 60); core_clk mean arrival 318 ps at SS
   * - electrical
     - every item met: worst slew 264.2 ps at FF (``_101673_/A2``, at most 320), worst capacitance 17.4 fF (at most 23.04), a buffer at every port; failed only on the stale pending row
   * - slack
     - open. Setup met in both modes at every corner: func +41.8 ps at SS (``frame_tready`` to ``u_output_fifo.frame_tdata[19]``), +156.5 ps at TT, +213.0 ps at FF; shift +4.55 ns. Hold met at SS (+11.8 ps) and TT (+6.2 ps) in both modes and missed at FF by 0.091 ps at one endpoint in each mode.
   * - record
     - open: no ``runs/signoff.csv`` yet.

Hold at FF: the one endpoint is a scan link inside the traceback, ``u_traceback.request_c_data[16]`` QN straight into the SI pin of ``u_traceback.g_le_slot[10].survivor_data[8]``, with no cell between. The launch clock arrives at 177.4 ps; the capture flop is behind the slot's clock gate and two buffers (212.4 ps), so 35.0 ps of skew less 5.2 ps of reconvergence pessimism, with 10 ps of uncertainty and 4.2 ps of library hold time, stand against 43.9 ps of clock-to-output and wire. Global route left no hold endpoint under +4.25 ps on its own estimates; extraction took the rest. Every path that missed in run 007 passes: ``scan_in[8]`` and the other scan ports, and the slew of the 88-load net (worst slew on the block 264 ps).

Own checks after the sign-off command, all passed: scan shift through all ten chains on the final netlist (170 s), four-state run (37 s), context loop (49 s), M7 reserved tracks (5 s), SLVT share (5 s), port-register skew at SS and FF (33 s each), chain balance (6 s), utilization (6 s), the LEF view check (2 s) and the Liberty view check at SS and FF (91 s). ``signoff: 0 own checks failed outside signoff/pending``.

Times
-----

First start 14:10 (synthesis to the clock tree, 18 minutes, then the stop at global route); second start 15:17: global route 6 minutes, detailed route 1 hour 6 minutes, extraction, ECO pass-through, finish and GDS 16:31 to 16:34, views to about 16:47, the sign-off command and our own checks to 17:07. CI from another clean clone of b5bff6a ran beside the synthesis, at lower priority, and passed 10 of 10 steps in 8.5 minutes.
