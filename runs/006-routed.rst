Run 006: the frozen RTL routed, with an ECO on the extracted layout
===================================================================

Run 006 starts from the clock-tree database of run 005 (frozen RTL 0c7492c, same synthesis, floorplan, placement and tree) and reruns global route, detailed route, the new ECO stage, finish and GDS with the flow of commit caf62a5 and its follow-up (``make gds NUM_CORES=14``, 14 threads for every stage from global route on).

Diagnosis of run 005's detailed route
-------------------------------------

Run 005's router needed 69 minutes for its first pass (12 threads, up to 34.5 GB) and 78 for its second, and was stopped in its third. Its first-pass markers were on the lower layers, while global route had left M5 to M7 almost empty::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Recheck             38      0   6344      0   3688      0    567      0     45      0      4      0
   Short                0      1   2522    107    554     28    216      6     27      3     13      0
   eolKeepOut           0      0   6537      0    658      0    452      0     33      0      9      0

   M2 34%, M3 28%, M4 16%, M5 2.8%, M6 and M7 under 1% (global-route demand after repair)

Two causes were read from the logs:

- The global-route adjustment was an even 0.25 on M2 to M7. That let global route fill M2 and M3 to a density the detailed router could not realise with the M1 pin access beneath them.
- Fillers and decaps were placed before routing. The router then loaded over 200,000 instances and 2.6 million M1 shapes (``DRT-0033 M1 shape region query size = 2618298``), most of them in fill.

Fixes in this run:

