Notes across runs
=================

Spread between machines
-----------------------

On one machine the same inputs gave the same databases in runs 010 and 011, and in runs 014 and 016 up to detailed route, bit for bit, but the clock tree stage can vary (below). Between machines of the same kind (Debian 13, OpenROAD 26Q2) the figures move, and the spread starts before detailed route.

A ``make signoff`` of release 1.0's flow on a third machine also gave SIGNOFF PASS. That run has no run record of its own, and its figures are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Third machine
   * - Router markers after the first pass
     - 21,780
     - 21,999
   * - Threshold-voltage swaps in the ECO stage
     - 383
     - 366
   * - Setup at SS
     - +37.8 ps
     - +35.6 ps
   * - Hold at FF
     - +6.9 ps
     - +6.74 ps
   * - Wire
     - 449,454 um
     - 449,392 um

Release 1.1's flow on three machines:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 trial (machine of runs 010 to 012)
     - Run 013 (Xeon cores)
     - Run 014 (AMD EPYC cores)
   * - Hold buffers at global route
     - 1,857
     - 1,849
     - 1,857
   * - Decaps
     - 18,550
     - 18,551
     - 18,550
   * - Router markers after the first pass
     - not reached
     - 21,625
     - 21,782
   * - Wire after detailed route
     - not reached
     - 451,084 um
     - 451,030 um
   * - Setup at SS / hold at FF at sign-off
     - not reached
     - +18.9 / +6.5 ps
     - +22.9 / +6.7 ps (ECO and finish of commit c65ec1c)

Figures from another machine can differ by that much.

Spread on one machine: the tree stage's mirroring
-------------------------------------------------

The clock tree stage (``flow/cts.tcl``) does not always give the same database from the same inputs on one machine. Runs 016, 019 and 020 built the base from the same files with the same stage hashes, and the stage gave three different databases. We repeated the stage three times on this machine from run 019's detailed-placement database (a scratch copy of ``flow/cts.tcl`` that also writes the database ahead of ``optimize_mirroring``, 14 threads, the flow's environment). The three databases ahead of ``optimize_mirroring`` were equal in every instance's master, location and orientation. After it, the third differed from the other two in the orientation of one cell. Over the six databases, only two cells ever differ, and only in their orientation: the flop ``u_traceback.g_le_slot[3].survivor_data[5]`` (R0 or MY) and the inverter ``_096493_`` (MX or R180). The mirroring step's count shows it:

.. list-table::
   :header-rows: 1

   * - Database
     - ``DPL-0020`` mirrored
     - Flop
     - Inverter
   * - Run 016
     - 29,302
     - MY
     - MX
   * - Run 019
     - 29,301
     - R0
     - MX
   * - Repeats 1 and 2
     - 29,302
     - R0
     - R180
   * - Repeat 3
     - 29,301
     - R0
     - MX
   * - Run 020
     - 29,303
     - MY
     - R180

``optimize_mirroring`` run alone on the saved database ahead of it gave the result of repeats 1 and 2 in each of eight processes, with and without address-space randomisation and with up to 100,000 Tcl objects made before ``read_db``. So the step is repeatable in a process of its own, and varied only when it ran inside the tree stage, after the stage's repairs. The public source of OpenROAD's detailed placer explains how: it collects the nets' bounding boxes from a hash map keyed by the nets' addresses, sorts them by half-perimeter with a sort that keeps no order among equals, and mirrors each candidate cell whose mirror does not lengthen its nets, a tie included. The order of nets of equal length therefore follows their addresses in memory, which depend on the allocations made before. We read that source, not the installed binary's, so this is the likely mechanism, not a proven one. The effect is proven: two equal inputs gave two outputs.

Each later stage then starts from a different database: global route, the decaps and the detailed route differ, and so do the router's markers and the sign-off figures. Run 019 matched run 013's cell count (85,507) and first-pass markers (21,625) on another machine, so part of what the table above shows as a spread between machines may be this tie order. The fix is a flow change in the tree stage (for example a mirroring pass of our own in name order, or none), which changes the base and waits for a release that rebuilds it.

CI time
-------

``make ci`` took under 9 minutes from a clean clone of commit abccbd7 with an empty HOME on an idle machine (10 passed, 0 failed). At commit 119f17d, beside two flow runs, it took 13 minutes.
