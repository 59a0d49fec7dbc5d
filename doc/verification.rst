Dittany-DEMOD verification
==========================

The block is verified at its ports by one self-checking testbench, ``demod_tb``. It is written from the interface note (Dittany-DEMOD interface) and from the detection events and frame bytes of the specification (Dittany-DEMOD specification), and it never looks inside ``dut``. Every expected frame comes from the Python reference model, which writes one test case per scenario into ``tests/cases``. The testbench replays a case's sample schedule, picks its own cycle timing around it, and checks what comes out.

Testbench
---------

The testbench has three parts:

- ``demod_tb`` holds the design once as ``dut``, generates the clocks and resets, drives the sample stream, monitors the frame stream and runs the checks at the end.
- ``ahb_master`` is a single-word AHB-Lite master on ``fabric_clk`` with write, read and check tasks. It can issue a write and a read back to back, which the first accesses after each reset use, and it drives the transfers that the slave must ignore. ``ahb_hready`` is looped back from ``ahb_hreadyout``, except in the cycles where the master holds it low to stand for another slave's wait state.
- ``demod_tb_pkg`` holds the register map, the beat format, the noise generator and the failure report.

``core_clk`` takes its period from ``+period_ns`` (1.0 ns if absent). ``fabric_clk`` runs at 2.5 ns, or 3.0 ns in ``aligned``, and starts 0.37 ns late, so at the 1.0 ns core period no edge of one clock ever meets an edge of the other. Every input is driven at a falling edge and every output is sampled there, which avoids races with the design's rising edges in RTL and in zero-delay netlists alike.

The configuration handshake locks to the clock ratio. At 2.5 ns the core always takes the held copy after the fabric edge that follows its load, and at 3.0 ns always before that edge. We run ``aligned`` at 3.0 ns so that both cases are covered, because a held copy that changes on that edge would otherwise go unseen.

At start-up both resets are held for eight fabric cycles. The fabric reset is released first, and every register must then read its reset value. The RW registers are walked through four patterns (all ones, all zeros, 0xAAAA_AAAA and 0x5555_5555). Each value carries the register's index in every byte, and all registers are read back after all are written, so a write that lands at the wrong address shows.

Transfers that must have no effect follow:

- An IDLE and a BUSY write with ``ahb_hsel`` high.
- A NONSEQ write with ``ahb_hsel`` low, as for another slave.
- IDLE writes with ``ahb_hsel`` high to changing addresses while another slave holds ``ahb_hready`` low. A read then presents its address during the same wait and is taken when ``ahb_hready`` rises.

New data is on ``ahb_hwdata`` in the cycle after each write. None of the ignored transfers may get a wait state, ``ahb_hreadyout`` must stay high while the other slave waits, and the registers must keep their values. The reset values are then restored, and the case's configuration is written while the core is still in reset, so the configuration reload after the core reset carries the programmed values. The first transfer is presented from the first core cycle after release, before ``sample_tready`` rises.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 16 38

   * - Run
     - Case
     - Sample timing
     - ``frame_tready``
     - Covers
   * - ``workload``
     - workload
     - 96 transfers in every 125 cycles
     - high 90% at random
     - Sustained load on all 48 streams with frames on many streams at once. Prints the throughput figure and gives the activity for power. ``SAMPLE_COUNT`` is read every 1,500 fabric cycles during traffic (R2).
   * - ``le_coding``
     - le_coding
     - one transfer a cycle
     - always high
     - S=8 and S=2 frames back to back on one stream, an empty PDU, and a second frame 150 us after the first ends (R1, R2, P1, P2). Payloads of 5 and 6 bytes leave six and seven bytes staged for the final flush, and a weak S=2 packet (tag 27) sits at the decoding limit, where this draw of it gives no beat. A weak S=2 packet on tag 22 decodes only with the full branch metric on every path metric, and one on tag 18 gives no beat, since its head is not found. An LE stream receives a second frame after its first, and an 802.15.4 preamble outlasts the detector's count, so both need the windows cleared after a mode is left.
   * - ``strong_weak``
     - strong_weak
     - one transfer a cycle
     - high 50% at random
     - A strong packet followed by a weak one on one stream, and offsets of both signs near the H = 2 range limits, about 50 kHz for 802.15.4 and 25 kHz for LE (R3, P3).
   * - ``le_strong``
     - le_strong
     - one transfer a cycle
     - always high
     - Strong LE Coded packets without noise (amplitudes 1,200 to 1,800) on 15 LE streams. Six are empty S=8 PDUs and nine are S=2 PDUs, and five each lie at 0 Hz, near +13 kHz and near -13 kHz. The chips clip, so the preamble peak is flat over several phases. The 0 Hz packets need the access-address head taken at the middle of the flat top where the sweep ties, with tracking starting 4 samples after it. The packets near 13 kHz need a head that ties with the window before it to be taken near the peak. Thirteen more clean packets on other LE streams lie 0.5 to 2 kHz from zero offset, seven empty S=8 and six S=2 PDUs, and need the access-address span's decisions. Seven more need the check sweep or the still NCO: a 4-byte S=2 packet at -2.6 kHz on tag 20, and six packets 13.6 to 19.9 kHz off on the dual-format tags 4, 9, 19, 24, 34 and 39. Two more sit on the free dual-format tags: an S=8 packet at 0 Hz on tag 14, which needs the 802.15.4 margin over the LE peak, and an 802.15.4 packet at -54 kHz on tag 29, which needs ``peak`` to follow the preamble symbols. All 37 frames must match the model beat for beat, with status 0.
   * - ``le_addresses``
     - le_addresses
     - one transfer a cycle
     - always high
     - ``ACCESS_ADDRESS`` 0x4DA4_F9F0, 0x1A69_16C1 and 0x38D0_48EB in turn, legal LE Coded addresses whose bits 3:0 are 0000, 0001 and 1011, each with eight clean S=2 packets within +/- 18 kHz; pattern 17 of these addresses wins on windows before the head, and each packet needs the access-address span to find the head end. Then 0x2240_CC4B, 0x4510_BDF0 and 0xF58F_A9C1 (bits 3:0 = 1011, 0000, 0001) with 8, 3 and 6 clean S=2 packets 1.1 to 2.6 kHz from zero offset, which need the check sweep. Last come 0x5BAB_C6D0 with six clean S=2 packets within 204 Hz of zero offset, which need the lower head threshold near the peak, and 0xCFBE_C2F3 with eight at +/- 25 kHz, which need the rising head. The case writes the next address while no sample is offered. All 55 frames must match the model beat for beat.
   * - ``zigbee``
     - zigbee
     - one transfer a cycle
     - low 24 cycles in every 256
     - 802.15.4 on every 802.15.4 channel, and LE then 802.15.4 on one dual-format stream 150 us apart (P5).
   * - ``aligned``
     - aligned
     - one transfer a cycle
     - always high
     - 40 LE streams at S=2 stepping in the same round, the worst load on the traceback port (R6). The case programs odd thresholds and its own ``SCALING`` and preamble timeout, and two weak 802.15.4 frames sit near the programmed threshold. The fabric clock runs at 3.0 ns.
   * - ``core_reset``
     - reset_core
     - 90% of cycles at random
     - high 70% at random, low for 400 transfers before the reset
     - Core reset in mid-traffic with a beat stalled at the output (R7, R9).
   * - ``fabric_reset``
     - basic
     - one transfer a cycle
     - always high
     - Fabric reset in mid-traffic with an interrupt pending (R4, P4).
   * - ``errors``
     - basic
     - 90% of cycles at random, errors in the idle cycles
     - high 90% at random
     - Tag and revisit errors, the interrupt causes and their clearing (R5).
   * - ``backpressure``
     - backpressure
     - one transfer a cycle
     - low from the start until three quarters of the way from the first header to the end
     - Beat FIFO full with frames open on 16 streams, a header and a payload beat written in one cycle with 14 entries in use, a header refused, closing slots and abort rules (R8, A1).
   * - ``core_reset_causes``
     - zigbee
     - one transfer a cycle until every cause is set, noise on idle streams before each reset
     - low while the causes are raised, high otherwise
     - Interrupt causes across four core resets with the fabric running.

