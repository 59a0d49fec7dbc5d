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

A variant that checked the head at all four phases of a check sweep, rather than at the middle of the flat top, decoded every packet at 2.5 kHz but lost up to 3.3% more strong clean packets at 13 kHz (150 packets a point, model only, scratch grid), so it was not taken.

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

What is open
------------

- Clean LE packets near 2.5 kHz from zero offset: 94.5% to 98.5%, and 98.5% at 9 dB, below the 99% of S=8.
- H = 8 near +/- 93 kHz, midway between two bins: 85.5% (S=2) and 92% (S=8) at 9 dB. The head is checked at one phase a repeat, and a head found late is not corrected.
