Run 021: release 1.3, strong and off-bin LE Coded acquisition
=============================================================

Three rules of the LE acquisition lost clean packets that the block must decode. The RTL followed the specification and the reference model in each, so all three changed together, and the block was laid out again from the RTL.

Causes
------

- Zero offset, strong signal. The 3-bit chips clip, and the preamble match is flat over two or more timing phases. ``LE_PREAMBLE`` kept the first phase of that flat top (relock only on ``level > peak``) and placed the symbol end 4 samples after it. Which phase comes first depends on where the packet starts, so the timing often lay 5 to 8 samples from a symbol end, and the LE timing loop settled on the neighbouring boundary. Block 1 at S=8 tolerates the slip, so the header was sent, but block 2 was demapped one symbol out of step. Example: tag 2, S=2, payload 84 94 5F 76, amplitude 1200, 0 Hz, phase 5.4615 rad, start 404, timing 0.641 gave the length byte 0xBF and no closing beat.
- Near a bin centre, strong signal. The head test needed ``level > aligned``, the level of the window 8 symbols earlier. On clipped chips that window, mostly head symbols that agree with the preamble, reached the same level as the head. Example: payload E9 64 62 5B, amplitude 1800, +13 kHz gave M = 168 and level 42 in both windows, so no frame.
- H = 8 near +/-94 kHz. Midway between the bins at 78.1 and 109.4 kHz the head loses about 6 dB and is checked at one phase a repeat, while the preamble is tried at every update. The head's M fell below ``le_threshold`` (102 against 112 in the example of tag 10, payload 79, amplitude 900, +93 kHz).

Fix
---

- The width of the flat top is counted over the updates right after a relock (up to 8, 4 samples apart). The head is checked at the middle phase of the flat top, and ``c_done`` lies 4 samples after the middle, with the skip flag set. We measured the start offset on 40 packets a point at 0, 5, 13 and 25 kHz, S=2 and S=8, 9 dB, 3 dB and clean. Starting at the middle itself lost up to 25% of S=2 packets at 25 kHz and 9 dB. Starting 4 or 5 samples later was at least as good as the previous rule at every point, so the constant 4 of the previous rule stays.
- The head is taken on ``level > aligned`` as before, or on a tie or a shortfall of at most an eighth where the head lies within a quarter of the peak. Taking every such tie (no peak condition) gained most on the default access address but entered 8 symbols early on some others, for example tag 6 of the ``reset_core`` case (access address 0x5A3C96E1, level 29 against ``aligned`` 31 and a peak of 51, at the window 8 symbols ahead of the head). On 40 packets a point with random access addresses it lost up to 15% more than the strict test, and with the peak condition the rates came within 5% of the strict test's.
- At H = 8 the head threshold is ``le_threshold - floor(le_threshold/4)``. The lower threshold also at H = 2 lost up to 10% at 25 kHz (early entries), so it applies at H = 8 only. At H = 4 we found no hole between the bins (40 packets a point at 0, 15.6, 25, 31, 40, 47 and 55 kHz). Only 60 kHz, near the range limit, fell to 15% to 20%, with the previous rules as with the new.

The back word in ``LE_PREAMBLE`` takes 4 more bits (width and its open flag), 60 of 64.

Decode rates
------------

``python3 model/offset_rates.py`` with 200 packets a point, payloads of 1 to 16 bytes, offsets of either sign, register reset values, random carrier phase and timing, and up to 20 ppm of rate error where noise is added. The previous model was run from a copy of c751deb's ``model/demod_model.py`` outside the repository.

.. list-table:: Decoded at H = 2
   :header-rows: 1

   * - Packets
     - Previous rules
     - Release 1.3
   * - S=2, 9 dB, 0 / 13 / 25 kHz
     - 97.5 / 97.0 / 99.5%
     - 98.0 / 100 / 99.5%
   * - S=2, 9 dB, 27.5 / 30 kHz
     - 71.0 / 20.0%
     - 78.5 / 31.0%
   * - S=8, 9 dB, 0 / 13 / 25 kHz
     - 97.5 / 95.5 / 99.5%
     - 99.0 / 100 / 99.5%
   * - S=8, 9 dB, 27.5 / 30 kHz
     - 71.0 / 21.0%
     - 79.5 / 39.5%
   * - S=2, 3 dB, 0 / 13 / 25 kHz
     - 96.5 / 95.5 / 99.5%
     - 97.5 / 100 / 100%
   * - S=2, clean, amplitude 1200, 0 / 13 / 25 kHz
     - 93.0 / 90.0 / 99.0%
     - 100 / 100 / 99.0%
   * - S=2, clean, amplitude 1800, 0 / 13 / 25 kHz
     - 90.5 / 91.5 / 98.0%
     - 100 / 100 / 98.5%
   * - S=8, clean, amplitude 1800, 0 / 13 / 25 kHz
     - 90.0 / 94.0 / 99.0%
     - 100 / 100 / 99.0%
   * - 802.15.4, 9 dB, 60 / 65 / 70 kHz
     - 98.0 / 59.5 / 8.0%
     - 98.0 / 59.5 / 8.0%