The IDs in the last column are the findings of the design review (Design review). The bench has twelve runs, the most the sign-off allows, and every run expects ``ID`` to read 0x444D_0006. One transfer a cycle is allowed by the port, because each stream still returns only every 48 transfers. The streams that a case leaves inactive carry the case's noise. The run's name selects its case and its timing. ``+case``, ``+case_dir`` (a case kept elsewhere), ``+transfers`` (a prefix of the case), ``+seed`` (the random timing), ``+fabric_period_ns`` (the fabric clock), ``+release`` (the transfer count at which ``backpressure`` releases ``frame_tready``) and ``+failures`` override the defaults. A run stops at its first failure unless ``+failures`` allows more, which keeps failing runs short.

Every microsecond of air time is 768 transfers, and an LE Coded header arrives about 380 us into a packet, so the cases are long and the runs are dominated by the design's own evaluation. Every run takes its whole case. Together the twelve runs took 227 s of processor time in ``make bench`` on this release's sources (run record 025), well over the 40 s that the sign-off tool suggests, because an LE Coded frame alone lasts at least 350,000 cycles and the RTL simulates at about 30,000 cycles a second.

Checks on every run
-------------------

The frame monitor applies the AXI4-Stream rules to every beat:

- A beat presented while ``frame_tready`` is low stays unchanged until it is transferred. Only a core reset may withdraw it, and ``frame_tvalid`` must be low from the first edge of a core reset.
- ``frame_tuser`` is 01, 00 or 10, and ``frame_tlast`` and ``frame_tkeep`` match the kind. Payload ``frame_tkeep`` is contiguous from bit 0, and a short payload beat is the last one before the closing beat.
- Header reserved bits and closing ``frame_tdata[63:2]`` are zero, and a header's format and channel fit its tid.
- On each tid a header opens a frame and a closing beat closes it. A header on a tid whose frame is still open fails unless a core reset came between.

The beats of each tid are compared with the case in order, and the interleaving between tids is free. A core reset starts a new epoch. Before a reset each tid must show a prefix of its expected beats, and what is missing may hold only the one frame that was open at the reset. After the last reset the beats must match exactly.

``scan_out`` must be at a known level in functional mode. The sample port is checked as well. ``sample_tready`` must be low from the first edge of a core reset and high again within 200 core cycles of its release, and it must stay high at every other time. A transfer presented while ``sample_tready`` is low is held until it is taken.

At the end the testbench waits for the output to drain and for the counter snapshot to settle (120 fabric cycles), then reads the counters:

.. list-table::
   :header-rows: 1

   * - Register
     - Expected value
   * - ``FRAMES``
     - closing beats with status 0 or 1 since the last core reset
   * - ``ABORTS``
     - closing beats with status 2, plus frames that were never opened in ``backpressure``
   * - ``SAMPLE_COUNT``
     - transfers of enabled streams since the last core reset
   * - ``TAG_ERRORS``
     - transfers with tags 48 to 63 that the testbench injected
   * - ``REVISIT_ERRORS``
     - early revisits that the testbench injected

Each figure is also compared with the count that the case gives, so a disagreement between the schedule and the model is reported as such. Every AHB transfer must answer OKAY, writes with no wait state and reads with exactly one, except around a fabric reset.

Resets and errors
-----------------

The first write after either reset goes to ``IRQ_ENABLE`` with a value it did not hold, followed at once by a read of it. The register changes nothing the case predicts, and the new value shows whether the write was taken.

In ``core_reset`` the reset comes just before the case's event, with that transfer already presented. ``core_rst_n`` is held low for four cycles, the transfer waits for ``sample_tready`` and is taken in the first cycle after it rises. The write and read of ``IRQ_ENABLE`` start in the first fabric cycle after the release.

In ``fabric_reset`` a tag error is injected first with its cause enabled, so ``irq`` is high before the reset. The reset is applied at the case's event, or half-way through the transfers. During the reset ``ahb_hreadyout`` must be high, and ``irq`` must be low from the second edge on. The address phase of the write is presented in the same cycle as the release, so it meets the first rising edge that sees the reset ended. Wait states are allowed there, but the read must return the written value. The configuration registers must then read their reset values, and the case's configuration is written again. Where the case programs values other than the reset values, no new sample is offered from the release until the configuration has reached the core again, because samples taken meanwhile would run on the reset values.

In ``errors`` a bad tag is injected, ``IRQ_STATUS`` must show its cause while ``irq`` stays low, enabling the cause must raise ``irq``, and writing one to the cause must clear both. The revisit cause is then taken through the same steps. Later the testbench injects every tag from 48 to 63 and twelve more revisits. A revisit is a second transfer of the stream just taken, one to four cycles after it, so its context is always in flight. ``sample_tdata[31:30]`` is random on every transfer of this run. At the end ``IRQ_STATUS`` must show exactly the causes that occurred, and writing ones must clear them and ``irq``. A write to an unlisted address and to the upper half of ``STREAM_ENABLE_HI`` must read back as zero.

Causes across a core reset
--------------------------

From release 1.2 the snapshot that shows the counters back at zero after a core reset sets no interrupt cause (Dittany-DEMOD interface, Interrupt causes). ``core_reset_causes`` checks this on the ``zigbee`` case in these steps:

1. Every cause is enabled. ``frame_tready`` is held low so that the output FIFO fills and frames abort, one tag error and one revisit are injected, and the case runs until ``IRQ_STATUS`` reads 0xF. The four counters must then read nonzero and ``irq`` must be high.
2. ``IRQ_STATUS`` is cleared, and it and ``irq`` must read zero.
3. Four core resets of 40 core cycles follow while the fabric side runs. Before each one, noise on the idle streams runs for 66, 71, 76 and 81 samples in turn, which moves each reset 5 core cycles against the 20-cycle status handshake. From 8 fabric cycles into each reset ``SAMPLE_COUNT`` is polled, and it must read the count it held at the first poll until it reads zero, within 120 reads.
4. 120 fabric cycles after the last reset the four counters and ``IRQ_STATUS`` must read zero, and ``irq`` must not have risen in any fabric cycle since the first reset began.
5. The case runs again from its first transfer, and step 1 is repeated, so the events after the resets must set every cause and raise ``irq``. ``ID`` is read last, so that on a block of another revision the run still reaches its own checks.

