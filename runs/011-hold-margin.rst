Run 011: hold margin at FF by threshold-voltage swaps, make signoff from a clean checkout
=========================================================================================

Run 011 is ``make signoff NUM_CORES=14`` in a fresh clone of commit 02bbdae with an empty build folder, started at 22:59 and ended at 01:16 with exit status 0. Only the ECO stage's script differs from run 010.

Diagnosis from run 010
----------------------

Run 010 signed off with hold at FF met by 0.63 ps. The sign-off command's guide reports that hold inside a block on this kit was 4 to 6 ps worse in flat timing at the top than in the block alone, so a top-level session could find misses inside this block. On run 010's routed database, read with the ECO stage's own extraction at both corners, 429 endpoints had less than 8 ps of hold:

.. list-table::
   :header-rows: 1

   * - Hold slack at the worst corner
     - Endpoints
   * - under 0 ps
     - 1
   * - 0 to 4 ps
     - 22
   * - 4 to 6 ps
     - 68
   * - 6 to 8 ps
     - 338

Of these, 324 are scan links (a flop's output straight into the next flop's SI pin) and 105 reach a D pin, most through one inverter or a port buffer. Every such path starts at an LVT cell, and setup through nearly all of them has hundreds of picoseconds to spare.

Fix (``flow/eco.tcl``, commit 02bbdae)
--------------------------------------

The ECO stage's swap now takes every endpoint under 8 ps of hold, not only the misses. Along each path, from the launching cell towards the endpoint, an LVT or SLVT cell takes its RVT twin by ``swapMaster`` until the endpoint reaches 8 ps. A swap stands only if every path through the cell keeps 30 ps of setup and the endpoint's hold grows. The twins have the same outline and pins, so no wire changes. The stage's log::

   ECO: 429 endpoints with hold under 8 ps
   ECO: 383 cells given their RVT twin for hold, 0 endpoints left under 8 ps
   ECO figures: setup WNS 30.6 ps, hold WNS 7.6 ps, slew 0, capacitance 0

The 383 cells are 379 scan flops (``SDFHx1``) and four AHB input buffers (``BUFx2``). The stage took 2 minutes on 14 threads.

Stages
------

Every stage up to the ECO gave run 010's figures (1,780 hold buffers at global route, setup -0.06 ps and hold +4.25 ps after it; router violations 21,780 down to 0 in seven passes). Synthesis to global route took 27 minutes and detailed route 1 hour 6 minutes (23:26 to 00:32). The run was started at lower priority while run 010's sign-off command was still running, which did not change its figures.

Sign-off
--------

::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_msps=768 synth_cells=77007 die_area_um2=35151 core_area_um2=33516 cell_area_um2=13333 wire_length_um=4.4945e+05 power_mw=112.34 period_ns=1 setup_slack_ns=0.037816 hold_slack_ns=0.006915 timed_endpoints=67158 exceptions=8 excepted_endpoints=778 max_delays_ns=1
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All eleven of our own checks passed (``signoff: 0 own checks failed outside signoff/pending``). The SLVT share is unchanged at 5.33%, with 711 RVT cells against 329 in run 010.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Setup func SS / TT / FF
     - +41.8 / +156.5 / +213.0 ps
     - +37.8 / +156.9 / +213.7 ps
   * - Hold SS / TT / FF (both modes)
     - +11.8 / +6.2 / +0.63 ps
     - +21.6 / +12.1 / +6.9 ps
   * - Worst hold endpoint at FF
     - scan link in the traceback
     - ``ahb_hwdata[24]`` to ``u_config.u_registers.settings[90]`` D
   * - Leakage power at TT
     - 1.450 mW
     - 1.449 mW
   * - Power, static drop on VDD
     - 112.4 mW, 1.14%
     - 112.3 mW, 1.14%
   * - Cells, wire, router markers
     - 84,580, 449,454 um, 0
     - 84,580, 449,454 um, 0

The worst setup path is unchanged (``frame_tready`` into the output FIFO); it lost 4 ps because some swapped flops feed its cone at SS. The sign-off command reads hold at FF 0.7 ps below the ECO stage's extraction (6.9 against 7.6 ps), so the swap target of 8 ps gives about 7 ps at sign-off. The worst hold endpoint is now an AHB input, whose hold also depends on the top's own input budget.

Record and release
------------------

``signoff run signoff/demod.toml -j 14 -D build=build/demod --out build/signoff/record --record`` on this database, 01:17 to 01:39, wrote ``runs/signoff.csv`` (setup_slack_ns 0.037816, hold_slack_ns 0.006915, power_mw 112.337) and gave ``SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The file is committed in 627213a.

The clone was then brought to commit 627213a, which differs from 02bbdae only in documents and run records, so no stage was redone. ``signoff run signoff/demod.toml --release -j 14 -D build=build/demod --out build/signoff/release``, 01:40 to 01:58, gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release with no check left out. This is release 1.0.

Not done
--------

The swap cannot lift a path whose cells are all RVT already or whose setup is within 30 ps. None remained under 8 ps in this run, but the target is not a sign-off bar, and a later netlist can leave some.