Every offset from 5 to 20 kHz decodes 100% in both formats with the new rules. 802.15.4 is unchanged, as expected, since its rules did not change. The specification's table (Usable offset range at H = 2) now gives these figures.

.. list-table:: Decoded at H = 8, 100 packets a point, 9 dB
   :header-rows: 1

   * - Packets
     - Previous rules
     - Release 1.3
   * - S=2 at 87 / 93 / 100 kHz
     - 100 / 51 / 100%
     - 100 / 86 / 99%
   * - S=8 at 87 / 93 / 100 kHz
     - 100 / 50 / 100%
     - 100 / 93 / 98%
   * - S=2 / S=8 at 120 kHz
     - 60 / 54%
     - 82 / 81%
   * - S=2 / S=8 at 125 kHz (range limit)
     - 13 / 9%
     - 22 / 16%

At H = 8 and +/-93 kHz 14% of S=2 packets are still lost at 9 dB. In a replay of the correlator outputs of 150 packets there, the locked phase lay about 4 samples early or late of the head's end, in two groups, against mostly within 2 samples at 80 and 105 kHz. We think each of the two neighbouring bins shifts the best timing its own way, but have not shown it, and we have not mended it. The product runs at H = 2.

With random access addresses (40 packets a point, 0 to 25 kHz) both the previous and the new rules decode 75% to 97%, well below the default address. Decode rates are specified for the default access address only.

Layout
------

A fresh clone of 75c12e5 at ``/work/rel13``, beside the locked copy, with ``build`` linked to an empty folder under ``/var/cache``, ran ``make signoff NUM_CORES=14`` from 15:24. The flow is release 1.1's (run 016's), so the layout differs from release 1.1's through the RTL and through the clock tree stage's tie order (Notes across runs). During synthesis, placement and clock tree, the decode-rate measurements above (8 processes), a function sign-off of the same sources (6 jobs, 15:32 to 15:46) and ``.ci/run`` of a second clone (15:47 to 16:02) shared the processor with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis (77,478 cells in Yosys' count, 77,468 in the sign-off's)
     - 15:32:50
   * - Floorplan, scan swap, supply grid
     - 15:35:02
   * - Global placement, scan stitch (10 chains of 16,168 flops, 5 lockup latches), detailed placement with 32 spare clusters of 27 cells
     - 15:52:04
   * - Clock tree (``Mirrored 29467 instances``)
     - 15:57:39
   * - Global route with 18,444 decaps (150 pF) and 1,649 hold buffers
     - 16:18:54
   * - Detailed route: 7 passes (21,452, 2,275, 1,293, 28, 17, 17, 0 markers), 1 h 51 min, 37.5 GB at most
     - 18:10:45
   * - ECO (361 cells given their RVT twin for hold, 2 endpoints left under 8 ps; setup +17.1 ps, hold +6.7 ps, nothing missed, so no repair and no second route), finish, GDS
     - 18:17:03

The router's last pass was a stubborn-tiles pass, which took 17 minutes for the last 17 markers. The views followed.

Sign-off
--------

The first sign-off of this database failed two checks, and we stopped it at 18:45 with ``gatesim``, ``drc``, ``ir`` and ``mutants`` still running::

    FAIL  crossings    4 of 6 items passed, 256 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_config.u_registers.previous_revisit_errors[5] (fabric_clk) to scan_out[2] (core_clk), u_config.u_status_crossing.snapshot[35] (fabric_clk) to scan_out[3] (core_clk)
    FAIL  slack        33 of 36 items passed, 423 s
            fail output_hold/shift/SS: -0.054954 ns (at least 0), u_config.u_config_crossing.held_settings[62]$_DFFE_PP_/QN to scan_out[1]

