Dittany-DEMOD interface
=======================

``demod`` has two clock domains. The core domain on ``core_clk`` takes the sample stream and sends the frame stream, and the fabric domain on ``fabric_clk`` holds the AHB-Lite registers and the interrupt. Two handshakes cross between them, one for the configuration and one for the counters. This note gives what is seen at the ports and registers, and it is the reference for the testbench and for the reference model. The receiver algorithm behind the ports is in the specification (Dittany-DEMOD specification).

Ports
-----

Widths not shown are one bit. Every functional output is driven from a flop of its own clock, except ``ahb_hresp``, which is tied low.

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
   * - ``ahb_hsel``
     - in
     - fabric_clk
     - south
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - fabric_clk
     - south
     - Byte address. Bits [11:2] select the word, and bits [1:0] are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - fabric_clk
     - south
     - Transfer type. Only bit 1 is used, so NONSEQ and SEQ are taken and IDLE and BUSY are ignored.
   * - ``ahb_hwrite``
     - in
     - fabric_clk
     - south
     - Write when high
   * - ``ahb_hsize[2:0]``
     - in
     - fabric_clk
     - south
     - Ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - fabric_clk
     - south
     - Write data
   * - ``ahb_hready``
     - in
     - fabric_clk
     - south
     - Bus ready. An address phase is taken only while it is high.
   * - ``ahb_hrdata[31:0]``
     - out
     - fabric_clk
     - south
     - Read data
   * - ``ahb_hreadyout``
     - out
     - fabric_clk
     - south
     - Slave ready
   * - ``ahb_hresp``
     - out
     - fabric_clk
     - south
     - Always OKAY (low)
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
     - Scan chain outputs, tied low in the RTL. In a stitched netlist each carries the last flop of its chain, so its level in functional mode is not specified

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
   * - Stream context still in the context loop (an accepted sample of the stream was transferred 1 to 23 cycles earlier, or 1 to 25 and 1 to 26 cycles at ``FREQ_HYPOTHESES`` = 4 and 8)
     - Dropped, ``REVISIT_ERRORS`` counts
   * - Stream disabled in ``STREAM_ENABLE``
     - Dropped, not counted, context untouched
   * - Otherwise
     - Accepted, ``SAMPLE_COUNT`` advances

The context loop runs from the edge after a sample's transfer to its context write-back. It lasts 23 cycles in this product (``CONTEXT_LOOP_CYCLES`` of ``demod`` at ``FREQ_HYPOTHESES`` = 2), 25 cycles at ``FREQ_HYPOTHESES`` = 4 and 26 cycles at 8, because the correlator latency grows with the number of hypotheses. All three lie well inside the 48-cycle revisit interval. Distances count rising edges of ``core_clk`` between the two transfers, so a sample of the same stream that follows the previous accepted one by more than the loop length (24 or more cycles in this product) passes this check. Only accepted samples start a context loop, so a dropped sample never causes a later one to be dropped. A dropped sample of an enabled stream is lost to that stream, so its sample counter and loops run one sample short.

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

Configuration port
------------------

The AHB-Lite slave on ``fabric_clk`` has zero-wait writes and one-wait reads. A write takes effect at the end of its data phase. A read samples the register in the first cycle of its data phase and returns it in the second. No transfer waits on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Outcome
   * - NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high
     - Taken. The word at ``ahb_haddr[11:2]`` is written or read.
   * - IDLE or BUSY, ``ahb_hsel`` low, or ``ahb_hready`` low
     - Ignored. ``ahb_hreadyout`` stays high.
   * - Any ``ahb_hsize``
     - Taken as a word transfer. A narrow write stores all 32 bits of ``ahb_hwdata`` in the word, whatever the master drives on the other byte lanes.
   * - Address not listed below (0x03C to 0xFFF)
     - Reads zero and ignores writes, with the usual wait states
   * - Write to a read-only register
     - Ignored, with no wait state

