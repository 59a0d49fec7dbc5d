Run 007: hold targets ahead of the route, make signoff from a clean checkout
===========================================================================

Run 007 is one ``make signoff NUM_CORES=14`` in a fresh clone of commit 0cfb25a (frozen RTL 0c7492c), with an empty build folder, started at 05:10. It is the third attempt at hold (class 2 of closure): run 006 repaired hold at global route with 5 ps of margin and missed after extraction; its ECO on the routed database was stopped on router markers that any second route of a finished database gives (run record 006); this run puts the repairs ahead of the one detailed route.

Diagnosis from run 006
----------------------

The hold misses of run 006 after extraction, read from the sign-off command's hold reports:

- ``scan_in[0]``, ``scan_in[7]`` and ``scan_in[9]`` into the first flop of their chains, -14.9 ps at FF and -14.7 ps at SS. The ports' minimum input delay is 0 at the mean register clock arrival (``u_viterbi.acs_metric[0][25]``, 296 ps at SS), while the first flop of chain 0 is clocked 33 ps later. There was no buffer between the port and the flop.
- ``scan_in[4]`` in shift mode, -31.2 ps at SS. This chain starts on a fabric_clk flop, and shift mode times it on fabric_clk. Every repair in the flow runs in functional mode, where all scan inputs are timed on core_clk, so no stage saw this path.
- Four SRAM inputs, up to -9.1 ps at FF, for example ``u_loops.back_write_stream[5]`` into ``u_context.u_back_ram.u_macro/waddr_in[5]``. The macros' clock pins are fed by ``clkbuf_macro_*`` cells that drive 50 fF each on the extracted layout, and the macro clock arrives about 48 ps after the launching flop's clock (228 against 180 ps at FF), against a 50 ps library hold time. Global route had repaired these to +5 ps; extraction took about 14 ps.
- Traceback slot registers, under 3 ps at SS, after a repair to +5 ps.

Fixes
-----

- ``flow/scan_stitch.tcl``: the buffer between each ``scan_in`` port and its chain is ``HB4xp67`` instead of ``BUFx2`` (about 30 ps against 12 ps at FF into a light load). On the clock-tree database of a trial with ``BUFx2``, ``scan_in[4]`` kept only 4.6 ps of hold in shift mode at FF (placement parasitics); with ``HB4xp67`` the global-route database of this run gives 29.6 ps at FF and 73.0 ps at SS on the same estimates.
- ``flow/global_route.tcl``: hold margin 8 ps instead of 5, and 15 ps more at the SRAM clock pins. The extra margin is set as a hold uncertainty of 25 ps on the 19 macro clock pins during the repair only, with core_clk's setup uncertainty of 30 ps beside it (a pin's uncertainty replaces its clock's for both checks), and removed after it. A timing session on the clock-tree database showed the pin value taking effect on the hold check (41.3 to 26.3 ps on ``waddr_in[5]``) and the setup check unchanged.

Stages to global route
----------------------

Synthesis, floorplan, scan swap, power grid, global placement, scan stitch, detailed placement and the clock tree gave the same SHA-256 for every database as a trial folder built from the same commit by stages (the trial folder had itself rebuilt synthesis to global placement bit for bit equal to runs 005 and 006). The global-route database differs in 537 bytes from the trial's, with the same figures in its log. Times: synthesis 9 minutes, floorplan to power grid 2 minutes, global placement 14 minutes, scan stitch and detailed placement 2 minutes, clock tree 7 minutes, global route 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Clock tree: setup / hold after repair
     - +1.4 / +2.1 ps, 4,670 hold buffers
     - +1.4 / +2.1 ps, 4,666 hold buffers
   * - Global route: overflow
     - 0
     - 0 (wire 588,850 um)
   * - Setup WNS before repair
     - -44.6 ps
     - -44.3 ps
   * - Hold endpoints repaired
     - 290 (margin 5 ps), 289 buffers
     - 1,834 (margin 8 ps, 23 ps at the SRAMs), 1,772 buffers (+1.1% area)
   * - Setup WNS / TNS after repair
     - -1.9 / -3.6 ps
     - -0.7 / -1.6 ps
   * - Hold WNS after repair and legalisation
     - +1.6 ps
     - +3.9 ps
   * - Cells, SLVT share
     - 83,074, 5.4%
     - 84,561, 5.3%

Detailed route
--------------

The router took 2 hours 45 minutes on 14 threads (32.3 hours of processor time), with a peak of 35.9 GB, and finished with no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it (run 006)
     - Time
   * - 0
     - 21,791 (21,600)
     - 33 min
   * - 1
     - 2,140 (2,141)
     - 50 min
   * - 2
     - 1,342 (1,167)
     - 36 min
   * - 3
     - 32 (31)
     - 23 min
   * - 4 and 5 (guide tiles)
     - 1 and 1 (5 and 5)
     - 7 and 4 min
   * - 6 (stubborn tiles)
     - 0 (0)
     - 13 min

