Dittany-DEMOD interface
=======================

This note gives what is seen at the ports and registers of ``demod``. It is the reference for the testbench and for the reference model. The receiver algorithm behind the ports is in the specification (Dittany-DEMOD specification).

Ports
-----

Widths not shown are one bit. Every output is driven from a flop of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 28 6 14 10 42

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - west
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - core_clk
     - west
     - Core reset, synchronous, active low
   * - ``sample_tvalid``
     - in
     - core_clk
     - west
     - Sample stream valid
   * - ``sample_tready``
     - out
     - core_clk
     - west
     - Sample stream ready
   * - ``sample_tdata[31:0]``
     - in
     - core_clk
     - west
     - I [11:0], Q [23:12] (two's complement), tag [29:24], [31:30] ignored
   * - ``frame_tvalid``
     - out
     - core_clk
     - east
     - Frame stream valid
   * - ``frame_tready``
     - in
     - core_clk
     - east
     - Frame stream ready
   * - ``frame_tdata[63:0]``
     - out
     - core_clk
     - east
     - Beat data
   * - ``frame_tkeep[7:0]``
     - out
     - core_clk
     - east
     - Byte enables of a payload beat
   * - ``frame_tlast``
     - out
     - core_clk
     - east
     - Closing beat of a frame
   * - ``frame_tid[5:0]``
     - out
     - core_clk
     - east
     - Stream tag of the beat
   * - ``frame_tuser[1:0]``
     - out
     - core_clk
     - east
     - Beat kind
   * - ``fabric_clk``
     - in
     -
     - south
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - fabric_clk
     - south
     - Fabric reset, synchronous, active low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric_clk
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric_clk
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - fabric_clk
     - south
     - Interrupt, level, active high
   * - ``scan_en``
     - in
     - both
     - south
     - Scan shift enable, low in functional mode
   * - ``scan_in[9:0]``
     - in
     - both
     - south
     - Scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - both
     - south
     - Scan chain outputs, tied low in the RTL

Sample stream
-------------

A sample is transferred on a rising edge of ``core_clk`` where ``sample_tvalid`` and ``sample_tready`` are both high. The channelizer sends 48 streams round robin at 16 MS/s each, so a stream's next sample never arrives sooner than 48 cycles after its previous one.

``sample_tready`` is low while ``core_rst_n`` is low and after its release until both the memory clear and the configuration reload are done (see Resets). It is high at every other time. The block never stalls the stream in normal operation.

Every transferred sample is accepted or dropped at the input register:

.. list-table::
   :header-rows: 1

   * - Condition, in order
     - Outcome
   * - Tag above 47
     - Dropped, ``TAG_ERRORS`` counts
   * - Stream context still in flight (previous sample less than 48 cycles ago)
     - Dropped, ``REVISIT_ERRORS`` counts
   * - Stream disabled in ``STREAM_ENABLE``
     - Dropped, not counted, context untouched
   * - Otherwise
     - Accepted, ``SAMPLE_COUNT`` advances

A dropped sample of an enabled stream is lost to that stream, so its sample counter and loops run one sample short. The in-flight condition holds from the cycle a sample is accepted until its context write-back, 47 cycles at most (the context loop). A sample of the same stream 48 or more cycles after the previous one is always accepted.

The timestamp of an accepted sample is the value of ``SAMPLE_COUNT`` before it advances for that sample, so the first sample accepted after a core reset has timestamp 0.

Frame stream
------------

Beats are transferred where ``frame_tvalid`` and ``frame_tready`` are both high. A beat that is presented stays unchanged until it is transferred, except that a core reset withdraws it. Frames of different streams interleave beat by beat and are told apart by ``frame_tid``. Within one stream, beats keep their order.

.. list-table:: Beat kinds
   :header-rows: 1

   * - Kind
     - ``frame_tuser``
     - ``frame_tlast``
     - ``frame_tkeep``
     - ``frame_tdata``
   * - Header
     - 01
     - 0
     - 00
     - Header fields (below)
   * - Payload
     - 00
     - 0
     - 0x01 to 0xFF, contiguous from bit 0
     - Frame bytes, first byte in [7:0]
   * - Closing
     - 10
     - 1
     - 00
     - [1:0] status, [63:2] zero

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Timestamp of the sample that completed the detection (see Detection events)
   * - [39:32]
     - RSSI: the level of the first detection, ``min(floor(M/4), 255)`` of its correlator magnitude. It is measured on 3-bit chips, which clip strong signals, so it ranks signals near the threshold but does not track power above it.
   * - [40]
     - Format: 0 for LE Coded, 1 for IEEE 802.15.4
   * - [41]
     - LE coding of the second FEC block: 0 for S=8, 1 for S=2 (0 for 802.15.4)
   * - [47:42]
     - Zero
   * - [55:48]
     - Channel: the LE RF channel 0 to 39, or the 802.15.4 channel 11 to 26
   * - [63:56]
     - Zero

.. list-table:: Closing status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - CRC correct
   * - 1
     - CRC wrong
   * - 2
     - Aborted, output FIFO full (the frame's later bytes were dropped)
   * - 3
     - Aborted, signal lost (an 802.15.4 symbol fell below a quarter of the threshold). Whole bytes already received are sent ahead of the closing beat.

Frame bytes are every decoded byte of the frame in air order:

- LE Coded: the dewhitened PDU header (2 bytes), payload (length bytes) and CRC (3 bytes), so 5 + length bytes.
- IEEE 802.15.4: the PHR (1 byte) and the PSDU (length bytes, FCS included), so 1 + length bytes.

A stream opens a frame with a header beat and closes it with a closing beat. The DMA must treat a header on a tid whose frame is still open as the abort of that frame. This happens only after a core reset, which withdraws ``frame_tvalid`` and discards every open frame.

Detection events
^^^^^^^^^^^^^^^^

- 802.15.4: the header is sent when the SFD is decided. Its timestamp is that of the sample whose window update decided the second SFD symbol.
- LE Coded: the header is sent when the access address decoded by the TERM1 flush equals ``ACCESS_ADDRESS``. Its timestamp is that of the sample that completes the first symbol of the second FEC block (the sample at which the flush result is taken into the stream). A frame whose access address differs sends nothing.

Output FIFO and its reserve
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Header and payload beats wait in a 16-entry beat FIFO behind the output register, so at most 17 of them are held while ``frame_tready`` is low. Closing beats take no entry. Each stream has a closing slot instead, which holds the closing beat and its status, so every open frame always has room for its closing beat. A waiting closing beat becomes eligible once no earlier beat of its stream is left in the beat FIFO, and eligible closing beats are sent ahead of the FIFO head, lowest tag first. Where several beats are produced in one cycle they are taken closing beat first, then header, then payload beat. An entry freed in a cycle can be used from the next cycle.

.. list-table::
   :header-rows: 1

   * - Beat
     - Admitted when
     - Otherwise
   * - Header
     - The beat FIFO has a free entry and the closing slot of the stream is empty
     - The frame is not opened and ``ABORTS`` counts. No beat of the frame is sent.
   * - Payload
     - The frame is open and not aborted, and the beat FIFO has a free entry
     - The frame is aborted and ``ABORTS`` counts once. Its later payload beats are dropped, and its closing beat carries status 2.
   * - Closing
     - Always, into the slot of its stream
     -

A header is refused while the closing beat of the previous frame of its stream still waits, because the new frame's beats could otherwise leave ahead of that closing beat. Payload and closing beats of a frame that was not opened are dropped and not counted. An aborted frame closes with status 2 whatever status its own closing beat carried.

Configuration registers
-----------------------

The AHB-Lite slave on ``fabric_clk`` has zero-wait writes and one-wait reads. Only 32-bit transfers at word addresses are meant. ``ahb_hsize`` is ignored and ``ahb_haddr[1:0]`` is ignored. An address that is not listed reads zero and ignores writes. ``ahb_hresp`` is always OKAY. No transfer waits on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D_0001
     - Block identifier and revision
   * - 0x004
     - ``STREAM_ENABLE_LO``
     - RW
     - 0xFFFF_FFFF
     - Bit k enables stream k (0 to 31)
   * - 0x008
     - ``STREAM_ENABLE_HI``
     - RW
     - 0x0000_FFFF
     - Bit k enables stream 32 + k (0 to 15); [31:16] read zero
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x0070_0070
     - [11:0] LE detection threshold, [27:16] 802.15.4 detection threshold (correlator magnitude)
   * - 0x010
     - ``SCALING``
     - RW
     - 0x0000_0011
     - [1:0] LE chip shift, [5:4] 802.15.4 chip shift, [9:8] soft shift
   * - 0x014
     - ``LOOP_GAIN``
     - RW
     - 0x000C_4723
     - [3:0] phase detector shift, [7:4] integral shift, [11:8] timing threshold, [15:12] 802.15.4 frequency step, [19:16] preamble timeout in symbols divided by 8
   * - 0x018
     - ``ACCESS_ADDRESS``
     - RW
     - 0x8E89_BED6
     - LE access address
   * - 0x01C
     - ``CRC_INIT``
     - RW
     - 0x0055_5555
     - [23:0] CRC-24 initial value
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - One bit a cause, as ``IRQ_STATUS``
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - [0] tag error, [1] revisit error, [2] abort, [3] frame done
   * - 0x028
     - ``TAG_ERRORS``
     - RO
     - 0
     - [15:0] count, wraps
   * - 0x02C
     - ``REVISIT_ERRORS``
     - RO
     - 0
     - [15:0] count, wraps
   * - 0x030
     - ``ABORTS``
     - RO
     - 0
     - [15:0] count, wraps
   * - 0x034
     - ``FRAMES``
     - RO
     - 0
     - [15:0] closing beats with status 0 or 1, wraps
   * - 0x038
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [31:0] samples accepted since core reset, wraps

The counters live in the core domain and are reset by the core reset. The fabric sees them through a snapshot that is renewed every few fabric cycles (see Crossings), so a read may lag the core by up to 40 fabric cycles. Fields not listed read zero.

``irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE``. The first snapshot after a fabric reset only primes the comparison and sets no cause. A core reset returns nonzero counters to zero, which the next snapshot shows as a change, so it sets their causes. A cause bit of ``IRQ_STATUS`` is set when a new snapshot shows that its counter has changed (``FRAMES`` for bit 3). A write of one clears a bit. Where a set and a clear of one bit meet in one cycle, the set wins, so no event is lost.

Register values reach the core through the configuration crossing (see Crossings). A write takes effect in the core within 40 fabric cycles. The core never sees a torn configuration: it takes all fields of one transfer at once.

Crossings
---------

- Configuration, fabric to core: the fabric loads a held copy of every configuration field and raises a request. The core takes the held copy once its synchronized request is high and answers with an acknowledge. The transfer repeats without end, so every register write reaches the core. The held copies on both sides have no reset; only the request and acknowledge flops are reset.
- Status, core to fabric: the core loads a snapshot of the counters and raises a request. The fabric takes the snapshot and acknowledges. This also repeats without end.
- After a reset of either side, that side starts a new transfer only when its own request is low and the synchronized acknowledge of the last transfer has fallen, so data held for a transfer in flight never changes while the other side may take it.

Resets
------

Each domain has one synchronous, active-low reset. The port interfaces take the reset port directly, and a registered copy resets the logic behind them.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - ``sample_tready`` and ``frame_tvalid`` low from the first edge. Open frames, the output FIFO, the scoreboard and all core counters are cleared. The fabric domain and its registers are unaffected.
   * - ``core_rst_n`` rises
     - The core clears every context and window word (128 cycles) and waits for a configuration transfer that the fabric started after the release. A request already high at the release is acknowledged without being taken. ``sample_tready`` rises when both are done, within 200 core cycles. The first sample accepted runs on the programmed configuration.
   * - ``fabric_rst_n`` low
     - Registers return to their reset values and ``irq`` falls. ``ahb_hreadyout`` is high. The core keeps running on its last configuration.
   * - ``fabric_rst_n`` rises
     - The fabric resends its configuration (now the reset values) to the core. An AHB transfer whose address phase is in the first cycle after the release is accepted, with one wait state: its address phase still meets the registered reset, so ``ahb_hreadyout`` is held low for one cycle of its data phase.

A transfer is never accepted while the logic behind its port is in reset: ``sample_tready`` is low, and ``ahb_hreadyout`` is low in the data phase of a transfer that would meet the registered fabric reset.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Context macros
     - Read of stream A and write-back of stream B in one cycle
     - Both proceed (1R1W). A and B are never the same stream, because the scoreboard drops a sample whose context is in flight.
   * - Window banks
     - Read of window A and write-back of window B in one cycle
     - Both proceed (1R1W per macro). A window is touched at most once in 96 cycles, so a read never meets the write of the same word.
   * - Traceback macro port
     - Survivor writes, traceback reads and staged-byte accesses of up to 48 streams
     - Served round robin over streams, one access a cycle. Within a stream, the survivor write of a step precedes any traceback that includes that step. The order between streams is free.
   * - Output FIFO
     - Beats of several streams in one cycle
     - Closing, then header, then payload beats. Waiting closing beats leave lowest tag first.
   * - ``IRQ_STATUS`` bit
     - Set by a snapshot and cleared by a write in one cycle
     - Set wins.
   * - AHB register
     - Write in one cycle and read of the same register in the next
     - The read returns the written value.