Only 32-bit transfers at word addresses are meant, and the table gives the outcome of the others.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 12 33 22

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
     - Side effect
   * - 0x000
     - ``ID``
     - RO
     - 0x444D_0006 (1.6), 0x444D_0005 (1.5), 0x444D_0004 (1.4), 0x444D_0003 (1.3), 0x444D_0002 (1.2), 0x444D_0001 (1.0 and 1.1)
     - [31:16] block identifier, [15:0] revision
     -
   * - 0x004
     - ``STREAM_ENABLE_LO``
     - RW
     - 0xFFFF_FFFF
     - Bit k enables stream k (0 to 31)
     - Sent to the core
   * - 0x008
     - ``STREAM_ENABLE_HI``
     - RW
     - 0x0000_FFFF
     - Bit k enables stream 32 + k (0 to 15). [31:16] read zero.
     - Sent to the core
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x0070_0070
     - [11:0] LE detection threshold, [27:16] 802.15.4 detection threshold (correlator magnitude)
     - Sent to the core
   * - 0x010
     - ``SCALING``
     - RW
     - 0x0000_0011
     - [1:0] LE chip shift, [5:4] 802.15.4 chip shift, [9:8] soft shift
     - Sent to the core
   * - 0x014
     - ``LOOP_GAIN``
     - RW
     - 0x000C_4723
     - [3:0] phase detector shift, [7:4] integral shift, [11:8] timing threshold, [15:12] 802.15.4 frequency step, [19:16] preamble timeout in symbols divided by 8
     - Sent to the core
   * - 0x018
     - ``ACCESS_ADDRESS``
     - RW
     - 0x8E89_BED6
     - LE access address
     - Sent to the core
   * - 0x01C
     - ``CRC_INIT``
     - RW
     - 0x0055_5555
     - [23:0] CRC-24 initial value
     - Sent to the core
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - One bit a cause, as ``IRQ_STATUS``
     - ``irq`` follows one cycle after the write
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000_0000
     - [0] tag error, [1] revisit error, [2] abort, [3] frame done
     - Writing one clears a bit
   * - 0x028
     - ``TAG_ERRORS``
     - RO
     - 0
     - [15:0] count, wraps
     - Sets cause 0 (see Interrupt causes)
   * - 0x02C
     - ``REVISIT_ERRORS``
     - RO
     - 0
     - [15:0] count, wraps
     - Sets cause 1 (see Interrupt causes)
   * - 0x030
     - ``ABORTS``
     - RO
     - 0
     - [15:0] refused headers and frames aborted for a full FIFO (status 2), wraps. Frames closed for signal lost (status 3) are not counted.
     - Sets cause 2 (see Interrupt causes)
   * - 0x034
     - ``FRAMES``
     - RO
     - 0
     - [15:0] closing beats with status 0 or 1, wraps
     - Sets cause 3 (see Interrupt causes)
   * - 0x038
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [31:0] samples accepted since core reset, wraps
     -

Fields not listed read zero. The configuration registers and ``IRQ_ENABLE`` are reset by the fabric reset, and ``IRQ_STATUS`` is cleared by it.

``ID`` holds the block identifier 0x444D in [31:16] and the revision in [15:0]. The revision is 0x0001 in releases 1.0 and 1.1, 0x0002 in release 1.2 and 0x0003 in release 1.3. Software can read it to tell which cause rule applies.

The counters live in the core domain and are reset by the core reset. ``ABORTS`` counts when a header is refused or a frame is aborted, and ``FRAMES`` counts a closing beat when it enters its closing slot, so both can run ahead of the frame stream while ``frame_tready`` is low. The fabric reads the counters through a snapshot (see Crossings). After a fabric reset the counters read zero until the first snapshot lands, and then show the core's counts.

Register values reach the core through the configuration crossing. The core never sees a torn configuration, because it takes all fields of one transfer at once.

Interrupt causes
^^^^^^^^^^^^^^^^

``irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE``. From release 1.2 a cause bit of ``IRQ_STATUS`` is set when a new snapshot shows that its counter has changed and that the new count is not zero. The counter registers are loaded one fabric cycle before the causes that their snapshot sets, so software that reads ``IRQ_STATUS`` and then the counter sees the count that set the cause or a later one. The first snapshot after a fabric reset only primes the comparison and sets no cause. A core reset returns the counters to zero, and the snapshot that shows the zeros sets no cause, so a core reset alone never raises ``irq``. Causes set before the reset stay set until software clears them, because the core reset does not reach ``IRQ_STATUS``.

Releases 1.0 and 1.1 set a cause on any change of its counter, including a change to zero. A core reset returns nonzero counters to zero, which the next snapshot shows as a change, so it sets their causes.

Each snapshot is compared with the one before it and with zero, and nothing else. The rule of releases 1.2 and 1.3 therefore has these limits:

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Case
     - Releases 1.2 and 1.3
     - Releases 1.0 and 1.1
   * - A count wraps from 0xFFFF and is exactly zero at a snapshot
     - No cause. The next event of that counter sets it at the next snapshot.
     - Cause set
   * - A core reset, then events that bring a count back to exactly the count of the previous snapshot, all between the same two snapshots
     - No cause, because the snapshot shows no change. The next event of that counter sets it.
     - No cause, for the same reason
   * - Events after a core reset
     - Cause set at the first snapshot that shows a nonzero count, whether or not a snapshot of the zero count came between, so the events are not lost. The case above is the exception.
     - Cause set as well. Where the count was nonzero before the reset, the reset has set it already.