- Global-route adjustments of 0.55 on M2, 0.45 on M3, 0.30 on M4 and 0.15 on M5 to M7 (``flow/global_route.tcl``; the ECO stage uses the same).
- Fill after detailed route, with plain fillers only (``FILLER`` and ``FILLERxp5`` of each Vt). A decap's own M1 shapes, placed beside the router's finished pin-access wires, can break M1 spacing, so the block has no decaps (integration note, Not checked).
- A new ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``), run by ``make``: it extracts the routed block, reads setup, hold, slew and capacitance on those parasitics at both corners, repairs what is missed, legalises only new and resized cells, and reroutes the nets whose pins changed.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Demand M2 / M3 / M4 / M5 / M6 / M7
     - 34 / 28 / 16 / 2.8 / under 1 / 0.1%
     - 43.9 / 36.2 / 26.1 / 7.1 / 5.3 / 0.1% (of the smaller capacity that the adjustments leave)
   * - Overflow
     - 0
     - 0
   * - Setup WNS at SS before repair
     -
     - -44.6 ps (11 endpoints, the output FIFO's clock-gate enables)
   * - Setup WNS / TNS after repair
     - -2.5 / -8.4 ps
     - -1.9 / -3.6 ps
   * - Hold WNS at FF after repair
     - +1.9 ps (273 buffers)
     - +1.6 ps (289 buffers)
   * - Cells, SLVT share
     - 83,059, 5.4%
     - 83,074, 5.4%

The stage took 8 minutes.

Detailed route
--------------

The router took 2 hours 27 minutes on 14 threads (29.6 hours of processor time), with a peak of 36.0 GB, and finished with no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 21,600
     - 35 min
   * - 1
     - 2,141
     - 46 min
   * - 2
     - 1,167
     - 30 min
   * - 3
     - 31
     - 18 min
   * - 4 and 5 (guide tiles)
     - 5 and 5
     - 3.5 min each
   * - 6 (stubborn tiles)
     - 0
     - 11 min

Wire length is 446,118 um, none on M1, 104,310 um on M2 and 165,527 um on M3 (run 005 after its second pass: 136,426 and 189,938 um). ``check_antennas`` found no violation (the technology LEF has no antenna rules). 560,678 filler instances then filled the rows.

ECO
---

The ECO stage (``ECO=1``) read the extracted routed block at both corners with propagated clocks::

   ECO figures: setup WNS 23.7 ps, hold WNS -10.9 ps, slew 0, capacitance 0
   tns min -48.61

Setup gained 25.6 ps between global route and extraction. Hold repair with ``scan_en`` released found 339 endpoints, most of them scan inputs (SI) of flops, and added 294 ``HB4xp67`` cells; no existing cell moved. The nets it touched had already lost their wires in the repair, so 588 nets were left to route. The ECO's router then took 35 minutes for its first pass, as long as the first pass of the whole route, and kept these markers through its second pass (37 minutes)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   Metal Spacing      728   1045      0      0      0      0      0    after pass 1
   Metal Spacing      728   1045      0      0      0      0      0    after pass 2 (with 7 others)

The run was stopped there. The database written just before the ECO's route (``9_eco_unrouted.odb``, now kept by the stage for this reason) has no router marker in 6 x 6 um boxes around two of the new cells (``drt::check_drc``), so the new cells do not collide with the existing wires.

To separate the ECO from the router, the router was run again on the unchanged routed database of this run, with the fillers removed as the ECO removes them, and nothing else changed (10 threads, ``-droute_end_iter 1``). Its first pass took 50 minutes, left the wire length unchanged at 446,118 um, and reported the same markers::

   [INFO DRT-0199]   Number of violations = 1772.
   Viol/Layer          M1     M2
   Metal Spacing      727   1045

So the markers do not come from the repair: a second detailed route of this routed database reports them, although the sign-off command's own router check of the final database finds none. A repair by the router on the routed database therefore costs at least one full pass (35 to 50 minutes) and ends on these markers. The ECO stage is off by default (``ECO=0``): it still extracts the block and reports the figures above, and passes the routed database through to finish and GDS unchanged. The next attempt moves the repairs ahead of the one detailed route instead: input buffers at the scan inputs when the chains are stitched, and a hold margin at global route that covers the 10 to 17 ps that extraction took from these paths.

Sign-off
--------

``signoff run signoff/demod.toml -j 10`` on the final database of this run (commit a974e40, 00:53 to 01:42), with our own checks beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, rtl
     - pass (gate-level simulation on the final netlist: 18 of 18 items)
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs
     - pass; 0 router markers, 0 judged DRC markers on 74 of 368 windows (28,032 markers in 15 rules that stock blocks also break, not judged), static drop 1.14% (8.0 mV), power 112.3 mW (80.5 mW of it the SRAM estimates)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass; core_clk latency 318 ps at SS, skew 79.5 ps, port skew 29.8 ps, clock slew 34.7 ps
   * - slack
     - open: setup met in both modes at every corner (func SS +32.3 ps); hold missed (below)
   * - electrical
     - open: ``scan_in[0]``, ``scan_in[4]`` and ``scan_in[9]`` reach the first flop of their chain with no buffer between
   * - record
     - open: ``runs/signoff.csv`` not written while the figures are still moving
   * - own checks
     - all nine pass: scan shift through 10 chains (1,616 to 1,617 flops), four-state run, context loop 23 cycles (bound 47), 0 shapes on 1,196 reserved M7 tracks, SLVT 5.43%, port-register skew (sample 18.5, frame 11.6, AHB 8.7 ps at SS), chain balance, utilization

Every other failing line was a pending row that nothing failed under any more; those rows are removed.

Hold misses, by class:

- Functional mode, 23 endpoints at FF (2 at SS), worst -14.9 ps: the first flop of chains 0 and 9 from ``scan_in`` (no input buffer, minimum input delay 0 at the mean clock arrival), four SRAM inputs by up to -9.1 ps (typical-only views, so estimates), and the traceback's slot registers by under 3 ps. The flow's repair saw +1.6 ps on global-route parasitics; extraction took 10 to 17 ps from these paths.
- Shift mode, 158 endpoints at SS, worst -176 ps: 154 of them the D inputs of the configuration crossing's held word (``core_config``), and the synchronizers' first stages. The shift constraints timed the crossings as synchronous, with no exception, so the hold check compared the fabric tree (119 ps at SS) with the core tree (318 ps). Scan enable holds every scan flop on SI in this mode, so those D inputs capture nothing.
- Shift mode, output hold on ``scan_out[2]``, ``scan_out[3]`` and ``scan_out[5]``, worst -81 ps: these chains end on fabric_clk flops, while the constraints timed every ``scan_out`` against core_clk's mean arrival.

The shift constraints now remove the hold check from the other clock into the crossings' D inputs only (setup stays timed, and every SI and lockup path keeps both checks), and time each scan port against the clock of the flop at its end of the chain: ``scan_out[2]``, ``scan_out[3]``, ``scan_out[5]`` and ``scan_in[4]`` on fabric_clk. The figures of the rerun of the timing checks with these constraints are in the next section.

Timing checks with the new shift constraints
--------------------------------------------

``signoff run --only timing`` on the same final database with the shift constraints of this commit:

- func: unchanged, hold -14.7 ps at SS (2 endpoints), -13.4 ps at TT, -14.9 ps at FF (23 endpoints).
- shift: hold -31.2 ps at SS (3 endpoints), -26.6 ps at TT, -23.1 ps at FF (24 endpoints); the crossings' D inputs and the ``scan_out`` output holds no longer miss. The new worst path is ``scan_in[4]`` into the first flop of chain 4 (``u_config.u_ahb_slave.register_address[5]``), now timed against fabric_clk's mean arrival (119 ps at SS, where core_clk's is 318 ps).
- electrical: still ``scan_in[0]``, ``scan_in[4]`` and ``scan_in[9]`` without an input buffer. These are the three chains whose first flop is reached straight from the port; the same three paths miss hold.

Views
-----

``make views`` built every view from the final database (LEF, pin file, netlists, SPEF at both corners, Liberty at SS and FF, SDC of both modes). ``make check_views``: the LEF check passes (231 pins, 40 + 40 M7 supply straps, 0 of 1,196 reserved tracks touched); the Liberty check misses at SS on the clock-to-output of three frame outputs, by 2.3 to 3.8 ps against a 2 ps tolerance (integration note, Timing model), and did not reach FF.

Trial for the next run: scan-input buffers
------------------------------------------

``flow/scan_stitch.tcl`` now puts a ``BUFx2`` between each ``scan_in`` port and the first flop of its chain, beside that flop. In a build folder of its own the flow ran again from synthesis: synthesis, floorplan, scan swap, power grid and global placement came out bit for bit equal to run 005's databases (SHA-256 of ``1_synth.v`` and of each ``.odb`` up to ``4_gplace.odb``). With the buffers the scan check passes (10 chains of 1,616 to 1,617 flops, 4 lockup latches), and the clock-tree stage gives +1.4 ps setup and +2.1 ps hold with 4,670 hold buffers, as in run 005. Global route before repair reads -44.6 ps setup and -0.04 ps hold. A hold margin of 20 ps at global route, tried in the same folder to cover what extraction took, found 11,658 endpoints to repair; that setting was not kept, and the stage was still repairing when the session's runs ended.

Not run
-------

- ``make signoff`` as one command from a clean checkout; its parts ran here on the build folder of this run.
- A reroute with the scan-input buffers and the hold margin raised before routing.
- The Liberty comparison at FF.
