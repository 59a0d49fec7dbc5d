Run 025: release 1.6, the head threshold near the peak, the rising head and the 802.15.4 margins
===============================================================================================

Release 1.5 still lost clean packets in four places: with some legal access addresses at zero offset and near +/- 25 kHz, on the dual-format streams at zero offset, with 802.15.4 packets 55 to 60 kHz off on the dual-format streams, and at H = 8 near 95 kHz. This run mends the first three causes in the specification, the reference model and the RTL together, adds cases that fail on the previous RTL, and lays the block out again. The fourth, and part of the first and third, stay open (What is open).

Causes
------

- At zero offset the two bins tie, and on clipped chips near odd multiples of 45 degrees of carrier phase the preamble itself reaches only ``le_threshold``. In the traced packet (0x5BABC6D0, carrier phase 2.3505 rad) the peak was M = 116 and the four windows of the head's sweep gave pattern 17 at M = 96 to 100, so no window passed the fixed head threshold and the stream timed out.
- Near the range limit the head of 0xCFBEC2F3 is no clearer of pattern 16 than the preamble is. Over 150 clean S=2 packets at 25 kHz (scratch script on the model), pattern 17 exceeded pattern 16 by a median 9.4% on the windows at the head and by 3.3% to 4.9% on windows one to nine repeats early, with a tail to 19%, so no margin tells them apart. The windows at the head do stand out against ``aligned``: the middle of the repeat before still holds 8 preamble symbols, and its level is lower. With a rise of five sixteenths over ``aligned`` and the head within a quarter of the peak, 51 of those packets had a passing window at the head and 21 had one elsewhere. Of the 20 packets that the mended model still loses in a draw of 100 at 25 kHz, 19 missed the head and entered ``LE_TRACK`` 7 or more repeats after its end.
- On a dual-format stream the LE preamble and head match 802.15.4 symbol 0 about as well as pattern 16. In the traced packet (tag 4, S=8, 0 Hz) an 802.15.4 match of level 29 took the stream from ``LE_PREAMBLE`` at peak 28, and after the return to ``LE_PREAMBLE`` one of level 34 took it again inside the head at peak 31, so the head was never tested.
- In ``ZIGBEE_TRACK`` an LE match beat ``peak``, the level at entry, which lies just above ``zigbee_threshold`` far off. In the traced packet (tag 24, -54 kHz) the entry level was 28 and the preamble symbols rose from 31 to 54 as the NCO pulled in, and an LE match of level 34 during the SFD took the stream to ``LE_PREAMBLE``.

Mend
----

- Head threshold (specification, ``LE_PREAMBLE``): at H = 2 and 4 it is met by ``M >= le_threshold``, or by ``M >= le_threshold - floor(le_threshold/4)`` where the head is within a quarter of the peak. At H = 8 it is the lower threshold, as before.
- Head test: a head that is not clear of pattern 16 passes where ``level >= aligned + floor(aligned/4) + floor(aligned/16)`` and it is within a quarter of the peak, at H = 2 and 4.
- ``LE_PREAMBLE`` to ``ZIGBEE_TRACK``: the 802.15.4 level must exceed ``peak + floor(peak/4)``.
- ``ZIGBEE_TRACK``: each preamble symbol 0 raises ``peak`` to its level where that is higher, so an LE match must beat the tracked signal.

RTL: the detector alone changes (head threshold, rise test, the 802.15.4 margin and the peak update), with no new state. ``ID`` reads 0x444D_0006. Verilator ``-Wall`` at H = 2, 4 and 8 gives the same warnings as before the change.

