Run 023: release 1.4, the access-address span
=============================================

Run record 022 measured three LE Coded losses of release 1.3's acquisition and a model prototype that found the head end from the access-address symbols after it, but skipped the check of four access-address bits. This run mends the rules in the specification, the reference model and the RTL together, adds cases that fail on the previous RTL, and lays the block out again.

Causes
------

- Near zero offset (0.5 to 3 kHz) the clipped preamble match is flat only to within a level or two, and the turning carrier, not the timing, decides which phase peaks, so the timing taken on entering ``LE_TRACK`` falls anywhere in the symbol (run record 022). The loops then start 15.6 kHz and up to 45 degrees off, and in a region about 4 samples wide of entry timings their first decisions go wrong and the timing loop settles a symbol off.
- With some access addresses pattern 17 wins on windows that hold only part of the head, and the head test fires one to three repeats early. No level test on one window separates those windows from the head: over two addresses of each value of bits 3:0, the head's level at the checked phase has a 5th percentile of 0.76 of the peak, the partial windows a 95th percentile of 0.74 and a maximum above 0.9, and the level of one full-preamble window moves by up to a fifth from one repeat to the next (run record 022).

Mend
----

Block 1 of ``LE_TRACK`` opens with the access-address span (specification, ``LE_TRACK``, Access-address span). The trellis runs as before from step 4. During steps 4 to 7, the 32 symbols are also compared by hard decision with the access address as it would continue from head ends 0, 1, 2 and 3 repeats after the entry, with a mismatch count for each, saturating at 7. The loops take as decision the expected symbol of the head end with the fewest mismatches, the earliest on a tie. That head end, ``h``, stays for block 1, which ends at step ``36 + h``; its flush is released from step ``4 + h``, so the flush compares access-address bits 4 to 31 and reads the coding indicator as before.

The prototype of run record 022 started the trellis after its span and so compared only bits ``8 - h`` to 31. Here the trellis never stops, so a packet whose address differs in bit 7 is still refused (``test_le_rejected_without_beats``). The prototype matched seven head ends, three of them later than the entry, for the H = 8 hole; this mend matches only the four that are not later, since the trellis cannot go back.

RTL: the chip matcher compares the symbols and keeps the counts, which the detector writes into back-word fields that block 1 does not use otherwise (``length[5:0]`` and ``step_index[11:6]``, cleared when the span ends; the head end in ``length[7:6]``). The survivor step takes ``step_index[5:0]`` in block 1, TERM1 comes at ``36 + h``, and the flush is asked from ``4 + h``. The traceback is unchanged. ``ID`` reads 0x444D_0004. Lint with Verilator (``-Wall``) gives the same warnings as before the change.

A variant that checked the head at all four phases of a check sweep, rather than at the middle of the flat top, decoded every packet at 2.5 kHz but lost up to 3.3% more strong clean packets at 13 kHz (150 packets a point, model only, scratch grid), so it was not taken. Checking the three phases around the middle gave the same figures. In the five packets that it lost and the rules kept (S=8, amplitude 1800, 13 kHz), it entered ``LE_TRACK`` 64 symbols early, inside the preamble, all five on dual-format streams (tags 9, 19, 24, 29 and 34); the cause was not traced further.

Tests
-----

