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
