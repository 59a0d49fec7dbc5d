Run 022: LE acquisition losses of release 1.3, measured on the reference model
==============================================================================

Reference model only, at commit 3d728f5's rules, with ``model/offset_rates.py`` extended by offsets of 0.5 to 3 kHz and by one legal access address for each value of bits 3:0 (``--grid addresses``). No RTL, flow or layout changed in this run. 200 packets a point, payloads of 1 to 16 bytes, offsets of either sign, random carrier phase and timing, and up to 20 ppm of rate error where noise is added. On one machine of the ``chip`` kind, 6 workers, about 7 minutes for the three grids.

Near zero offset
----------------

.. list-table:: Decoded at H = 2, default access address
   :header-rows: 1

   * - Packets
     - 0 / 0.5 / 1 / 1.5 / 2 / 3 / 5 kHz
   * - S=2, 9 dB
     - 98.0 / 96.0 / 97.5 / 97.5 / 97.5 / 98.0 / 100%
   * - S=8, 9 dB
     - 99.5 / 99.5 / 97.0 / 97.5 / 96.0 / 99.0 / 100%
   * - S=2 clean, amplitude 600 / 1200 / 1800, 0 / 1 / 2 kHz
     - 100 / 94.0 / 98.0%, 100 / 96.5 / 99.5%, 100 / 94.0 / 98.5%
   * - S=8 clean, amplitude 600 / 1200 / 1800, 0 / 1 / 2 kHz
     - 100 / 98.0 / 100%, 100 / 98.5 / 99.5%, 100 / 95.5 / 98.5%

From 5 to 25 kHz every LE point at 9 dB decodes at least 99%. The release 1.3 table was measured at 0, 5, 10, 13, 15, 20 and 25 kHz, which miss these losses.

Cause, from traces of the model's ``LE_PREAMBLE`` updates (every phase, both patterns) on clean packets at 0.5 to 3 kHz: the clipped preamble match is flat only to within one or two levels, and the turning carrier, not the timing, decides which phase reaches the highest level. In two traced losses at 1 kHz all four phases of the peak sweep lay within one level (42, 42, 42, 43), so the flat top counted one update and the entry lay 3 to 4 samples before the symbol timing that the loops pull in from. Forcing the entry timing in the model (40 packets a point) showed a region about 4 samples wide where 40% to 70% of clean packets at 1 kHz are lost, and no position that reaches 100% at 1 kHz while the loops start from the bin centre.

Access addresses
----------------

.. list-table:: Decoded at H = 2, offsets spread over 0 to 20 kHz
   :header-rows: 1

   * - Address (bits 3:0)
     - S=2 clean, amplitude 900
     - S=8, 9 dB
   * - 4510BDF0 (0000)
     - 8.5%
     - 13.0%
   * - 7922E4F1 (0001)
     - 66.5%
     - 65.5%
   * - 2240CC4B (1011)
     - 61.0%
     - 67.5%
   * - ABB8E5A5 (0101)
     - 92.5%
     - 89.0%
   * - the other twelve
     - 95.5% to 100%
     - 94.0% to 100%

Cause: on windows that end one, two or three repeats before the head end (8, 16 or 24 head symbols in the window), the level of pattern 17 at the checked phase lies at a median of 0.45 of the peak and a 95th percentile of 0.74, against a median of 0.90 and a 5th percentile of 0.76 on the head itself (30 packets for each of two addresses of each value of bits 3:0, clean and 9 dB). At the best-aligned phase the mean reaches 0.82 for bits 3:0 = 0000, rising from one repeat to the next, and 0.78 for 1011, one repeat into the head. No level test on one window separates the two, because the level of the same full-preamble window moves by up to 20% from one repeat to the next with the carrier's turn.

H = 8
-----

At 93 kHz, midway between the bins at 78.1 and 109.4 kHz, 81.5% of S=2 and 92% of S=8 packets decode at 9 dB, against at least 96% at 80, 87, 100 and 110 kHz. 120 kHz gives 82.5% and 83.5%, and 125 kHz, the range limit, 20%.

A prototype of a mend
---------------------