Variants tried on the model and not taken (200 packets a point, this record's grids unless stated): a clear margin of a sixteenth instead of an eighth, tried with the lower head threshold at every level (default address 94% of S=2 at 25 kHz and 9 dB, 0x2240CC4B 79% of clean packets at 25 kHz, 0xCFBEC2F3 36.5%); the lower head threshold without the condition on the peak (default address 97.5% to 98.5% of clean S=8 packets at 25 kHz, where a weak window before the head then passed); rises of a quarter and three eighths (0xCFBEC2F3 at 25 kHz 76.5% and 69.5% of clean packets against 77% with five sixteenths on a scratch draw, and 0x2240CC4B S=8 at 9 dB 96% with a quarter); the rise without the condition on the peak (a window at 2 kHz, two repeats early, passed at ``aligned`` 26 and peak 46); the rise at H = 8 (1% to 2% lower at 95 to 97 kHz); and at H = 8 a clear margin of a sixteenth or none (95 kHz S=8 88.5% and 82% against 96%).

Tests
-----

- Model: ``test_head_threshold_near_peak_at_zero_offset``, ``test_head_rise_near_range_limit``, ``test_dual_format_le_head_not_taken_by_802154`` and ``test_dual_format_802154_preamble_keeps_stream`` (examples 1a, 1b, 2 and 3 of the losses) pass; the release 1.5 model fails all four. ``test_between_bins_near_95_khz_at_eight_hypotheses`` (the H = 8 example) is a strict expected failure. ``python3 -m pytest -q model``: 71 passed, 2 expected failures.
- Cases: ``le_strong`` gains example 2 on the free dual-format tag 14 and example 3 on tag 29; ``le_addresses`` gains a phase for 0x5BABC6D0 (example 1a and five clean packets within 204 Hz of zero offset) and one for 0xCFBEC2F3 (example 1b and seven clean packets at +/- 25 kHz). The new packets were drawn at random and kept where the release 1.5 model lost them and this model decodes them (53 of 4,480 draws at 0 Hz, 660 of 4,480 at 25 kHz); that model decodes 35 of 37 frames of ``le_strong`` and 41 of 55 of ``le_addresses``, missing exactly the 16 new ones. ``aligned``'s tag-39 header comes one stream sample later.
- The release 1.5 RTL (0b4b022 with its testbench, the sign-off's bench compilation, run by hand on the new cases with ``+failures=1000``): ``le_strong`` gave no beat on tags 14 and 29 and no other failure, ``le_addresses`` stopped short on exactly the twelve tags of the 14 new packets, and ``aligned`` failed on the tag-39 header (verification note, Head threshold near the peak, rising head and 802.15.4 margins).
- ``make bench`` at 6026225: 16 of 16 items, 227 s for the twelve runs.

Decode rates
------------

``python3 model/offset_rates.py`` at this release's model, 200 packets a point, every grid (``--grid offsets``, ``addresses`` and ``dual``, and ``--hypotheses 8``). The grids gained rows in this release (20 kHz and S=2 and S=8 at 9 dB and 25 kHz for each address, 802.15.4 at 50 to 60 kHz at 9 dB and noise-free on both kinds of tag, and H = 8 at 94 to 97 kHz), which gives the later rows of each grid other seeds, so the release 1.5 figures below come from the same script and seeds run on the model of 0b4b022, outside the repository.

.. list-table:: Decoded at H = 2, 200 packets a point
   :header-rows: 1

   * - Packets
     - Release 1.5
     - Release 1.6
   * - S=2 / S=8, 9 dB, 0 to 25 kHz
     - 99.5% to 100% / 100%
     - 99.5% to 100% / 100%
   * - S=2 / S=8, 9 dB, 27.5 kHz
     - 99.5% / 100%
     - 99.5% / 100%
   * - S=2 / S=8, 9 dB, 30 kHz
     - 65% / 63%
     - 78% / 75%
   * - S=2 and S=8, 3 dB, 0, 13 and 25 kHz
     - 100%
     - 100%
   * - Clean, amplitude 600 to 1800, 0 and 2.5 to 25 kHz
     - 100%
     - 100%
   * - Clean, amplitude 600 to 1800, 0.5 to 2 kHz
     - 98.5% to 100%
     - 98.5% to 100%
   * - 802.15.4, 9 dB, tags 40 to 47, 0 to 70 kHz (offsets grid)
     - 99% / 100% / 100% / 100% / 99.5% / 99% / 67% / 9%
     - the same
   * - Sixteen legal addresses, 176 rows at fixed offsets (``--grid addresses``)
     - 53% to 100%, 9 rows below 98%
     - 68.5% to 100%, 6 rows below 98%
   * - Sixteen legal addresses, clean S=2 at 0 Hz
     - 96.5% to 100%
     - 100%
   * - 0xCFBEC2F3 at 25 kHz: clean S=2 / S=2 at 9 dB / S=8 at 9 dB
     - 61% / 61% / 53%
     - 75.5% / 73.5% / 68.5%
   * - Sixteen legal addresses, offsets spread over 0 to 20 kHz
     - 99% to 100%
     - 99% to 100%
   * - Dual-format tags, LE at 0 Hz, 9 dB and clean
     - 96.5% to 99%
     - 99.5% to 100%
   * - Dual-format tags, LE at 2.5 to 25 kHz, 9 dB and clean
     - 99.5% to 100%
     - 99.5% to 100%
   * - Dual-format tags, 802.15.4 at 9 dB, 0 / 40 / 50 / 55 / 60 kHz
     - 100% / 100% / 100% / 97% / 90.5%
     - 100% / 100% / 100% / 99% / 94%
   * - Dual-format tags, 802.15.4 clean, 50 / 55 / 60 kHz
     - 100% / 99% / 86.5%
     - 100% / 100% / 93.5%
   * - Tags 40 to 47 in the dual grid, 802.15.4 at 9 dB / clean, 60 kHz
     - 97.5% / 95%
     - 97.5% / 95%

No row of the offsets and addresses grids is lower than with release 1.5's rules. One row of the dual grid is lower by one packet: S=8 at 9 dB and 2.5 kHz on the dual-format tags, 99.5% against 100%, where the rise passed a preamble window seven repeats early at ``aligned`` 21. Over 1,000 further packets of that row (other seeds) this model decodes 100% and release 1.5's 99.9%.

The address rows below 98% are 0xCFBEC2F3 at +/- 25 kHz (75.5% clean, 73.5% and 68.5% at 9 dB) and at 20 kHz (96%), and 0x4510BDF0 at 25 kHz and 9 dB (96.5% of S=2, 97% of S=8; 96% and 96.5% before). Every address decodes 100% of clean packets at 0 Hz.

At H = 8 (``--hypotheses 8``) the figures are those of release 1.5 in every row, since the rise is not used there and the other changes do not act at H = 8 on LE-only tags.

Layout
------

A clean clone of 6026225 beside the locked copy, ``make signoff NUM_CORES=14`` from an empty build (times UTC, started 15:47).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis (78,323 cells in Yosys' count, 78,313 in the sign-off's)
     - 15:53:53
   * - Floorplan, scan swap, supply grid
     - 15:55:30
   * - Global placement, scan stitch (10 chains of 16,336 flops, 4 lockup latches), detailed placement with 32 spare clusters of 27 cells
     - 16:07:51
   * - Clock tree (``Mirrored 30450 instances``; setup +14.6 ps, hold +1.8 ps after its repair)
     - 16:11:19
   * - Global route with 18,811 decaps (150 pF) and 1,639 hold buffers (setup -3.6 ps on a clock-gate check in the output FIFO, hold +4.5 ps after its repair)
     - 16:27:09
   * - Detailed route: 7 passes (21,974, 2,175, 1,157, 39, 1, 1, 0 markers), 1 h 26 min, 38.7 GB at most
     - 17:53:54
   * - ECO (342 cells given their RVT twin for hold, none left under 8 ps; setup +16.8 ps, hold +7.7 ps, nothing missed, so no repair and no second route), finish, GDS, views
     - 17:59:47

The scan chain ends were read from the stitched database (``4_scan.odb``) while the flow went on, with ``scripts/scan_chain_list.tcl``: chains 2, 3 and 5 end on ``fabric_clk`` flops (``u_config_crossing.held_settings[72]``, ``u_registers.previous_frames[9]``, ``u_config_crossing.held_settings[51]``) and chain 4 starts on ``register_address[5]``. The chains and their domains are those of run 024, so the shift SDC's port lists stay; commit 55b0527 sets its notes, the crossing list and the integration note to the new flops, and was pulled into the clone before the views were written. The run's own sign-off step was stopped as it began, and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at 0e8dd7b in the same clone (18:07 to 18:53) rebuilt nothing of the flow and gave::

    signoff: SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: scan_shift passed (345 s): scan_shift: PASS 10 chains, 1633..1634 flops, 3484 shift cycles (344 s)
    signoff: four_state passed (68 s): four_state: PASS no judged output unknown after reset; 615 core and 246 fabric edges, sample_tready rose 130 cycles after the core reset release (67 s)
    signoff: context_loop passed (83 s): context_loop: PASS context loop at most 23 cycles (bound 47) over 480 accepted samples (83 s)
    signoff: m7_tracks passed (7 s): m7_tracks: PASS 0 shapes on 1196 reserved tracks
    signoff: slvt_share passed (8 s): slvt_share: PASS 3.82% of 86844 logic cells are SLVT (limit 25%)
    signoff: port_skew passed (53 s): port_skew: PASS skew in ps sample 17.7, frame 18.5, ahb 6.7, each register within its limit of the mean (slow corner)
    signoff: port_skew_fast passed (51 s): port_skew: PASS skew in ps sample 13.1, frame 14.7, ahb 5.2, each register within its limit of the mean (fast corner)
    signoff: chain_balance passed (7 s): SCAN CHECK PASSED
    signoff: utilization passed (10 s): FLOORPLAN CHECK PASSED
    signoff: views_lef passed (4 s): LEF CHECK PASSED
    signoff: views_liberty passed (148 s): LIBERTY CHECK PASSED at corner ff
    signoff: 0 own checks failed outside signoff/pending

The bench passed twelve runs (16 of 16 items, 245 s for the runs), gate-level simulation 24 of 24 items, and the RTL match and equivalence passed. Coverage was 99.37% of lines (2,038 of 2,051) and 98.25% of branches (785 of 799). Mutants: 30 of 30 over all modules (one more proved equivalent) and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 024)
     - Release 1.6 (run 025)
   * - Setup at SS / TT / FF
     - +28.0 / +157.9 / +222.4 ps
     - +16.8 / +150.9 / +196.5 ps
   * - Hold at SS / TT / FF
     - +19.4 / +13.0 / +7.2 ps
     - +23.8 / +13.7 / +7.7 ps
   * - Setup in shift mode at SS
     - +4.61 ns
     - +4.62 ns
   * - Static drop on VDD / VSS
     - 1.14% / 1.09%
     - 1.14% / 1.09%
   * - Power at the workload
     - 112.9 mW
     - 113.0 mW
   * - Cells after synthesis / placed
     - 78,164 / 86,724
     - 78,313 / 86,844
   * - SLVT share
     - 3.38%
     - 3.82%
   * - Wire / vias
     - 459,358 um / 841,032
     - 462,188 um / 842,088
   * - Decaps
     - 18,394
     - 18,811
   * - Router time and markers
     - 1 h 25 min, 0
     - 1 h 26 min, 0

The SRAM views are typical only, so the timing through them, power and drop are estimates. The pictures in ``doc/`` come from ``make pictures`` on this database. ``.ci/run`` from a clean clone of f0009f4 (the RTL of 6026225 and documents) with an empty HOME ran beside the placement and passed 10 of 10 steps in 12 min.

The record went into ``runs/signoff.csv`` (commit 80716d5, release 1.6). With the clone at 80716d5, ``signoff run signoff/demod.toml --release -j 14 -D build=build/demod --out build/signoff/release`` (18:55 to 19:39) gave ``SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` 16 of 16 against the committed figures, 30 of 30 and 20 of 20 mutants caught, and the same bench, coverage and gate-level results. ``.ci/run`` from a clean clone of 80716d5 with an empty HOME ran beside it and passed 10 of 10 steps in 26 min.

What is open
------------

- 0xCFBEC2F3 at +/- 25 kHz: 75.5% of clean S=2 packets, 73.5% of S=2 and 68.5% of S=8 at 9 dB, and 96% of clean packets at 20 kHz. Most of the packets still lost miss the head, whose windows neither clear pattern 16 nor rise enough.
- 0x4510BDF0 at +25 kHz and 9 dB: 96.5% of S=2 and 97% of S=8, the same as with release 1.5's rules. In all 11 losses of a draw of 200 at +/- 25 kHz the packet was at +25 kHz and the head test fired one or two repeats early, at sweep position 0 on the positive bin. In six of them traced further, all four mismatch counts of the access-address span reached their limit of 7, so the loops had not locked on the symbols after the entry and no head offset fitted; why the entry's phase or timing fails there was not traced.
- 802.15.4 at 60 kHz: 94% at 9 dB (93.5% clean) on the dual-format tags, and 97.5% to 99% (95% clean) on tags 40 to 47, depending on the draw. Over 400 packets at +/- 60 kHz and 9 dB on tags 40 to 47 (scratch script on the model, 393 decoded), every loss was at -60 kHz, and each lost stream entered ``ZIGBEE_TRACK`` two to four times on the bin of positive offset, whose frequency steps then went the wrong way, before the SFD had passed; 54 of the 400 first entries were on the wrong bin.
- H = 8: 91% to 99% between the bins at 93 to 97 kHz, 88% and 84% (S=2, S=8) at 120 kHz and 25.5% and 20.5% at the range limit of 125 kHz, and ``test_between_bins_near_95_khz_at_eight_hypotheses`` and ``test_access_head_threshold_at_eight_hypotheses`` are strict expected failures.
- The packet of ``test_head_threshold_near_peak_at_zero_offset`` is lost at exactly 0 Hz with a carrier phase of exactly 135 or 225 degrees (2.356 and 3.927 rad), as with release 1.5's rules, the two losses of 48 phases tried. Every phase of the LE window then holds the same clipped chips, so the four updates of a symbol tie, and the sweep of the repeat before the head takes a window ending 9 symbols before the head's end (M = 89 against pattern 16's 77), outside the reach of the span. The address grid's random carrier phases decode 100% at 0 Hz.