The shift-mode SDC gives each scan port the clock of the flop at its chain's end, and the crossing list names the fabric flops that end a chain. Both named the previous layout's chain ends. In this layout chains 1, 2, 3 and 5 end on fabric_clk flops (``held_settings[62]``, ``previous_revisit_errors[5]``, ``snapshot[35]``, ``held_settings[31]``) and chain 4 starts on ``register_address[6]``, read from the final database by walking each chain from its ``scan_in`` port. Commit 29d0aca sets both lists to these flops. ``signoff run --only crossings,slack`` on the same database then passed, and the shift SDC is no input of any flow stage, so only its view was rebuilt.

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at 29d0aca in the same clone, 18:47 to 19:24 (36 min 51 s, 13.0 GB at most), rebuilt the shift SDC's view and nothing else and gave::

    signoff: SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: scan_shift passed (305 s): scan_shift: PASS 10 chains, 1616..1617 flops, 3450 shift cycles (304 s)
    signoff: four_state passed (52 s): four_state: PASS no judged output unknown after reset; 615 core and 246 fabric edges, sample_tready rose 130 cycles after the core reset release (51 s)
    signoff: context_loop passed (63 s): context_loop: PASS context loop at most 23 cycles (bound 47) over 480 accepted samples (63 s)
    signoff: m7_tracks passed (7 s): m7_tracks: PASS 0 shapes on 1196 reserved tracks
    signoff: slvt_share passed (5 s): slvt_share: PASS 4.51% of 85888 logic cells are SLVT (limit 25%)
    signoff: port_skew passed (48 s): port_skew: PASS skew in ps sample 14.1, frame 9.5, ahb 5.6, each register within its limit of the mean (slow corner)
    signoff: port_skew_fast passed (35 s): port_skew: PASS skew in ps sample 10.0, frame 8.0, ahb 4.3, each register within its limit of the mean (fast corner)
    signoff: chain_balance passed (5 s): SCAN CHECK PASSED
    signoff: utilization passed (6 s): FLOORPLAN CHECK PASSED
    signoff: views_lef passed (3 s): LEF CHECK PASSED
    signoff: views_liberty passed (95 s): LIBERTY CHECK PASSED at corner ff
    signoff: 0 own checks failed outside signoff/pending

The record went into ``runs/signoff.csv`` (commit 1998fdf), replacing release 1.1's ``demod`` rows. With the clone at 1998fdf, ``signoff run signoff/demod.toml --release -j 14 -D build=build/demod --out build/signoff/release``, 19:25 to 19:50, gave ``SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` 16 of 16 against the committed figures. ``.ci/run`` from a clean clone of 1998fdf with an empty HOME ran beside it and passed 10 of 10 steps (19:25 to 19:51). Gate-level simulation passed all eleven runs from four starts on the synthesized and the final netlist (88 runs), and the RTL match and the equivalence proved every output, register and macro input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 020)
     - Release 1.3 (run 021)
   * - Setup at SS / TT / FF
     - +22.5 / +139.7 / +197.3 ps
     - +19.4 / +128.7 / +185.4 ps
   * - Hold at SS / TT / FF
     - +21.8 / +12.6 / +6.2 ps
     - +20.0 / +11.5 / +6.7 ps
   * - Setup in shift mode at SS
     - +4.55 ns
     - +4.59 ns
   * - Static drop on VDD / VSS
     - 1.14% / 1.09% (run 013)
     - 1.14% / 1.09%
   * - Power at the workload
     - 112.5 mW
     - 112.6 mW
   * - Cells after synthesis / placed
     - 77,186 / 85,513
     - 77,468 / 85,888
   * - SLVT share
     - 5.27%
     - 4.51%
   * - Wire / vias
     - 455,314 um / 827,342
     - 452,746 um / 829,679 (vias after detailed route)
   * - Decaps
     - 18,551 (run 013)
     - 18,444
   * - Router time and markers
     - base 1 h 26 min, revision 1 h 16 min, 0
     - 1 h 51 min, 0

The worst setup path at SS runs from ``frame_tready`` to ``u_output_fifo.frame_tdata[55]``, and the worst hold at FF from ``u_traceback.survivor_b_data[11]`` to ``u_traceback.g_le_slot[14].survivor_data[11]``. The SRAM views are typical only, so the timing through them, power and drop are estimates.

Not done or not checked
-----------------------

- The clock tree stage's tie order still varies between runs (Notes across runs), so another clean build of this commit can give other figures. It was left as it is in this release.
- The core_clk tree skew was not read in this run. The sign-off's clock checks (tree, slew, port-register skew) passed.
- The shift SDC and the crossing list name the chain ends by hand and must be set again after every new scan stitch.
- The integration note's figures from earlier runs (power split, spare-cluster table, IR drop map) were not measured again on this layout.