Beats are judged by the stream rules only, and the run ends after step 5 without the counter checks at the end of the other runs.

For release 1.2 the run was first made to fail on the frozen RTL, the RTL of release 1.1. ``make eco-sources ECO_RTL=frozen`` applied the testbench patch alone, and then::

    signoff run signoff/demod_r12.toml --only design,bench -j 4 --out build/signoff_r12_frozen

ended in SIGNOFF FAIL after 52 s. ``core_reset_causes`` failed at step 4::

    causes before the core reset: IRQ_STATUS 0000000f after 244531 samples
    BENCH FAIL IRQ_STATUS after the core reset read 0000000f, expected 00000000 (mask 0000000f)
    BENCH FAIL irq rose 54 fabric cycles after the first core reset began

The other nine runs failed only on ``ID`` (``register 000 after reset read 444d0001, expected 444d0002``), as they had to on the frozen RTL.

Acquisition of strong LE signals
--------------------------------

Strong LE Coded packets clip the chips, so the preamble match is flat over two or more updates, and the access-address head can only tie with the window 8 symbols before it (Dittany-DEMOD specification, LE_PREAMBLE and Entering LE_TRACK). ``le_strong`` checks these rules on the 15 packets of its case. Three tests of the model check them on single packets:

- ``test_access_head_at_middle_of_flat_peak`` decodes a 4-byte S=2 packet at 0 Hz, whose head is taken at the middle of the flat top (sweep position 1, width 8), with tracking starting 4 samples after it.
- ``test_access_head_tie_near_peak`` decodes a 4-byte S=2 packet near +13 kHz, whose head ties with the window before it near the peak.
- ``test_access_head_threshold_at_eight_hypotheses`` was written for a 1-byte S=2 packet at 93 kHz with eight frequency hypotheses, whose head magnitude lies below ``le_threshold`` but above three quarters of it. Since the head must be clear of pattern 16 by an eighth, this packet is lost, and the test is a strict expected failure (Known misses of the LE acquisition). All cases run at H = 2, so the testbench cannot reach it.

The run was first made to fail on the previous RTL (commit c751deb). It stopped at its first mismatch::

    BENCH FAIL epoch 0 tid 22 beat 0 is 16 1 0 00 0016021c0004b0a6, expected 16 1 0 00 0016021c0004b3d6

With ``+failures=1000`` the run went on to the end. Tags 2, 22 and 33 opened a frame with a header 816 transfers (17 stream samples) early, followed by wrong payload beats and no closing beat. The other 12 tags gave no beats, and ``FRAMES`` read 0. The model of that commit failed the three tests, each with no frame decoded (``assert [] == [(..., 0)]``). 

Access-address span
-------------------

Block 1 of ``LE_TRACK`` opens with the access-address span (Dittany-DEMOD specification, ``LE_TRACK``). It is checked on whole packets by ``le_strong`` (13 clean packets 0.5 to 2 kHz from zero offset, S=2 and S=8) and ``le_addresses`` (24 clean S=2 packets with three legal addresses whose bits 3:0 are 0000, 0001 and 1011), and on every LE packet of the other cases, whose beats it leaves as they were except tag 27 of ``le_coding`` (below). The packets of both cases were drawn at random and kept where the reference model without the span lost them. Two tests of the model check single packets:

- ``test_access_span_near_zero_offset``: tag 11, S=2, header 0x6D, payload A3 EC 3E 09, amplitude 1200, -1199 Hz, carrier phase 3.6944 rad, start sample 412, timing 0.5265. The frame carries 6D 04 A3 EC 3E 09 97 79 63.
- ``test_access_span_head_found_early``: ``ACCESS_ADDRESS`` = 0x50819C70, tag 3, S=2, header 0x46, payload 8F 6B 58 78, amplitude 900, +5498 Hz, phase 2.0557 rad, start 414, timing 0.7575. The head test fires two repeats early, and the frame carries 46 04 8F 6B 58 78 51 B6 D6.

``test_le_rejected_without_beats`` still rejects an address that differs from ``ACCESS_ADDRESS`` in bit 7 only, since the trellis runs through the span and the flush compares bits 4 to 31.

Both tests failed as strict expected failures on the model of commit b1ac2cf, which lost both packets, and pass on this release's model. The new cases were first run on the previous RTL (the RTL of commit b1ac2cf, with the ``ID`` that it reads) with this release's testbench and cases, by ``signoff run signoff/demod.toml -j 4 --only lock,design,bench``. The bench check failed three runs, each at its first mismatch::

    fail run/test=le_coding: BENCH FAIL epoch 0 tid 27 beat 0 not expected: 1b 1 0 00 001b021d00058c0b
    fail run/test=le_strong: BENCH FAIL epoch 0 tid 38 beat 0 is 26 1 0 00 0026021c00047f96, expected 26 1 0 00 0026021c00048296
    fail run/test=le_addresses: BENCH FAIL epoch 0 tid 3 beat 0 is 03 1 0 00 0003021f0011e053, expected 03 1 0 00 00030221000b4543

Run to the end with ``+failures=1000``, ``le_strong`` failed on all 13 tags of the new packets (31 reports) and on none of the 15 older ones, and ``le_addresses`` on 16 tags (18 reports). ``le_coding`` fails only on tag 27: the previous rules decode this weak packet, at about 1.5 dB, and the span's decisions move the loops so that this draw of it is lost. Over 300 packets a point at 0 to 3 dB and 0, 6 and 13 kHz the model with the span decodes no fewer LE packets than without it (run record 023), so the case keeps the packet and expects no beat.

Check sweep, clear head and still NCO
-------------------------------------

The head is tested over the check sweep of four windows around the middle of the flat top, it must be clear of pattern 16 by an eighth, and a dual-format stream's NCO stays still during its first 802.15.4 symbol (Dittany-DEMOD specification, ``LE_PREAMBLE``, Winner and ``ZIGBEE_TRACK``). The rules are checked on whole packets by ``le_strong`` (a clean S=2 packet at -2.6 kHz, and six clean packets 13.6 to 19.9 kHz off on dual-format tags) and ``le_addresses`` (17 clean S=2 packets 1.1 to 2.6 kHz from zero offset with 0x2240CC4B, 0x4510BDF0 and 0xF58FA9C1), and on every LE packet of the other cases. Each of these packets was drawn at random and kept where the release 1.4 model lost it in its case: that model decodes 28 of 35 frames of ``le_strong`` and 24 of 41 of ``le_addresses``, missing exactly the 24 new ones. Four tests of the model check the examples on single packets, each clean and followed by 3,000 zero samples:

