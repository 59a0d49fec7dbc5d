Run 024: release 1.5, the check sweep, the clear head and the still NCO
======================================================================

Release 1.4 still lost LE Coded packets in three places: near zero offset, where the head was checked at one phase and missed; on the dual-format streams, where a false 802.15.4 lock left the LE windows with chips derotated at an 802.15.4 frequency and the head test fired about eight repeats early; and at H = 8 near +/- 93 kHz. Measuring the rates over legal access addresses at fixed offsets found a fourth: near the range limit, some addresses' pattern 17 matches the preamble as well as pattern 16 does. This run mends the rules in the specification, the reference model and the RTL together, adds cases that fail on the previous RTL, and lays the block out again.

Causes
------

- Near zero offset the middle of the flat top, where the head was checked, lies anywhere within 8 samples of the head's end. Over 200 packets a point of the release 1.4 model, the checked window ended -8 to +7 samples from the head's end at 1 kHz, -6 to +5 at 2.5 kHz and -3 to +2 at 13 kHz (scratch script, default address). The preamble's symbols come in pairs, so its match stays nearly as high a phase or more off the boundary, and the turning carrier decides which phase peaks; the head's match falls by a quarter or more a phase off and then fails ``le_threshold`` or the level test.
- A dual-format stream's LE preamble matches 802.15.4 symbol 0 at about ``zigbee_threshold`` and takes the stream into ``ZIGBEE_TRACK`` for a symbol, about 14 symbols into the preamble. The NCO then turned at the 802.15.4 frequency while the LE windows went on filling. Leaving ``ZIGBEE_TRACK`` cleared only the 802.15.4 windows, so the LE windows mixed two rotations, ``peak`` and ``aligned`` came from them, and pattern 17 beat or tied them on windows that held only preamble. Marking the LE windows stale on that exit alone made the losses worse (85% to 89% at 20 kHz), since the windows then took 32 symbols to refill and the 802.15.4 match took the stream again in that time.
- At 20 to 25 kHz the pattern 17 of some legal addresses matches a preamble-only window as well as pattern 16 (its phase path drifts from the preamble's as an offset would), so the head test fired four to eight repeats early. With release 1.4's rules, 0x2240CC4B gave 75.5% and 0xCFBEC2F3 16% of clean S=2 packets at 25 kHz; neither address was measured at a fixed offset before.

Mend
----

- ``LE_PREAMBLE`` (specification, ``LE_PREAMBLE``): each repeat's check sweep tests the four windows that end 4 samples before to 8 samples after the middle of the flat top, each against the same ``aligned``. The first window that passes is the candidate, replaced by a later one of higher level or of equal level at the middle, and the sweep's last update enters ``LE_TRACK`` with the candidate's hypothesis, ``B[H-1]`` sector and timing (specification, Entering ``LE_TRACK``). ``aligned`` takes the middle's level when the sweep ends without a candidate.
- Head test: pattern 17's largest ``M`` must be at least pattern 16's plus an eighth (specification, Winner). The correlator's argmax takes both maxima beside its first stage and compares them one stage later.
- ``ZIGBEE_TRACK`` on a dual-format stream: ``freq`` stays 0 until the first symbol completes, which sets ``f[m]`` of the entry before its frequency step, and leaving ``ZIGBEE_TRACK`` after the first symbol also marks the LE windows stale. On tags 40 to 47 nothing changes: keeping the NCO still there cost 1.5% of 802.15.4 packets at 60 kHz in a scratch run.

RTL: the preamble view of the ``back`` word keeps the candidate in the bits that hold ``freq`` and ``pending`` in the other views, and the front end steps the NCO by no frequency in ``LE_PREAMBLE``; the timer is 9 bits. The 802.15.4 entry hypothesis waits in the length field during the first symbol. ``ID`` reads 0x444D_0005. Verilator ``-Wall`` at H = 2, 4 and 8 gives the same warnings as before the change.

Variants tried on the model and not taken (scratch grid, 200 packets a point): the first passing window of the sweep instead of the best (4510BDF0 at 1 kHz 93.5% against 97%); a sweep that starts at ``p_lock`` (the window before the middle is then missed where the peak locked late; default address at 1 kHz 94% to 95.5%); returning a dual-format stream to ``SEARCH`` when an LE preamble beats its 802.15.4 lock (55% to 64%); a tie tolerance of a quarter of ``aligned`` or of half the peak (no gain); clear margins of a quarter and a half of ``M16`` (these lose the head itself, for example 50.5% of dual-format S=8 packets at zero offset with a quarter).

Tests
-----

- Model: ``test_head_sweep_near_zero_offset``, ``test_head_sweep_other_address``, ``test_dual_format_stream_after_false_802154_lock`` (the issue's three examples) and ``test_between_bins_at_eight_hypotheses`` (a strict expected failure up to release 1.4) pass; the model of release 1.4 fails all four. ``test_access_head_threshold_at_eight_hypotheses`` (H = 8, 93 kHz) fails since the head must be clear of pattern 16, and stays as a strict expected failure. ``test_format_switch_keeps_front_word`` checks the new stale rule. ``python3 -m pytest -q model``: 67 passed, 1 expected failure.
- Cases: ``le_strong`` (now 16,200 samples) gains the first example on tag 20 and six clean packets 13.6 to 19.9 kHz off on dual-format tags 4, 9, 19, 24, 34 and 39, the tag-4 packet the third example. ``le_addresses`` gains phases for 0x2240CC4B (8 clean S=2 packets 1.1 to 2.6 kHz from zero), 0x4510BDF0 (3) and 0xF58FA9C1 (6, the first the second example). Each packet was drawn at random and kept where the release 1.4 model loses it in the case: that model decodes 28 of 35 and 24 of 41 frames, missing exactly the 24 new ones. The release 1.4 RTL with these two cases, run to the end, gave no beat on the seven new tags of ``le_strong`` and stopped short on the twelve tags of ``le_addresses`` that carry the new packets; on older packets its headers came one stream sample apart from this release's (verification note, Check sweep, clear head and still NCO).
- ``backpressure``'s tag-16 packet takes timing 0.15 (from 0.25) so that its header keeps the timestamp pinned by the earlier RTL simulation. ``le_coding``'s weak tag-18 packet is no longer decoded, and the case expects no beat for it; in the model the state-4 branch-metric fault that it caught decodes tag 27, which the rules do not, so the case still differs under that fault.
- ``make bench``: 16 of 16 items, 213 s of processor time for the twelve runs.

Decode rates
------------

``python3 model/offset_rates.py`` at this release's model, 200 packets a point, every grid (``--grid offsets``, ``addresses`` and ``dual``, and ``--hypotheses 8``); the figures of release 1.4 are those of run record 023 where it measured the row, and of a scratch run of the release 1.4 model otherwise.

.. list-table:: Decoded at H = 2, 200 packets a point
   :header-rows: 1

   * - Packets
     - Release 1.4
     - Release 1.5
   * - S=2, 9 dB, 0 to 25 kHz
     - 98.5% (2.5 kHz) to 100%
     - 99.5% to 100%
   * - S=8, 9 dB, 0 to 25 kHz
     - 98.5% (2.5 kHz) to 100%
     - 100%
   * - S=2 / S=8, 9 dB, 27.5 kHz
     - 85.5% / 80%
     - 99.5% / 100%
   * - S=2 / S=8, 9 dB, 30 kHz
     - 37.5% / 35%
     - 65% / 63%
   * - S=2 / S=8, 3 dB, 0 / 13 / 25 kHz
     - 98% to 100%
     - 100%
   * - Clean, amplitude 600 to 1800, 0, 2.5, 13 and 25 kHz
     - 94.5% (2.5 kHz) to 100%
     - 100%
   * - Clean, amplitude 600 to 1800, 0.5 to 2 kHz
     - 99.5% to 100% at 1 and 2 kHz (0.5 and 1.5 kHz not measured)
     - 98.5% to 100%
   * - Clean, amplitude 600 to 1800, 3, 10, 15 and 20 kHz
     - not measured
     - 100%
   * - 802.15.4, 9 dB, tags 40 to 47
     - as before
     - the same figure at every offset
   * - Sixteen legal addresses, 128 rows at fixed offsets (``--grid addresses``)
     - 16% to 100%, 46 rows below 98%
     - 60% to 100%, 4 rows below 98%, none lower than before by more than a packet
   * - Sixteen legal addresses, offsets spread over 0 to 20 kHz
     - 98% to 100% (run record 023)
     - 99.5% to 100%
   * - Dual-format tags, LE at 2.5 to 25 kHz, 9 dB and clean (``--grid dual``)
     - 89% to 99%
     - 99.5% to 100%
   * - Dual-format tags, LE at 0 Hz, 9 dB and clean
     - 98.5% to 99.5%
     - 96.5% to 99%
   * - Dual-format tags, 802.15.4 at 9 dB, 0 / 40 / 55 / 60 kHz
     - 99.5% / 100% / 98.5% / 90.5%
     - 100% / 100% / 97% / 94%

The address rows below 98% are 0xCFBEC2F3 at 25 kHz (60%; 16% before), 0x2240CC4B at 25 kHz (95.5%; 73% before) and at 0 Hz (97%, as before), and 0xC6CB299A at 0 Hz (97.5%, as before). At 0 Hz eight of the sixteen addresses decode 97% to 99.5% of clean S=2 packets, the same figures as before to within a packet. At 25 kHz the head of 0xCFBEC2F3 matches pattern 16 to within a level (36 against 35 in a traced packet), so no test on the two patterns' levels tells it from the preamble there. In the one dual-format loss at 0 Hz that was traced, the 802.15.4 match of the LE signal beat the LE peak inside the access-address head and took the stream into ``ZIGBEE_TRACK``, so the head was never tested; on the LE-only tags the same rows decode 99.5% to 100%.

At H = 8 (``--hypotheses 8``) the head is found at 93 kHz in 97.5% of S=2 and S=8 packets (85.5% and 92% before) and at 100 kHz in 99% and 97% (96.5% and 97.5%); at 120 kHz 85.5% and 86% (83.5% and 86%), and at the range limit of 125 kHz about a fifth as before. The example of the hole decodes (``test_between_bins_at_eight_hypotheses``); the packet of ``test_access_head_threshold_at_eight_hypotheses`` is lost, its head not clear of pattern 16.

The figures of release 1.4 for rows that run record 023 did not measure come from the same script and seeds run on the model of commit e9b83e5, outside the repository.

Layout
------

A clean clone of 3906061 beside the locked copy, ``make signoff NUM_CORES=14`` from an empty build (times UTC). A first run from 1a6f58d, before the clear-head condition, was stopped in global placement when the address grid showed the losses at 25 kHz.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis (78,174 cells in Yosys' count, 78,164 in the sign-off's)
     - 03:41:03
   * - Floorplan, scan swap, supply grid
     - 03:42:34
   * - Global placement, scan stitch (10 chains of 16,336 flops, 4 lockup latches), detailed placement with 32 spare clusters of 27 cells
     - 03:57:13
   * - Clock tree (``Mirrored 29969 instances``; setup +24.1 ps, hold +1.1 ps after its repair)
     - 04:01:53
   * - Global route with 18,394 decaps (150 pF) and 1,674 hold buffers (setup +14.6 ps, hold -0.8 ps after its repair)
     - 04:22:19
   * - Detailed route: 7 passes (22,363, 2,623, 1,401, 30, 2, 2, 0 markers), 1 h 25 min, 37.6 GB at most
     - 05:48:18
   * - ECO (348 cells given their RVT twin for hold, none left under 8 ps; setup +30.4 ps, hold +8.0 ps, nothing missed, so no repair and no second route), finish, GDS, views
     - 05:59

The scan chain ends were read from the stitched database (``4_scan.odb``) while the flow went on, by walking each chain from its ``scan_in`` port: chains 2, 3 and 5 end on ``fabric_clk`` flops (``u_status_crossing.snapshot[59]``, ``u_ahb_slave.ahb_hrdata[2]``, ``u_config_crossing.held_settings[53]``) and chain 4 starts on ``register_address[5]``, the same chains as in run 023. Commit d0bd61a sets the shift SDC's notes and the crossing list to them; the port lists did not change. The run's own sign-off step was stopped as it began, and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at 0429176 in the same clone (06:00 to 06:52) rebuilt nothing of the flow and gave::

    signoff: SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: scan_shift passed (306 s): scan_shift: PASS 10 chains, 1633..1634 flops, 3484 shift cycles (306 s)
    signoff: four_state passed (71 s): four_state: PASS no judged output unknown after reset; 615 core and 246 fabric edges, sample_tready rose 130 cycles after the core reset release (70 s)
    signoff: context_loop passed (82 s): context_loop: PASS context loop at most 23 cycles (bound 47) over 480 accepted samples (81 s)
    signoff: m7_tracks passed (7 s): m7_tracks: PASS 0 shapes on 1196 reserved tracks
    signoff: slvt_share passed (8 s): slvt_share: PASS 3.38% of 86724 logic cells are SLVT (limit 25%)
    signoff: port_skew passed (49 s): port_skew: PASS skew in ps sample 11.0, frame 16.8, ahb 9.5, each register within its limit of the mean (slow corner)
    signoff: port_skew_fast passed (55 s): port_skew: PASS skew in ps sample 8.1, frame 13.0, ahb 6.6, each register within its limit of the mean (fast corner)
    signoff: chain_balance passed (7 s): SCAN CHECK PASSED
    signoff: utilization passed (11 s): FLOORPLAN CHECK PASSED
    signoff: views_lef passed (4 s): LEF CHECK PASSED
    signoff: views_liberty passed (137 s): LIBERTY CHECK PASSED at corner ff
    signoff: 0 own checks failed outside signoff/pending

The bench passed twelve runs (16 of 16 items, 216 s), gate-level simulation 24 of 24 items, and the RTL match and equivalence passed. Coverage was 99.61% of lines (2,041 of 2,049) and 98.37% of branches (784 of 797). Mutants: 30 of 30 over all modules (one more proved equivalent) and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 023)
     - Release 1.5 (run 024)
   * - Setup at SS / TT / FF
     - +19.6 / +140.7 / +194.5 ps
     - +28.0 / +157.9 / +222.4 ps
   * - Hold at SS / TT / FF
     - +21.0 / +13.0 / +5.8 ps
     - +19.4 / +13.0 / +7.2 ps
   * - Setup in shift mode at SS
     - +4.58 ns
     - +4.61 ns
   * - Static drop on VDD / VSS
     - 1.14% / 1.09%
     - 1.14% / 1.09%
   * - Power at the workload
     - 113.1 mW
     - 112.9 mW
   * - Cells after synthesis / placed
     - 78,290 / 86,766
     - 78,164 / 86,724
   * - SLVT share
     - 6.04%
     - 3.38%
   * - Wire / vias
     - 460,327 um / 839,002
     - 459,358 um / 841,032
   * - Decaps
     - 18,616
     - 18,394
   * - Router time and markers
     - 1 h 04 min, 0
     - 1 h 25 min, 0

The worst setup path at SS runs from ``frame_tready`` to ``u_output_fifo.beats_waiting[23]``, and the worst hold at FF from ``ahb_hwdata[18]`` to ``u_config.u_registers.settings[42]``. The SRAM views are typical only, so the timing through them, power and drop are estimates. The pictures in ``doc/`` come from ``make pictures`` on this database. ``.ci/run`` from a clean clone of 0429176 with an empty HOME ran beside the sign-off and passed 10 of 10 steps in 20 min.

The record went into ``runs/signoff.csv`` (commit 0f2c254, release 1.5). With the clone at 0f2c254, ``signoff run signoff/demod.toml --release -j 14 -D build=build/demod --out build/signoff/release`` (07:00 to 07:38) gave ``SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` 16 of 16 against the committed figures, 30 of 30 and 20 of 20 mutants caught, and the same bench, coverage and gate-level results. ``.ci/run`` from a clean clone of 0f2c254 with an empty HOME ran beside it and passed 10 of 10 steps in 23 min.

What is open
------------

- Some legal access addresses: 0xCFBEC2F3 decodes 60% of clean S=2 packets at 25 kHz and 0x2240CC4B 95.5%; at 0 Hz eight of sixteen addresses decode 97% to 99.5%.
- Dual-format tags at 0 Hz: LE 96.5% to 99% (98.5% to 99.5% before), where an 802.15.4 match of the LE signal can take the stream out of ``LE_PREAMBLE``; 802.15.4 at 55 and 60 kHz 97% and 94%.
- H = 8: 97.5% at 93 kHz, and ``test_access_head_threshold_at_eight_hypotheses`` is a strict expected failure.