Crossings
---------

- Configuration, fabric to core: the fabric loads a held copy of every configuration field and raises a request. The core takes the held copy once its synchronized request is high and answers with an acknowledge. The transfer repeats without end, so every register write reaches the core.
- Status, core to fabric: the core loads a snapshot of the counters and raises a request. The fabric takes the snapshot and acknowledges. This also repeats without end, and a new snapshot lands every few fabric cycles.
- The held copies have no reset. After a reset of either side, that side starts a new transfer only when its own request is low and the synchronized acknowledge of the last transfer has fallen. The handshake flops of each side stay in reset for 7 fabric or 15 core cycles after its reset ends, so an acknowledge still in a synchronizer has landed first. Data held for a transfer in flight therefore never changes while the other side may take it.

While both domains are out of reset, a register write takes effect in the core within 40 fabric cycles, and a counter read lags the core by at most 40 fabric cycles, except that the first snapshot after a fabric reset can hold the counts of when the reset began.

Resets
------

Each domain has one synchronous, active-low reset. The port interfaces take the reset port directly, and a registered copy resets the logic behind them. A reset must be held low for at least 4 cycles of its own clock with the clock running. A gate-level run from an unknown state showed ``frame_tvalid`` still unknown after a core reset of 1 or 2 cycles, and known after 3. A shorter core reset still keeps ``sample_tready`` low until the memory clear and the configuration reload are done.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - ``sample_tready`` and ``frame_tvalid`` low from the first edge. Open frames, the output FIFO, the scoreboard and all core counters are cleared. The fabric domain and its registers are unaffected, and counter reads keep returning the last snapshot taken before the reset.
   * - ``core_rst_n`` rises
     - The core clears every context and window word (128 cycles) and waits for a configuration transfer that the fabric started after the release. A request already high at the release is acknowledged without being taken. ``sample_tready`` rises when both are done, within 200 core cycles while the fabric domain runs. The first sample accepted runs on the programmed configuration. Counter reads show zero from the first snapshot after the release, which sets no cause from release 1.2.
   * - ``fabric_rst_n`` low
     - ``irq`` falls and ``ahb_hreadyout`` is high from the first edge, and the registers take their reset values at the second. A transfer presented during the reset completes without a wait state and has no effect, and a read returns zero. The core keeps running on its last configuration.
   * - ``fabric_rst_n`` rises
     - The fabric resends its configuration (now the reset values) to the core, which runs on them until the registers are written again. An AHB transfer whose address phase is in the first cycle after the release is accepted, with one wait state: its address phase still meets the registered reset, so ``ahb_hreadyout`` is held low for one cycle of its data phase.

A transfer is never accepted while the logic behind its port is in reset: ``sample_tready`` is low, and ``ahb_hreadyout`` is low in the data phase of a transfer that would meet the registered fabric reset.

Requests that meet
------------------

The tables below give the outcome wherever two requests can meet on one address or resource. The last column names the run of the top-level testbench (Dittany-DEMOD verification) that places the meeting. "None" means that no run does, and a unit bench that places it is named there.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Requests
     - Outcome
     - Run
   * - A snapshot sets an ``IRQ_STATUS`` bit in the cycle that a write of one clears it
     - The set wins and the bit stays set, so no event is lost. The other bits of the write are cleared as usual.
     - None. The configuration unit bench forces the meeting.
   * - A write to a counter in the cycle that a new snapshot lands
     - The write is ignored and the snapshot lands.
     - None
   * - A counter read in the cycle that a new snapshot lands
     - The read returns the previous snapshot, and the next read the new one. Each read returns one whole snapshot of its counter, but two counters read by two transfers may come from different snapshots.
     - ``workload``, whose ``SAMPLE_COUNT`` polls accept either snapshot
   * - A counter read against its clear by a core reset
     - As in Resets.
     - ``core_reset_causes`` (from release 1.2), which polls ``SAMPLE_COUNT`` through each of its four core resets. The other runs read the counters only during their start-up reset, before any snapshot, when they read zero.
   * - A configuration write while the previous configuration transfer is crossing
     - The register takes the value at once and reads it back. The held copy in flight is not changed, and the value reaches the core with the next copy. Writes that fall between two loads of the held copy reach the core together, and of two writes to one register only the later one does. Writes to several registers can be split over two transfers, so for a while the core may run on the first new value with the old value of the other.
     - Every run writes its configuration during the start-up core reset, while the transfer waits for the core. No run writes one while the core runs. The configuration unit bench does, with fabric resets at every phase of a transfer.
   * - A write in one cycle and a read of the same register in the next
     - The read returns the written value.
     - ``core_reset``, ``fabric_reset``
   * - An AHB transfer to an unlisted address
     - Reads zero and ignores writes, as in Configuration port.
     - ``errors``
   * - An AHB transfer with ``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]`` not zero
     - Taken as a word transfer to the word holding the address, as in Configuration port.
     - None. The configuration unit bench uses an address with bits [1:0] set. No bench varies ``ahb_hsize``.