- ``test_head_sweep_near_zero_offset``: tag 11, S=2, header 0x80, payload A5 DF D4 5A, amplitude 1200, -2581 Hz, phase 3.9061 rad, start 412, timing 0.1541. The middle of the flat top lies three samples before the head's end; the frame carries 80 04 A5 DF D4 5A 95 67 D2. The same packet is on tag 20 of ``le_strong``, where tag 11 is taken.
- ``test_head_sweep_other_address``: ``ACCESS_ADDRESS`` = 0xF58FA9C1, tag 2, S=2, header 0x58, payload F0 F7 A0 71, amplitude 900, +1719 Hz, phase 4.3283 rad, start 411, timing 0.2714. The frame carries 58 04 F0 F7 A0 71 21 B1 52; the packet is also the first of that address in ``le_addresses``.
- ``test_dual_format_stream_after_false_802154_lock``: tag 4, S=8, header 0xA7, payload 89 2A 6F 85, amplitude 1607, +11584 Hz, phase 5.7742 rad, start 409, timing 0.6832. The LE preamble takes the stream into ``ZIGBEE_TRACK`` for one symbol; the frame carries A7 04 89 2A 6F 85 D8 99 D9. The same packet is on tag 4 of ``le_strong``.
- ``test_between_bins_at_eight_hypotheses``: H = 8, tag 10, S=2, header 0x61, payload 08, amplitude 900, +93 kHz, phase 2.1022 rad, start 413, timing 0.3325. The frame carries 61 01 08 CB CC BB. It was a strict expected failure up to release 1.4.