Wire length is 449,376 um (run 006: 446,118), none on M1, 104,818 um on M2 and 166,497 um on M3. ``check_antennas`` found no violation. 555,515 filler instances then filled the rows.

Extraction and ECO stage
------------------------

The ECO stage (``ECO=0``) extracted the routed block and read it at both corners, then passed the database through::

   ECO figures: setup WNS 31.3 ps, hold WNS -1.6 ps, slew 32, capacitance 0
   tns min -1.57

Run 006 read setup +23.7 ps and hold -10.9 ps at the same point. The 32 slew violations are new; see Sign-off.

Sign-off
--------

``make signoff`` went on to finish, GDS (08:58) and the views (09:07), then ran ``signoff run signoff/demod.toml -j 14`` (31 minutes) and our own checks. The sign-off command's verdict::

   SIGNOFF OPEN demod (not signed off): 26 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl
     - pass (gate-level simulation on both netlists: 18 of 18 items)
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - pass; 0 router markers on 84,793 signal nets, 0 judged DRC markers on 74 of 368 windows (28,137 markers in 15 rules that stock blocks also break, not judged), static drop 1.14% on VDD (8.0 mV at ``u_context.u_back_ram``) and 1.09% on VSS, power 112.4 mW at the workload (SRAM figures are estimates)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass; core_clk port skew 32.1 ps at SS (at most 50), fabric_clk 4.8 ps, clock slew 40.1 ps at TT (at most 60)
   * - slack
     - open. Setup met in both modes at every corner: func +37.6 ps at SS (``frame_tready`` to ``u_output_fifo.frame_tdata[23]``), +152.3 ps at TT, +209.1 ps at FF; shift +4.55 ns. Hold met at SS in both modes (+8.3 ps), and missed at TT and FF by one endpoint in each mode: ``scan_in[8]`` into the first flop of chain 8 (``u_frame.g_stream[16].crc[16]`` SI), -1.5 ps at TT and -4.6 ps at FF.
   * - electrical
     - open. Slew over 320 ps on 22 pins at SS, 21 at TT and 32 at FF, all loads of one net: ``net2904``, driven by ``place2904`` (``BUFx10``) with 88 loads (NAND2x1 and OA211x2 inputs) and 15.5 fF of wire, 57.7 to 91.9 fF in all. Worst 330.8 ps at SS and 346.1 ps at FF. Run 006 had no slew violation.
   * - record
     - open. A second sign-off run with ``--record`` started at 09:43 in the same clone; the clone's build folder, and with it any ``runs/signoff.csv`` that run wrote, was lost with the machine before it was copied, so no record of run 007 is committed.

Hold: of 33,443 timed endpoints in functional mode, one misses. Its input delay is referred to the mean register clock arrival, which is now ``u_traceback.g_le_slot[18].request_data[1]`` (181.5 ps at FF), while the first flop of chain 8 sits behind a clock gate at 202 ps; the hold buffer at the port gives 40 ps against the 45 ps needed. Global route repaired this path on its own parasitics, where the clock arrivals and so the mean's reference differ. Every path that missed in run 006 now passes: the SRAM inputs, the traceback slots, ``scan_in[0]``, ``scan_in[4]`` (shift mode) and ``scan_in[9]``.

Slew: the buffer and its net were made by the repair after global placement. Global route's ``repair_design`` worked on global-route parasitics, where this net stayed under the limit; on the extracted layout it is 3 to 8% over. The next run should give ``repair_design`` at global route a slew margin, or split the net there.

These are the third attempt at hold: run 006 (repair at global route with 5 ps margin, -14.9 ps), run 006's ECO (stopped on router markers), and this run (-4.6 ps, one endpoint). Both misses need cells on the routed database or another full run of about 4 hours; neither fitted in the time left. The flow after this run (commit b5bff6a) gives global route's ``repair_design`` a slew and capacitance margin of 20%, and its hold repair 30 ps more margin at the first flop of each scan chain; run 008 takes it from a clean checkout.

Own checks after the sign-off command (``scripts/signoff.sh``):

- scan shift through all ten chains on the final netlist: pass (322 s)
- four-state run (no control output unknown after reset): pass (72 s)
- context loop (requirement 7): pass (92 s)
- M7 reserved tracks in the GDS: pass (10 s)
- SLVT share: pass (11 s)
- port-register skew at SS and at FF: pass (76 s and 78 s)
- chain balance on the final database: pass (11 s)
- utilization: pass (16 s)

None of our own checks failed outside signoff/pending. ``make signoff`` ended with exit status 0 at 09:51 (it stops with an error only where a check of our own fails or a check cannot run). The two view checks (LEF, Liberty) joined ``make signoff`` in a later commit and did not run here.

Times
-----

``make signoff`` from the clean clone: start 05:10, GDS 08:58 (3 hours 48 minutes), views 09:07, the sign-off command 09:07 to 09:38, own checks after it. CI ran from another clean clone of the same commit beside the first 19 minutes of it and passed 10 of 10 steps.