- Model: ``test_access_span_near_zero_offset`` and ``test_access_span_head_found_early`` (the first two examples of run record 022, previously strict expected failures) pass; the H = 8 example stays a strict expected failure. ``python3 -m pytest -q model``: 64 passed, 1 expected failure.
- Cases, each packet drawn at random and kept where the model of commit b1ac2cf lost it: ``le_strong`` gains 13 clean packets 0.5 to 2 kHz from zero offset (7 empty S=8, 6 S=2 PDUs; the drawing found 12 of 1,500 S=8 and 20 of 1,500 S=2 packets lost by the previous rules and decoded by the new), and ``le_addresses`` holds 8 packets for each of 4DA4F9F0, 1A6916C1 and 38D048EB (bits 3:0 = 0000, 0001, 1011; of 220 valid draws for each, the previous rules lost 197, 86 and 65 that the new rules decode). A new case event writes a register while no sample is offered, so one run covers the three addresses; the bench has twelve runs, the sign-off's limit.
- The previous RTL failed ``le_strong`` on all 13 new tags, ``le_addresses`` on 16 tags, and ``le_coding`` on tag 27 (verification note, Access-address span).
- ``le_coding``'s weak tag 27 (about 1.5 dB) is no longer decoded. Over 300 packets a point at 0, 1, 2 and 3 dB and 0, 6 and 13 kHz (S=2 and S=8, amplitude 600, scratch grid) the new rules decode 97.7% to 100% against 95.0% to 100% before, and never fewer at a point.
- The function sign-off of the new sources (``signoff run signoff/demod.toml -j 4 --only lock,design,bench,coverage,mutants``) passed with coverage of 99.35% of lines and 98.19% of branches and 29 of 30 and 20 of 20 mutants caught. Mutant 9 (bit 0 of the branch metric held at 0 in the first candidate of next state 4 in the add-compare-select) survived. A weak S=2 packet on tag 22 of ``le_coding`` caught a wider hand-made version (every state) but not the drawn one, which survived the whole sign-off of this run too; a second weak packet on tag 18 fails the bench against the drawn mutant applied by hand (verification note, Mutants).
- ``make bench`` on the new sources: SIGNOFF PARTIAL with lock, design and bench passed (16 of 16 items), 224 s of processor time for the twelve runs.

Decode rates
------------

``python3 model/offset_rates.py`` (200 packets a point), with 2.5 kHz added to the grid; the figures of release 1.3's rules are those of run record 022.

.. list-table:: Decoded at H = 2
   :header-rows: 1

   * - Packets
     - Release 1.3's rules
     - Release 1.4
   * - S=2, 9 dB, 0 to 25 kHz
     - 96.0% to 100%
     - 98.5% (2.5 kHz) to 100%, at least 99% elsewhere
   * - S=8, 9 dB, 0 to 25 kHz
     - 96.0% to 100%
     - 98.5% (2.5 kHz) to 100%, at least 99.5% elsewhere
   * - Clean, amplitude 600 to 1800, 0 / 1 / 2 kHz
     - 94.0% to 100%
     - 99.0% to 100%
   * - Clean, amplitude 600 to 1800, 2.5 kHz
     - not measured
     - 94.5% to 98.5%
   * - Clean, 13 / 25 kHz
     - 98.0% to 100%
     - 98.5% to 100%
   * - Sixteen legal addresses, S=2 clean and S=8 at 9 dB
     - 8.5% to 100%
     - 98.0% to 100%
   * - H = 8, 93 kHz, S=2 / S=8, 9 dB
     - 81.5 / 92.0%
     - 85.5 / 92.0%

The 2.5 kHz losses come from another cause. In the traced losses (clean S=2 and S=8 packets at 2.4 to 2.6 kHz) the preamble peak locked to the phase next to the symbol boundary (level 47 against 42 at the aligned phase), the head was checked only there and missed, the preamble timer ran out, and the stream found the preamble again inside the access address, about 92 symbols after the head. The previous rules lose the same packets.

Layout
------