The release 1.4 model fails all four. The release 1.4 RTL (commit e9b83e5, with the testbench of that commit and this release's ``le_strong`` and ``le_addresses``) failed both runs. Its first mismatch in each was the header timestamp of a packet that both rules decode, one stream sample (48 transfers) apart, since the sweep can take the head a phase away from the middle::

    fail run/test=le_strong: BENCH FAIL epoch 0 tid 35 beat 0 is 23 1 0 00 0023001e00048233, expected 23 1 0 00 0023001e00048203
    fail run/test=le_addresses: BENCH FAIL epoch 0 tid 31 beat 0 is 1f 1 0 00 001f02240004984f, expected 1f 1 0 00 001f02240004987f

Run to the end with ``+failures=1000`` (the sign-off's compiled bench of that RTL, run by hand), ``le_strong`` gave no beat on any of the seven tags of the new packets (4, 9, 19, 20, 24, 34 and 39, each ``ended after 0 of 3`` or ``4 beats``) and header timestamps one stream sample apart on nine older packets. ``le_addresses`` stopped short on the twelve tags that carry the 17 new packets (``ended after`` the beats of the earlier phases), with header timestamps one stream sample apart on ten frames of the older packets.

Head threshold near the peak, rising head and 802.15.4 margins
---------------------------------------------------------------

The head threshold is lower by a quarter where the head is within a quarter of the peak, a head that is not clear of pattern 16 passes where its level rises by five sixteenths over ``aligned`` (H = 2 and 4), an 802.15.4 match takes a dual-format stream out of ``LE_PREAMBLE`` only a quarter above the LE peak, and in ``ZIGBEE_TRACK`` each preamble symbol raises ``peak`` (Dittany-DEMOD specification, ``LE_PREAMBLE`` and ``ZIGBEE_TRACK``). The rules are checked on whole packets by ``le_strong`` (tags 14 and 29) and ``le_addresses`` (the phases of 0x5BABC6D0 and 0xCFBEC2F3), and on every packet of the other cases. Each of these 16 packets was drawn at random, or is an example below, and was kept where the release 1.5 model lost it in its case: that model decodes 35 of 37 frames of ``le_strong`` and 41 of 55 of ``le_addresses``, missing exactly the 16 new ones. Four tests of the model check the examples on single packets, each clean and followed by 3,000 zero samples:

- ``test_head_threshold_near_peak_at_zero_offset``: ``ACCESS_ADDRESS`` = 0x5BABC6D0, tag 3, S=2, header 0x43, payload F6 51 4F 40, amplitude 1325, 0 Hz, phase 2.3505 rad, start 401, timing 0.0473. The head reaches M = 96 to 100 against a preamble peak of 116; the frame carries 43 04 F6 51 4F 40 8E 6A E3.
- ``test_head_rise_near_range_limit``: ``ACCESS_ADDRESS`` = 0xCFBEC2F3, tag 10, S=2, header 0x8D, payload 71 7A 81 95, amplitude 900, -25 kHz, phase 6.2549 rad, start 405, timing 0.7927. The head window 3 samples after the head's end gives M = 135 against pattern 16's 124, level 33 against ``aligned`` 25; the frame carries 8D 04 71 7A 81 95 83 B1 80.
- ``test_dual_format_le_head_not_taken_by_802154``: tag 4, S=8, header 0x14, payload 66 C2 CE DB, amplitude 1518, 0 Hz, phase 0.2939 rad, start 415, timing 0.3272. Without the margin an 802.15.4 match of level 29 takes the stream at peak 28, and one of 34 inside the head at peak 31; the frame carries 14 04 66 C2 CE DB 98 42 F9. The same packet is on tag 14 of ``le_strong``.
- ``test_dual_format_802154_preamble_keeps_stream``: tag 24, 802.15.4 payload 49 0B B5, amplitude 1337, -54,346 Hz, phase 5.5242 rad, start 400, timing 0.6758. The entry level is 28 and the preamble symbols 31 to 54, and an LE match of level 34 comes during the SFD; the frame carries 05 49 0B B5 E6 9C. The same packet is on tag 29 of ``le_strong``.

The release 1.5 model fails all four. The release 1.5 RTL (commit 0b4b022 with its testbench, compiled as the sign-off compiles the bench and run by hand with this release's ``le_strong``, ``le_addresses`` and ``aligned``) failed all three runs. Run to the end with ``+failures=1000``, ``le_strong`` gave no beat on tags 14 and 29 only::

    BENCH FAIL epoch 0 tid 14 ended after 0 of 4 beats, next expected 0e 1 0 00 000e001c0004b8de
    BENCH FAIL epoch 0 tid 29 ended after 0 of 3 beats, next expected 1d 1 0 00 0016011c00022c9d

``le_addresses`` stopped short on exactly the twelve tags that carry the 14 new packets (for example ``tid 10 ended after 0 of 4 beats``), and ``aligned`` failed on its one changed header, that of tag 39, one stream sample later with the new rules (``beat 0 is 27 1 0 00 00270220000488f7, expected 27 1 0 00 0027021b00048927``). The frames of ``aligned`` are the same under both rules.

Known misses of the LE acquisition
----------------------------------

Each test below is a strict expected failure: it passes only while the model loses the packet with an ``AssertionError``, and it fails the self-test once the rules decode the packet, so it must then become a plain test.

- ``test_access_head_threshold_at_eight_hypotheses``: H = 8, tag 10, S=2, payload 79, amplitude 900, +93 kHz, phase 2.3245 rad, start 404, timing 0.6039. Its head is not clear of pattern 16 by an eighth. The frame should carry 02 01 79 A2 72 BD.
- ``test_between_bins_near_95_khz_at_eight_hypotheses``: H = 8, tag 10, S=2, header 0x2E, payload 50, amplitude 900, +95,625 Hz, phase 2.0412 rad, start 401, timing 0.6136. The best window of the head's sweep is 7% above pattern 16 and three levels above ``aligned`` (M = 132 against 125, level 33 against 30), so it is neither clear nor risen, and the rise is not used at H = 8. The frame should carry 2E 01 50 9F F1 0C.

All cases run at H = 2, so the testbench cannot reach them. ``le_coding``'s weak packet on tag 18 is no longer decoded either; the case expects no beat for it (Mutants).

Backpressure
------------

With ``frame_tready`` low, which frames abort depends on cycle timing, so this run is checked by rule and not against the exact beats. Each observed frame is matched with the expected frame of the same header on its tid. Expected frames passed over were never opened. A frame that closes with status 2 must carry a strict prefix of the expected payload beats, and every other frame must match exactly. Every frame that the case closes must be closed, ``ABORTS`` must equal the aborted frames plus those never opened, and the run fails if nothing was aborted. In this case one frame is never opened, because its header arrives while the FIFO is full.

Throughput
----------

The ``workload`` run prints ``FIGURE sample_msps N``, the transfers accepted over whole 125-cycle periods from the first accepted transfer, per microsecond of core time. The pattern offers 96 transfers in 125 cycles, so the figure is 768 at 1.0 ns unless the design stalls the stream. The goal of at least 768 is judged by sign-off, not by the testbench.

Mutants
-------

The sign-off mutant check runs every bench run on every drawn mutant of the RTL. It must catch 26 of the 30 mutants drawn over all modules and 14 of the 20 drawn in control logic.

The RTL of release 1.4 draws other mutants than that of release 1.3, whose 30 and 20 were all caught. On this release's sources ``signoff run signoff/demod.toml -j 4 --only lock,design,bench,coverage,mutants`` caught 29 of 30 and 20 of 20. Mutant 9 of the draw over all modules survived. The check reports it as ``branch_metric[0] stuck at 0 in 'previous0 + 10'(branch_metric[pair])'`` (``rtl/demod_viterbi_acs.sv``, line 71). In the check's mutated netlist it holds at 0 bit 0 of the branch metric in the first candidate of next state 4 alone, the one from state 0, so where that candidate wins, state 4's new path metric is one lower for an odd branch metric. The decision takes the exact margin, so only the metrics drift, and only weak packets show it.

We drew weak S=2 and S=8 packets into the noise of ``le_coding`` and ran each through the reference model and through a copy of it with such a metric, kept outside the repository. The first copy lowered the metric in every state, and its packet (tag 22, a 3-byte S=2 payload at amplitude 50.1 against noise of 28 a rail, -5.9 kHz) failed a hand-mutated copy of the RTL with the same wide change, but the whole sign-off of run 023 still reported mutant 9 alive, since the drawn mutant touches state 4 alone. The second copy lowers state 4's metric alone, and its packet went on tag 18 (a 3-byte S=2 payload at amplitude 53.5, +3.8 kHz). With the mutant applied by hand to a copy of the RTL as the check's netlist has it, ``candidate0`` of state 4 alone, the bench check of release 1.4's testbench failed that run alone::

    fail run/test=le_coding: BENCH FAIL epoch 0 tid 18 ended after 0 of 3 beats, next expected 12 1 0 00 00120220000be2d2

Since release 1.5 the check sweep does not find the head of the tag 18 packet, so the case expects no beat for it. The same model copy, run on the whole case, decodes tag 27, which the rules do not, so ``le_coding`` still differs under that fault in the model. Both packets stay in the case.

The carry-save products of the front end brought one new survivor, mutant 11 of the draw over all modules. It holds bit 3 of ``first[22:0] & second[22:0]`` in ``compress`` at 0, in the compressor that adds partial-product rows 0, 1 and 2 of the sine product of yQ (``sine_carry_q``). We traced its effect with a copy of the reference model, kept outside the repository, whose front end adds the carry-save rows bit by bit with and without the stuck bit:

- The product loses 16 where rows 0 and 1 both set bit 3 and row 2 does not. This needs the low two bits of ``|sine|`` and bits 3 and 2 of the operand set (the operand is I where the sine is negative and -I elsewhere), with bit 2 of ``|sine|`` and bit 1 of the operand not both set. 262 of the 1,024 sine table entries have the low two bits set.
- pQ then falls by one where yQ's sum lies within 16 above a rounding edge, and is unchanged elsewhere. pI never changes.
- The NCO phase is 0 in ``SEARCH`` and in an ``LE_PREAMBLE`` entered from it, so the sine is 0 there. Detection from ``SEARCH`` and the RSSI field can therefore change only on a dual-format stream, whose windows may hold chips formed while the phase was not 0.
- In ``ZIGBEE_TRACK`` a changed pQ moves each chip that holds it by one at most, which can change a level or a winner, and so the timing loop, ``freq`` and the symbol decisions. In ``LE_TRACK`` the symbol sums are exact, so the phase error e moves by exactly one, which can change ``pending``, ``freq`` and the timing integrator.
- Frame beats change only where one of these loops turns. In the eight cases as they stood, the mutant changed pQ on 12 samples in all (five in ``workload``, one in ``zigbee`` and six in ``aligned``), and no beat changed.

We answered it with a timing edge on a new LE Coded S=2 frame in ``basic`` (tag 31, empty PDU), described in the test cases note (Test cases, Timing edge). One pQ LSB in the last symbol of FEC block 1 decides whether the timing integrator reaches its threshold, and the header carries the timestamp of the next symbol. The mutant's header comes one stream sample (48 transfers) late, which the model copy predicts beat for beat::

    BENCH FAIL epoch 0 tid 31 beat 0 is 1f 1 0 00 001f021c0004a74f, expected 1f 1 0 00 001f021c0004a71f

``fabric_reset`` and ``errors`` both run ``basic`` and both catch it. The case keeps its 384,000 transfers, so no run grows.

.. list-table::
   :header-rows: 1

   * - ``signoff --only mutants``
     - Before the timing edge
     - With the timing edge
   * - Draw over all modules
     - 29 of 30 caught (survivor 11), one proved equivalent
     - 30 of 30 caught, one proved equivalent
   * - Draw in control logic
     - 17 of 20 caught (survivors 100, 101 and 108)
     - 17 of 20 caught (survivors 100, 101 and 108)
   * - Nine runs with no mutant, processor time
     - 208.7 s
     - 208.8 s
   * - ``fabric_reset`` and ``errors``, processor time
     - 34.7 s
     - 33.8 s

The three survivors in control logic were older than the carry-save products and stayed within the bar. They are answered below. The times come from the runs that the check makes with no mutant on. The machine was shared with other jobs, and back-to-back runs of the old and the new ``basic`` differ by less than their spread.

Survivors in control logic
~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the three is equivalent, because each one changes the beats for some input, so we answered them with changes to ``le_coding`` and ``backpressure``. To show each failure we applied the mutant by hand to a copy of the RTL kept outside the repository, in the named generate instance alone, and built the testbench around it with the Verilator and compile commands of the sign-off bench check.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Effect
   * - 100
     - ``write_pointer_next == 4'(e)`` held at 1 in ``entry_write`` of output FIFO entry 6
     - Entry 6 is written in every cycle that writes two beats, so a beat waiting there is overwritten
   * - 101
     - ``window_stream == 6'(s)`` held at 0 in ``update`` of the stale mask of stream 3
     - The stale bits of stream 3 are never cleared, so its windows read as zero once it has left a mode
   * - 108
     - ``stale_set_valid`` inverted in ``set`` of the stale mask of stream 43
     - Leaving a mode does not mark the windows of stream 43

The FIFO writes two entries in one cycle only when a header and a payload beat of another stream arrive together. A copy of the RTL with display statements found no such cycle in six of the nine runs (``workload``, ``le_coding``, ``strong_weak``, ``zigbee``, ``aligned`` and ``backpressure``), so mutant 100 never met a beat in entry 6. The other three runs were not probed. The case now brings the LE header of tag 16 and the payload beat of tag 40 to the FIFO in the same cycle while ``frame_tready`` is still low from the start. The pair goes to entries 15 and 0 with entries 1 to 14 in use. The mutant also writes the payload beat into entry 6, over the header of tag 47, and the beat leaves ahead of the header of tag 40. The two starts were placed with the same copy of the RTL, as the test cases note describes (Test cases, Beats in one cycle).

With mutant 101 the stale mask of stream 3 is set when the stream leaves a mode and is never cleared afterwards, because the update is lost from both the clock-gate enable and the register. Every LE window of stream 3 read after its first return to search is taken as zero, so each correlation sees a single chip and the stream detects nothing more until a core reset. In the old cases tag 3 carried one frame at most. ``le_coding`` now gives it an empty S=2 PDU and, 150 us after that ends, a frame with a 1-byte payload, which the mutant never opens.

With mutant 108 the mask of stream 43 is not set when the stream leaves ``ZIGBEE_TRACK``. A set fires instead in the cycles where ``stale_set_stream`` shows 43 with ``stale_set_valid`` low. The registers behind ``stale_set_stream``, ``stale_set_le`` and ``stale_set_zigbee`` load in every cycle, valid or not, so in idle cycles that set can act on a record that is no longer valid. We therefore test the mutant in a run with one transfer a cycle and every stream enabled, where it acts as a lost mark. Tag 43 in ``le_coding`` receives a frame with a 16-symbol preamble. The detector enters on the preamble and returns to search after 13 preamble symbols. With the mark the windows start again from zero and the stream enters one symbol later (250 stream samples). Under the mutant the windows still hold the preamble, so the stream enters 2 samples after its return with a magnitude of 142 instead of 135, and the header carries another RSSI and a timestamp 96 transfers later. A copy of the reference model, kept outside the repository, predicts both failures. In it the stale bits of stream 3 are never cleared, or stream 43 is never marked.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 62

   * - Mutant
     - Run
     - Old case
     - New case
   * - 100
     - ``backpressure``
     - BENCH PASS
     - ``BENCH FAIL payload beat of tid 40 outside a frame``
   * - 101
     - ``le_coding``
     - BENCH PASS
     - ``BENCH FAIL epoch 0 tid 3 ended after 3 of 6 beats, next expected 03 1 0 00 0003021c000bcf13``
   * - 108
     - ``le_coding``
     - BENCH PASS
     - ``BENCH FAIL epoch 0 tid 43 beat 0 is 2b 1 0 00 001101230003bfcb, expected 2b 1 0 00 001101210003bf6b``

Each line comes from the mutant's own testbench binary, run from the project's root as the sign-off tool runs it::

    bench +verilator+seed+1 +test=backpressure +period_ns=1
    bench +verilator+seed+1 +test=le_coding +period_ns=1

The old cases were given with ``+case_dir``, from their committed files. Neither case changes its length, and the runs take the same time. We timed both versions with the testbench binary of the check below, running the old and the new case of a run side by side three times. Times are processor seconds, and the machine was shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Old case (s)
     - New case (s)
   * - ``le_coding``
     - 18.22, 18.25, 17.58
     - 17.81, 17.77, 19.22
   * - ``backpressure``
     - 7.01, 7.25, 7.21
     - 6.90, 7.15, 7.70

With no mutant on, ``signoff run signoff/demod.toml --only lock,design,bench -j 3`` ended in SIGNOFF PARTIAL with the bench check passed (13 of 13 items). Its nine runs took 81 s of processor time, against 112 s for the same command on the old cases earlier in the session. The difference comes from the load on the machine, as the side-by-side times show.

The whole check was then repeated on the new cases::

    signoff run signoff/demod.toml --only lock,design,bench,mutants -j 3

It ended in SIGNOFF PARTIAL with the mutant check passed, and the tool's own runs of mutants 100, 101 and 108 failed with the lines in the table above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - All modules
     - 30 of 30 caught, one proved equivalent (mutant 8)
   * - Control logic
     - 20 of 20 caught

In that command the nine runs with no mutant on took 88.6 s of processor time, of which ``le_coding`` took 19.3 s and ``backpressure`` 7.3 s. The mutant check took 658 s and the whole command 11 minutes of wall time with three jobs.

Gate-level simulation
---------------------

The sign-off tool repeats the bench runs on the synthesized netlist and on the final netlist, each from three random starts (seeds 1 to 3) and from all ones, which makes 88 runs in all with the eleven bench runs. A random start fills registers, memories and the testbench's uninitialised variables. The tool flattens each netlist with Yosys, simulates every cell from its Liberty function with no delay and the macros from the models in ``tb/models``, and compiles the testbench around it with Verilator 5.046. Every run is single-threaded.

The tool stops a run after 20 minutes, multiplied by the configuration's patience of 4, which gives each run 80 minutes. The check as a whole has no limit, but once a run has timed out, the runs not yet started fail without running. Flattening, Verilator and the C++ compile have 60 minutes each, also multiplied by 4.

We timed the nine runs of release 1.1 on the synthesized netlist of the commit 8f2fab0 RTL (81,277 cells), rerunning each from the command that the tool writes beside its log. The RTL times come from the bench check's own binary, run by hand in the same session. Times are processor seconds, and the machine was shared with other jobs throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (s)
     - Synthesized netlist, seed 1 (s)
     - Gate to RTL
     - Synthesized netlist, four starts (s)
   * - ``workload``
     - 27.5
     - 109.4
     - 4.0
     - 439.7
   * - ``le_coding``
     - 48.9
     - 197.0
     - 4.0
     - 783.7
   * - ``strong_weak``
     - 25.2
     - 90.8
     - 3.6
     - 362.8
   * - ``zigbee``
     - 18.1
     - 72.3
     - 4.0
     - 291.2
   * - ``aligned``
     - 17.5
     - 72.1
     - 4.1
     - 285.2
   * - ``core_reset``
     - 25.1
     - 105.1
     - 4.2
     - 423.1
   * - ``fabric_reset``
     - 14.4
     - 71.0
     - 4.9
     - 283.1
   * - ``errors``
     - 19.0
     - 79.2
     - 4.2
     - 311.8
   * - ``backpressure``
     - 21.8
     - 75.0
     - 3.4
     - 296.8
   * - All nine
     - 217.6
     - 871.9
     - 4.0
     - 3,477

All 36 runs on the synthesized netlist pass, and the four starts of each run lie within 5% of one another. The netlist simulates at about 5,500 core cycles a second. Building the testbench around it took about 5 minutes (flattening 69 s, Verilator 80 s and the C++ compile 152 s with two jobs).

There was no final netlist then. To estimate it we built the testbench on the detailed-placement database of the same netlist, which has scan flops, stitched chains and 79,801 cells besides the ten macros. Run side by side with the synthesized netlist, ``workload`` from seed 1 took 190.2 s there against 106.1 s. We therefore take the final netlist at 1.8 times the synthesized one, before the clock tree and hold buffers add to it.

.. list-table::
   :header-rows: 1

   * - Part of the check
     - Runs
     - Time
   * - Synthesized netlist, measured
     - 36
     - 3,477 s of processor time
   * - Final netlist, estimated at 1.8 times
     - 36
     - about 6,230 s of processor time
   * - Both builds
     - 2
     - about 11 minutes
   * - Whole check with two jobs
     - 72
     - about 1.5 hours of wall time, with a core for each job

The longest run is ``le_coding``, at 197 s on the synthesized netlist and about 350 s expected on the final one. That is under a tenth of its 80 minutes. No run is near its time-out, and every case keeps its length. The cases carry little spare traffic in any event. According to the model, each case of that time ended between 92 and 492 samples after its last beat, and cutting them all to 100 samples would have saved about 1% of the bench's cycles.

On the placed database every run first failed 21 ns in, at the first cycle that the testbench checks, because the stitched chains drive ``scan_out`` from the last flop of each chain while the testbench then required it to stay low in functional mode. With that failure let through (``+failures``), ``workload`` ran to the end with the expected 42 frames and 768 MS/s. The testbench now requires only a known level on ``scan_out`` in functional mode, as the interface note allows.

Release 1.2
-----------

The revision flow of release 1.2 (``eco/``) is no longer part of the build, and its commands here and under Causes across a core reset run at commit b098068. The revised RTL was checked with the ten runs by::

    make eco-sources
    signoff run signoff/demod_r12.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_r12_function

The command ended in SIGNOFF PARTIAL after about 13 minutes, with every check that it ran passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lock
     - pass
   * - Bench
     - 10 of 10 runs BENCH PASS, 106.4 s of RTL simulation, 768 MS/s
   * - Coverage
     - 99.34% of lines (1,948 of 1,961), 98.15% of branches (744 of 758)
   * - Mutants over all modules
     - 30 of 30 caught, 1 more proved equivalent
   * - Mutants in control logic
     - 20 of 20 caught

``core_reset_causes`` took 11.2 s of processor time and printed ``causes after the core reset: IRQ_STATUS 0000000f after 244653 samples`` before its pass. Gate-level simulation, equivalence and the layout and timing checks of release 1.2 were not part of this command. They ran in the sign-off of run 019 (run record 019). There the gate-level simulation passed 20 of 20 items, with the ten runs, ``core_reset_causes`` among them, on the synthesized netlist of the revised RTL and on the revised layout's final netlist. Our own four-state check read ``ID`` too, and took the revision's patched testbench package for it.

Two of the drawn mutants lie in ``demod_registers.sv``. Mutant 10 is in the ``SCALING`` write and mutant 99 in the reset of ``irq``, and ``fabric_reset`` catches both. No mutant was drawn in the new condition of the cause bits, so the mutant draw did not reach it, and the failure on the frozen RTL above stands for it. The frozen RTL lacks the nonzero term of all four causes at once. The run requires all four counts to be nonzero before the resets and compares all four bits of ``IRQ_STATUS`` after them. We also took out each nonzero term alone, in four copies of the revised ``demod_registers.sv`` in a scratch checkout, and ran ``core_reset_causes`` on each through ``signoff run ... --only design,bench`` with a copy of ``designs/demod_r12.json`` that lists that run only (the copies are not committed). Each copy failed with only its own cause set after the core reset (``IRQ_STATUS`` read 00000001, 00000002, 00000004 and 00000008) and ``irq rose 54 fabric cycles after the first core reset began``, after 252 us of simulated time. The unchanged revised RTL passed the same way. Mutant 19, in the load of the status crossing, was listed as caught by ``core_reset_causes``.

The bench keeps the beats of each epoch and tid in ``expected_beats [EPOCHS][TIDS][$]`` and ``observed_beats``. ``core_reset_causes`` needs five epochs, and the testbench sets ``EPOCHS`` to 8 rather than 5, as the testbench patch of release 1.2 did. With 5 the runs failed on beats that the bench itself had mixed up. The cause is in Verilator 5.046, which the bench runs on. Where an ``int`` index of an unpacked array of queues is not narrowed to the array's range, Verilator writes through one temporary queue shared by every element: ``push_back`` goes to that temporary, and the whole temporary is then copied into the indexed element. Each element then holds every beat pushed so far. The generated C++ of this module shows it (``__Vlvbound`` temporary), and its runs count errors for ``E`` = 3 and 5 and none for 1, 2, 4 and 8::

    module queue_array;
      localparam int E = 5;
      int q [E][$];
      int errors = 0;
      initial begin
        for (int e = 0; e < E; e++)
          for (int k = 0; k < 3; k++) q[e].push_back(e*16+k);
        for (int e = 0; e < E; e++) begin
          if (q[e].size() != 3) errors++;
          for (int k = 0; k < 3 && q[e].size() > 0; k++) begin
            int v; v = q[e].pop_front(); if (v != e*16+k) errors++;
          end
        end
        $display("E=%0d errors=%0d", E, errors);
      end
    endmodule

A two-dimensional array of the bench's beat type with 64 tids failed with 1, 3, 5, 6 and 7 epochs and passed with 2, 4, 8 and 16; with 4 epochs it failed with 48 and 63 tids. The bench's two arrays have 8 epochs and 64 tids, a size that passed. Icarus Verilog does not accept such an array at all. No other array of queues is indexed in the bench.

Release 1.3
-----------

The RTL of release 1.3 was checked with the eleven runs by a function sign-off on the current sources::

    signoff run signoff/demod.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff_function1

The command ended in SIGNOFF PARTIAL after about 15 minutes, with every check that it ran passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Lock
     - pass
   * - Design
     - 14 of 14 items passed
   * - Bench
     - 15 of 15 items passed, 11 of 11 runs BENCH PASS, 172 s of RTL simulation, 768 MS/s
   * - Coverage
     - 99.34% of lines (1,959 of 1,972), 98.17% of branches (750 of 764)
   * - Mutants over all modules
     - 30 of 30 caught, 1 more proved equivalent (mutant 8)
   * - Mutants in control logic
     - 20 of 20 caught

``le_strong`` took 19.6 s of processor time and ended with 15 frames, 0 aborts and 564,480 samples in its counters. ``core_reset_causes`` took 13.3 s. Two drawn mutants lie in the new lines of the LE acquisition. Mutant 5 holds part of the condition that widens the flat top at 1, and ``strong_weak`` catches it. Mutant 97 changes the mode that the ``LE_PREAMBLE`` update tests for, and ``fabric_reset`` catches it. This draw numbers the three mutants in control logic that the Mutants section calls 100, 101 and 108 as 101, 102 and 109. ``backpressure`` catches 101, and ``le_coding`` catches 102 and 109.

Gate-level simulation, equivalence and the layout and timing checks of release 1.3 were not part of this command. They ran in the whole sign-off of run 021 (run record 021), which gave SIGNOFF PASS. There the eleven runs passed from all four starts on the synthesized netlist and on the final netlist (88 runs), the bench and coverage gave the figures above, and the 30 and 20 mutants were caught again.

Release 1.4
-----------

The whole sign-off of run 023 (run record 023), ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 95f0071, gave SIGNOFF PASS with these function checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Design
     - 14 of 14 items passed
   * - Bench
     - 16 of 16 items passed, 12 of 12 runs BENCH PASS, 768 MS/s
   * - Coverage
     - 99.35% of lines (1,998 of 2,011), 98.19% of branches (761 of 775)
   * - Mutants over all modules
     - 29 of 30 caught, 1 more proved equivalent (mutant 8); mutant 9 survived (Mutants above)
   * - Mutants in control logic
     - 20 of 20 caught
   * - Gate-level simulation
     - the twelve runs from four starts on the synthesized and on the final netlist (96 runs)
   * - RTL match and equivalence
     - pass

The packet on tag 18 of ``le_coding`` that catches mutant 9 was added after that record, at commit f18a982. ``signoff run signoff/demod.toml --release -j 14 -D build=build/demod`` at commit 9a0e600 on the same database ran every check again and gave SIGNOFF PASS demod, 29 passed, record 16 of 16, with 30 of 30 mutants over all modules caught (mutant 8 proved equivalent) and 20 of 20 in control logic, and the same bench, coverage and gate-level results.

Release 1.5
-----------

The whole sign-off of run 024 (run record 024), ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 0429176, gave SIGNOFF PASS with these function checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Design
     - 14 of 14 items passed
   * - Bench
     - 16 of 16 items passed, 12 of 12 runs BENCH PASS, 768 MS/s, 216 s for the runs
   * - Coverage
     - 99.61% of lines (2,041 of 2,049), 98.37% of branches (784 of 797)
   * - Mutants over all modules
     - 30 of 30 caught, 1 more proved equivalent
   * - Mutants in control logic
     - 20 of 20 caught
   * - Gate-level simulation
     - 24 of 24 items passed
   * - RTL match and equivalence
     - pass

``signoff run signoff/demod.toml --release -j 14 -D build=build/demod`` at commit 0f2c254 on the same database ran every check again and gave SIGNOFF PASS demod, 29 passed, record 16 of 16, with 30 of 30 mutants over all modules caught (one more proved equivalent), 20 of 20 in control logic, and the same bench, coverage and gate-level results.

Release 1.6
-----------

The whole sign-off of run 025 (run record 025), ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 0e8dd7b, gave SIGNOFF PASS with these function checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Design
     - 14 of 14 items passed
   * - Bench
     - 16 of 16 items passed, 12 of 12 runs BENCH PASS, 768 MS/s, 245 s for the runs
   * - Coverage
     - 99.37% of lines (2,038 of 2,051), 98.25% of branches (785 of 799)
   * - Mutants over all modules
     - 30 of 30 caught, 1 more proved equivalent
   * - Mutants in control logic
     - 20 of 20 caught
   * - Gate-level simulation
     - 24 of 24 items passed
   * - RTL match and equivalence
     - pass

``signoff run signoff/demod.toml --release -j 14 -D build=build/demod`` at commit 80716d5 on the same database ran every check again and gave SIGNOFF PASS demod, 29 passed, record 16 of 16, with 30 of 30 mutants over all modules caught (one more proved equivalent), 20 of 20 in control logic, and the same bench, coverage and gate-level results.

What is not checked
-------------------

- A set and a clear of one ``IRQ_STATUS`` bit in the same cycle. The snapshot timing is not visible at the ports, so the collision cannot be placed on purpose.
- The length of the in-flight window. Revisits are injected one to four cycles after the first transfer, where every pipeline budget keeps the context in flight, and a transfer 48 or more cycles later is checked by every run.
- ``ahb_hsize`` and ``ahb_haddr[1:0]``, which the configuration port ignores. Only word transfers are issued.
- Disabled streams beyond what a case's configuration sets.
- The cycle at which a beat leaves. Only the order within a tid and the beat contents are compared.
- Scan, which has its own shift simulation.
- Other low carries of the front end's carry-save trees. The timing edge holds one sample on the carry of mutant 11, and the rest of the tree is reached only by the cases' ordinary samples.
- Runs shortened with ``+transfers`` compare a prefix of each tid and take the counters from the observed beats and the schedule.
- The cycle in which the header of tag 16 and the payload beat of tag 40 reach the FIFO in ``backpressure``. No port shows whether the two were written in one cycle, so a change to the latency of either path moves them apart without a failure. Only the mutant in the write of output FIFO entry 6 shows it (mutant 100 in the Mutants section, 101 in the draw of release 1.3).
- ``frame_tlast``, ``frame_tkeep``, ``frame_tid`` and ``frame_tuser`` have no reset, so the four-state run (``make four-state``) judges them only while ``frame_tvalid`` is high. Its idle inputs never raise ``frame_tvalid``, so it does not judge them at all.
- The limits of the cause rule of release 1.2 (Dittany-DEMOD interface, Interrupt causes). No run places any of these cases:

  - A count that wraps from 0xFFFF to exactly zero at a snapshot. No case reaches 65,536 events of one counter.
  - A core reset followed, between the same two snapshots, by events that bring a count back to exactly the previous snapshot's count.
  - Events after a core reset that arrive before the first snapshot after the release. ``core_reset_causes`` raises its new events only after the counters have read zero.

- The beats of ``core_reset_causes`` against its case. They are judged by the stream rules alone, and its counters are not compared with the case at the end.
- Our gate-level checks and the sign-off command's gate-level runs are zero-delay. A race behind the clock tree of the final netlist would show in the scan shift check as a wrong chain length or marks out of turn, but only a run with delays on the cells would prove its absence.

A run also fails on its watchdog, after twice its transfer count plus 400,000 core cycles.
