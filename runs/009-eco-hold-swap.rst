Run 009: threshold-voltage swap in the ECO stage, hold met
===========================================================

Run 009 is ``make signoff NUM_CORES=14`` in the clone of run 008, after ``git pull`` to commit f5f7026. Only the ECO stage's script had changed, so ``make`` redid extraction, the ECO stage, finish, GDS, the views, the sign-off command and our own checks, and kept run 008's routed database. It is the fifth attempt at hold (class 2 of closure), and the first one on the routed database that needs no rerouting.

Diagnosis from run 008
----------------------

One endpoint missed hold at FF by 0.091 ps in each mode: ``u_traceback.request_c_data[16]`` QN straight into the SI pin of ``u_traceback.g_le_slot[10].survivor_data[8]``, a scan link with no cell between. The capture flop sits behind the slot's clock gate and is clocked 35 ps after the launching flop. The ECO stage's own extraction read the same miss (hold WNS -0.1 ps). A hold buffer on the routed database needs a second detailed route, which on this block reports about 1,772 M1 and M2 markers even with nothing changed (run record 006). The launching flop's RVT twin (``SDFHx1_ASAP7_75t_R``) has the same outline and pins as the LVT flop and a slower clock-to-output, so a swap changes no wire.

Fix (``flow/eco.tcl``, commit f5f7026)
--------------------------------------

Before its figures, the ECO stage takes every hold miss at either corner (``find_timing_paths -path_delay min -slack_max 0``). Where the data path is a flop output followed directly by a scan input, and the launching flop is LVT, the flop takes its RVT twin by ``swapMaster``. The swap stands only if setup through the flop keeps at least 20 ps and the hold slack of that path grows; otherwise it is undone. Any other hold miss is left to the repair that ``ECO=1`` turns on. The stage's log::

   ECO: u_traceback.request_c_data\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: hold -0.09 to 10.54 ps at u_traceback.g_le_slot[10].survivor_data[8]$_DFF_P_/SI, setup through it 620.4 ps
   ECO: 1 flops given their RVT twin for hold
   ECO figures: setup WNS 34.9 ps, hold WNS 0.6 ps, slew 0, capacitance 0
   ECO: nothing missed; the routed database passes through with the swaps above

Sign-off
--------

``make signoff`` ran from 17:20 to about 18:00. The sign-off command's verdict::

   SIGNOFF FAIL demod (not signed off): 27 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack failed only on its pending row: ``nothing fails under the pending row demod:slack: remove the row``. Every slack item is met:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +41.8 / +156.5 / +213.0 ps
     - +11.8 / +6.2 / +0.63 ps
   * - shift
     - +4,547 / +4,652 / +4,708 ps
     - +11.8 / +6.2 / +0.63 ps

The worst hold at FF is now +0.63 ps (67,158 timed endpoints). The other checks gave run 008's figures: electrical met (worst slew 264.2 ps, capacitance 17.4 fF), 0 router markers, 0 judged DRC markers on 74 of 368 windows, LVS, static drop 1.14% on VDD and 1.09% on VSS, power 112.4 mW, core_clk port skew 30.7 ps, clock slew 36.5 ps, gate-level simulation 18 of 18. All eleven of our own checks passed (scan shift 213 s, four-state 45 s, and the layout and view checks).

The slack row is removed from signoff/pending.

Record
------

``signoff run signoff/demod.toml -j 12 -D build=build/demod --out build/signoff/record --record`` on this database, 17:59 to 18:21, wrote ``runs/signoff.csv`` (14 figures, among them setup_slack_ns 0.041762 and hold_slack_ns 0.000628) and gave::

   SIGNOFF FAIL demod (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

with ``fail pending/*: nothing fails under the pending row demod:record: remove the row``. The record is committed and the row removed, so signoff/pending is empty.

Verdict
-------

With the record committed and signoff/pending empty, ``signoff run signoff/demod.toml -j 14 -D build=build/demod --out build/signoff/final`` on the same database, 18:23 to 18:44, gave::

   SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record 16 of 16 items passed``. This is a sign-off of run 009's database. That database comes from a clean-clone ``make signoff`` of commit 1ce3b01 (run 008) brought to f5f7026 by ``git pull`` and ``make signoff``, which redid the ECO stage onwards by content; one uninterrupted ``make signoff`` from a clean checkout of the final commit has not been run.

The routed picture in the README (``doc/routed.png``) is drawn from this run's final database.