A clean clone of 6304fbb beside the locked copy, ``make signoff NUM_CORES=14`` from an empty build (times UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis (78,300 cells in Yosys' count, 78,290 in the sign-off's)
     - 22:21:23
   * - Floorplan, scan swap, supply grid
     - 22:23:02
   * - Global placement, scan stitch (10 chains of 16,303 flops, 4 lockup latches), detailed placement with 32 spare clusters of 27 cells
     - 22:36:52
   * - Clock tree (``Mirrored 29693 instances``; setup -0.55 ps after its repair)
     - 22:40:46
   * - Global route with 18,616 decaps (150 pF) and 1,715 hold buffers (setup +4.9 ps, hold -0.1 ps after its repair)
     - 22:56:22
   * - Detailed route: 7 passes (21,591, 2,187, 1,482, 46, 3, 3, 0 markers), 1 h 04 min, 37.9 GB at most
     - 00:01:04
   * - ECO (428 cells given their RVT twin for hold, 10 endpoints left under 8 ps; setup +27.7 ps, hold +5.8 ps, nothing missed, so no repair and no second route), finish, GDS, views
     - 00:11

The scan chain ends were read from the stitched database (``4_scan.odb``) while the route ran, by walking each chain from its ``scan_in`` port: chains 2, 3 and 5 end on ``fabric_clk`` flops (``previous_revisit_errors[13]``, ``previous_frames[11]``, ``held_settings[47]``) and chain 4 starts on ``register_address[5]``. Commit df446a9 sets the shift SDC and the crossing list to them before the sign-off. The run's own sign-off step was stopped as it began, and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at 95f0071 in the same clone (00:11 to 00:44) rebuilt nothing of the flow and gave::

    signoff: SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: scan_shift passed (267 s): scan_shift: PASS 10 chains, 1630..1631 flops, 3478 shift cycles (266 s)
    signoff: four_state passed (52 s): four_state: PASS no judged output unknown after reset; 615 core and 246 fabric edges, sample_tready rose 130 cycles after the core reset release (51 s)
    signoff: context_loop passed (61 s): context_loop: PASS context loop at most 23 cycles (bound 47) over 480 accepted samples (61 s)
    signoff: m7_tracks passed (6 s): m7_tracks: PASS 0 shapes on 1196 reserved tracks
    signoff: slvt_share passed (7 s): slvt_share: PASS 6.04% of 86766 logic cells are SLVT (limit 25%)
    signoff: port_skew passed (44 s): port_skew: PASS skew in ps sample 14.3, frame 8.0, ahb 4.6, each register within its limit of the mean (slow corner)
    signoff: port_skew_fast passed (47 s): port_skew: PASS skew in ps sample 11.6, frame 7.1, ahb 4.7, each register within its limit of the mean (fast corner)
    signoff: chain_balance passed (6 s): SCAN CHECK PASSED
    signoff: utilization passed (7 s): FLOORPLAN CHECK PASSED
    signoff: views_lef passed (3 s): LEF CHECK PASSED
    signoff: views_liberty passed (115 s): LIBERTY CHECK PASSED at corner ff
    signoff: 0 own checks failed outside signoff/pending

The bench passed twelve runs (16 of 16 items), gate-level simulation twelve runs from four starts on the synthesized and the final netlist (96 runs), and the RTL match and equivalence passed. Coverage was 99.35% of lines and 98.19% of branches. Mutants: 29 of 30 over all modules, with mutant 9 alive, and 20 of 20 in control logic; the tag 18 packet that catches mutant 9 came after this record (Tests above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 021)
     - Release 1.4 (run 023)
   * - Setup at SS / TT / FF
     - +19.4 / +128.7 / +185.4 ps
     - +19.6 / +140.7 / +194.5 ps
   * - Hold at SS / TT / FF
     - +20.0 / +11.5 / +6.7 ps
     - +21.0 / +13.0 / +5.8 ps
   * - Setup in shift mode at SS
     - +4.59 ns
     - +4.58 ns
   * - Static drop on VDD / VSS
     - 1.14% / 1.09%
     - 1.14% / 1.09%
   * - Power at the workload
     - 112.6 mW
     - 113.1 mW
   * - Cells after synthesis / placed
     - 77,468 / 85,888
     - 78,290 / 86,766
   * - SLVT share
     - 4.51%
     - 6.04%
   * - Wire / vias
     - 452,746 um / 829,679
     - 460,327 um / 839,002 (vias after detailed route)
   * - Decaps
     - 18,444
     - 18,616
   * - Router time and markers
     - 1 h 51 min, 0
     - 1 h 04 min, 0

The record went into ``runs/signoff.csv`` (commit 9a0e600, release 1.4). With the clone at 9a0e600, ``signoff run signoff/demod.toml --release -j 14 -D build=build/demod --out build/signoff/release`` (00:45 to 01:13) gave ``SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` 16 of 16 against the committed figures and 30 of 30 and 20 of 20 mutants caught. ``.ci/run`` from a clean clone of 9a0e600 with an empty HOME ran beside it and passed 10 of 10 steps (00:45 to 01:13).

The worst setup path at SS runs from ``frame_tready`` to ``u_output_fifo.frame_tdata[62]``, and the worst hold at FF from ``u_traceback.g_stage_slot[17].stage_data[11]`` to the scan input of ``u_traceback.g_stage_slot[34].stage_data[10]``. The SRAM views are typical only, so the timing through them, power and drop are estimates. The pictures in ``doc/`` come from ``make pictures`` on this database.

What is open
------------

- Clean LE packets near 2.5 kHz from zero offset: 94.5% to 98.5%, and 98.5% at 9 dB, below the 99% of S=8.
- H = 8 near +/- 93 kHz, midway between two bins: 85.5% (S=2) and 92% (S=8) at 9 dB. The head is checked at one phase a repeat, and a head found late is not corrected.