Sample and frame streams
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Requests
     - Outcome
     - Run
   * - A sample of a stream whose previous accepted sample is still in the context loop, including the cycle of its write-back
     - Dropped, ``REVISIT_ERRORS`` counts and cause 1 is set. The sample in the loop and the stream's context are unaffected.
     - ``errors``, with revisits 1 to 4 cycles after the first sample. No run places a revisit 5 to 23 cycles after it, or a sample exactly 24 cycles after it.
   * - A header on a tid whose previous frame's closing beat is still in its slot
     - The header is refused, ``ABORTS`` counts and no beat of the new frame is sent. This holds up to and including the cycle in which the closing beat moves to the output register, and also where the closing beat enters its slot in the header's own cycle. A header is admitted from the cycle after the closing beat has moved to the output register.
     - None. The back-end unit bench refuses headers behind a waiting closing beat, but not in the cycle that the closing beat enters or leaves its slot.
   * - A header with the beat FIFO full while ``frame_tready`` is low
     - Refused, as in Output FIFO and its reserve.
     - None. The back-end unit bench refuses headers with the FIFO full only where the closing slot is also in use.
   * - A payload beat with the beat FIFO full while ``frame_tready`` is low
     - The frame is aborted as in Output FIFO and its reserve. Closing beats still enter their slots, and the presented beat stays unchanged.
     - ``backpressure``
   * - A header and a payload beat in one cycle
     - As in Output FIFO and its reserve. The header takes the first free entry, and the payload beat needs a second one.
     - None. The back-end unit bench places it, also with both refused in one cycle, where ``ABORTS`` counts two.
   * - Two eligible closing beats, or an eligible closing beat and a waiting FIFO head
     - As in Output FIFO and its reserve.
     - None. The back-end unit bench places both.
   * - A sample transfer in the first cycle after ``sample_tready`` rises
     - Accepted, and run on the configuration taken after the release.
     - Every run at start-up, and ``core_reset`` after its reset in mid-traffic

Core resources
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Requests
     - Outcome
     - Run
   * - Read of the context of stream A and write-back of stream B in one cycle
     - Both proceed (1R1W). A and B are never the same stream, because the scoreboard drops a sample whose context is in flight.
     - Every run
   * - Read of window A and write-back of window B in one cycle
     - Both proceed (1R1W per macro). A window is touched at most once in 96 cycles, so a read never meets the write of the same word.
     - Every run
   * - Survivor writes, traceback reads and staged-byte accesses of two or more streams in one cycle
     - Each waits in the slot of its stream. The traceback port serves streams in ascending tag order from where its pointer stands, wrapping after 47, at most one access a cycle. Within a stream, the survivor write of a step precedes any traceback that includes that step. The order between streams is free and shows only as the interleaving of beats of different tids.
     - ``aligned`` (40 LE streams stepping in one round), ``workload``, ``le_coding``

Resets of one domain
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Requests
     - Outcome
     - Run
   * - A core reset in mid-traffic with the fabric running
     - As in Resets. A stalled beat is withdrawn.
     - ``core_reset``
   * - A core reset with every cause enabled and every counter nonzero
     - The counters return to zero and, from release 1.2, no cause is set (see Interrupt causes).
     - ``core_reset_causes``, with four resets at four phases of the status handshake
   * - A fabric reset in mid-traffic with the core running
     - As in Resets. The sample and frame streams keep running.
     - ``fabric_reset``
   * - A reset of either side in mid-transfer of a crossing
     - The other side takes either the whole old copy or a whole new one.
     - ``core_reset`` and ``fabric_reset`` at one phase each. The configuration unit bench places resets of 1, 2 and 9 fabric cycles and of 1, 4 and 30 core cycles at every phase.
   * - An AHB transfer in the first cycle after the fabric reset ends
     - As in Resets.
     - ``fabric_reset``
   * - An AHB transfer in the first cycle after the core reset ends
     - Served as usual, because the AHB port is in the fabric domain.
     - ``core_reset``
   * - An AHB transfer during the fabric reset
     - As in Resets.
     - None
   * - The core reset ends while ``fabric_rst_n`` is low
     - ``sample_tready`` stays low until the fabric has been released and a configuration transfer has completed, and the core then runs on the reset values.
     - None