Since no level test on one window finds the head, the prototype lets ``LE_TRACK`` find the head end from the symbols that follow it, which the access address fixes. ``runs/022-alignment-prototype.patch`` applies to ``model/demod_model.py`` of this run's commit (``git apply runs/022-alignment-prototype.patch``); the repository's model stays unchanged. ``LE_PREAMBLE`` and the entry into ``LE_TRACK`` are as before, but the trellis does not start at once:

- The first 32 symbols in ``LE_TRACK`` are compared, by hard decision, with the access address's S=8 symbols as they would run from seven head ends: the one found, and one, two or three repeats (8 symbols each) earlier and later. Each offset keeps a score of agreeing symbols.
- The loops take as decision the expected symbol of the offset that leads after the symbol (ties to the offset nearest the one found, the earlier first), not the hard decision or the trellis's.
- After the 32nd symbol the trellis starts at step 8 - h for a head end h repeats early (h from -3 to 3), with path metric 0 for the state of access-address bits 7 - h to 5 - h and 64 for the others. The flush of block 1 compares bits 8 - h to 31.

Decode rates of the prototype, with the same commands, grids and seeds as above:

.. list-table:: Decoded with the prototype
   :header-rows: 1

   * - Packets
     - Release 1.3's rules
     - Prototype
   * - S=2, 9 dB, 0 to 25 kHz (14 offsets)
     - 96.0% to 100%
     - 98.5% to 100% (98.5% at 25 kHz)
   * - S=8, 9 dB, 0 to 25 kHz
     - 96.0% to 100%
     - 99.0% to 100%
   * - S=2 and S=8 clean, amplitude 600 to 1800, 0 / 1 / 2 / 13 / 25 kHz
     - 94.0% to 100%
     - 98.0% to 100%
   * - Sixteen legal addresses, S=2 clean and S=8 at 9 dB
     - 8.5% to 100%
     - 97.5% to 100%
   * - H = 8, 93 kHz, S=2 / S=8, 9 dB
     - 81.5 / 92.0%
     - 89.0 / 94.5%
   * - 802.15.4
     - unchanged
     - unchanged

The three example packets of the known misses (verification note, Known misses of the LE acquisition) decode with the prototype. The decisions from the expected symbols make the gain near zero offset: with the hard decisions in the loops instead, S=2 and S=8 at 9 dB and 1 to 2 kHz decoded 95% to 97%, against 96% to 98% with release 1.3's rules (200 packets a point of a scratch grid that draws tags 0 to 39, the dual-format ones included).

The prototype is not a mend yet, because it weakens the access-address check. Bits 4 - h to 7 - h lie in the 32 matched symbols and no longer reach the flush, so a packet whose address differs from ``ACCESS_ADDRESS`` there only in one bit is decoded: the model test ``test_le_rejected_without_beats`` (address 0x8E89BE56 against the default 0x8E89BED6, bit 7) fails on the prototype. We looked at a score limit on 100 packets a point at 5 kHz and 9 dB:

- With the expected symbols in the loops, a packet with one of bits 4 to 7 flipped scores 18 to 28 of 32 for the offset found (bit 7 mostly 28, because the decisions pull the quadrant along the expected symbols and hide half of the flipped ones). Right packets score 32 in 78% to 100% of cases, but down to 22 near zero offset. A limit of 28 lowered the mean of that scratch grid (39 points from 0 to 25 kHz, clean, 9 dB and 3 dB) from 99.1% (200 packets a point, no limit) to 96.0% (100 packets a point).
- With the expected symbols in the phase error only and the hard decision in the quadrant, a flipped bit scores at most 26, but the gain near zero offset is lost with the same limit.

So the mend still needs an exact check of the bits in the matched span. Running the trellis through the span for the head end found, with the scores beside it, needs about 42 more bits of context in ``LE_TRACK``, where the front word's 128 bits are all in use (theta, symbol accumulator, demapper fields and the eight path metrics) and the back word has about 15 free bits in block 1.

For the RTL the prototype would change the chip matcher (seven 6-bit scores in the path-metric field during the span, the leader, the expected symbols from ``ACCESS_ADDRESS`` bits 0 to 10, the start metrics after the span), the detector (the symbol count of the span in ``step_index``, the first step of block 1 in the ``length`` field, which block 1 does not use) and the traceback (a block 1 flush from the first step, whose bits are compared from that step). None of this was written.

What it leaves
--------------

The three losses stay open. A mend of the rules must change the specification, the reference model and the RTL together, and the block must be laid out again.
