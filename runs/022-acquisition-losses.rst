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

What it leaves
--------------

The three losses stay open. A mend of the rules must change the specification, the reference model and the RTL together, and the block must be laid out again.
