// Frame state of every stream, dewhitening, CRC checks and the beats sent to the output FIFO.
module demod_frame_assembler
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [23:0] crc_init,

  // detector events
  input  logic        frame_event_valid,
  input  logic [5:0]  frame_event_stream,
  input  logic [2:0]  frame_event_kind,
  input  logic [7:0]  frame_event_rssi,
  input  logic [31:0] frame_event_timestamp,
  input  logic        frame_event_format,
  input  logic        frame_event_s2,
  input  logic [7:0]  frame_event_channel,
  input  logic [3:0]  frame_event_symbol,
  input  logic        frame_event_last,

  // second-block bits from the traceback unit
  input  logic        release_valid,
  output logic        release_ready,
  input  logic [5:0]  release_stream,
  input  logic        release_flush,
  input  logic [39:0] release_bits,
  input  logic [2:0]  release_bytes,
  input  logic [63:0] release_staged,

  // staged words read back by the traceback unit
  input  logic        stage_return_valid,
  output logic        stage_return_ready,
  input  logic [5:0]  stage_return_stream,
  input  logic [63:0] stage_return_word,
  input  logic [3:0]  stage_return_count,
  input  logic        stage_return_final,
  input  logic [1:0]  stage_return_status,

  // staged-byte accesses
  output logic        stage_post_valid,
  output logic [5:0]  stage_post_stream,
  output logic [1:0]  stage_post_kind,
  output logic [7:0]  stage_post_byte,
  output logic [2:0]  stage_post_lane,
  output logic [1:0]  stage_post_status,

  // beats for the output FIFO
  output logic        header_beat_valid,
  output logic [5:0]  header_beat_stream,
  output logic [63:0] header_beat_data,

  output logic        data_beat_valid,
  output logic [5:0]  data_beat_stream,
  output logic        data_beat_closing,      // closing, else payload
  output logic [63:0] data_beat_data,
  output logic [2:0]  data_beat_last_byte     // index of the last byte of a payload beat
);

  // staged-byte access kinds
  localparam logic [1:0] STAGE_WRITE = 2'd0;
  localparam logic [1:0] STAGE_BEAT = 2'd1;
  localparam logic [1:0] STAGE_FINAL = 2'd2;
  localparam logic [1:0] STAGE_CLOSE = 2'd3;

  function automatic logic [23:0] crc24_byte(input logic [23:0] crc, input logic [7:0] data);
    logic [23:0] value;
    value = crc;
    for (int b = 0; b < 8; b++) begin
      logic feedback;
      feedback = data[b] ^ value[23];
      value = {value[22:0], 1'b0};
      if (feedback) begin
        value = value ^ 24'h00065B;
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int b = 0; b < 8; b++) begin
      logic feedback;
      feedback = data[b] ^ value[0];
      value = {1'b0, value[15:1]};
      if (feedback) begin
        value = value ^ 16'h8408;
      end
    end
    return value;
  endfunction

  // ======================================================================
  // PER-STREAM STATE
  // ======================================================================

  // shape holds the whitening register of an LE frame, or for 802.15.4
  // {length at least 2, PHR seen, held low nibble, low nibble held}
  logic [7:0]  rssi_slot [NUM_STREAMS];
  logic [23:0] crc_slot [NUM_STREAMS];
  logic [6:0]  shape_slot [NUM_STREAMS];
  logic [2:0]  staged_slot [NUM_STREAMS];

  logic        event_rssi_write;
  logic        event_frame_write;
  logic [23:0] event_crc;
  logic [6:0]  event_shape;
  logic [2:0]  event_staged;

  logic        data_frame_write;
  logic [23:0] data_crc;
  logic [6:0]  data_shape;
  logic [2:0]  data_staged;

  // one write port; the data path holds its write while the event path writes
  logic        frame_write;
  logic [5:0]  write_stream;
  logic [23:0] write_crc;
  logic [6:0]  write_shape;
  logic [2:0]  write_staged;

  logic [5:0]  ev2_stream;
  logic [7:0]  ev2_event_rssi;
  logic [5:0]  data_stream;

  assign frame_write = event_frame_write || data_frame_write;
  assign write_stream = event_frame_write ? ev2_stream : data_stream;
  assign write_crc = event_frame_write ? event_crc : data_crc;
  assign write_shape = event_frame_write ? event_shape : data_shape;
  assign write_staged = event_frame_write ? event_staged : data_staged;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic        rssi_clk;
    logic        frame_clk;
    logic [7:0]  rssi;
    logic [23:0] crc;
    logic [6:0]  shape;
    logic [2:0]  staged;

    demod_clock_gate u_rssi_gate (
      .clk         (clk),
      .enable      (event_rssi_write && ev2_stream == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (rssi_clk)
    );

    demod_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_write && write_stream == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge rssi_clk) begin
      rssi <= ev2_event_rssi;
    end

    always_ff @(posedge frame_clk) begin
      crc <= write_crc;
      shape <= write_shape;
      staged <= write_staged;
    end

    assign rssi_slot[s] = rssi;
    assign crc_slot[s] = crc;
    assign shape_slot[s] = shape;
    assign staged_slot[s] = staged;
  end

  // One read port, shared by the event path and the data path. Events cannot wait, so the
  // data path loads its stream only in a cycle without an event.
  logic       ev1_valid;
  logic [5:0] ev1_stream;
  logic [5:0] read_stream;

  assign read_stream = ev1_valid ? ev1_stream : data_stream;

  // ======================================================================
  // EVENT PATH
  // ======================================================================

  logic [2:0]  ev1_kind;
  logic [7:0]  ev1_rssi;
  logic [31:0] ev1_timestamp;
  logic        ev1_format;
  logic        ev1_s2;
  logic [7:0]  ev1_channel;
  logic [3:0]  ev1_symbol;
  logic        ev1_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev1_valid <= 1'b0;
    end else begin
      ev1_valid <= frame_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev1_stream <= frame_event_stream;
    ev1_kind <= frame_event_kind;
    ev1_rssi <= frame_event_rssi;
    ev1_timestamp <= frame_event_timestamp;
    ev1_format <= frame_event_format;
    ev1_s2 <= frame_event_s2;
    ev1_channel <= frame_event_channel;
    ev1_symbol <= frame_event_symbol;
    ev1_last <= frame_event_last;
  end

  logic        ev2_valid;
  logic [2:0]  ev2_kind;
  logic [31:0] ev2_timestamp;
  logic        ev2_format;
  logic        ev2_s2;
  logic [7:0]  ev2_channel;
  logic [3:0]  ev2_symbol;
  logic        ev2_last;
  logic [7:0]  ev2_rssi;
  logic [15:0] ev2_crc;
  logic [6:0]  ev2_shape;
  logic [2:0]  ev2_staged;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev2_valid <= 1'b0;
    end else begin
      ev2_valid <= ev1_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev2_stream <= ev1_stream;
    ev2_kind <= ev1_kind;
    ev2_event_rssi <= ev1_rssi;
    ev2_timestamp <= ev1_timestamp;
    ev2_format <= ev1_format;
    ev2_s2 <= ev1_s2;
    ev2_channel <= ev1_channel;
    ev2_symbol <= ev1_symbol;
    ev2_last <= ev1_last;
    ev2_rssi <= rssi_slot[read_stream];
    ev2_crc <= crc_slot[read_stream][15:0];
    ev2_shape <= shape_slot[read_stream];
    ev2_staged <= staged_slot[read_stream];
  end

  // 802.15.4 symbols, low nibble first
  logic        nibble_held;
  logic [3:0]  held_nibble;
  logic        phr_seen;
  logic        length_ok;
  logic [7:0]  symbol_byte;
  logic        phr_length_ok;
  logic [15:0] crc16_next;
  logic        byte_done;
  logic [1:0]  symbol_stage_kind;
  logic        symbol_crc_error;
  logic        lost;

  assign {length_ok, phr_seen, held_nibble, nibble_held} = ev2_shape;
  assign symbol_byte = {ev2_symbol, held_nibble};
  assign phr_length_ok = symbol_byte[6:0] >= 7'd2;
  assign crc16_next = phr_seen ? crc16_byte(ev2_crc, symbol_byte) : ev2_crc;
  assign byte_done = ev2_valid && ev2_kind == FRAME_EVENT_SYMBOL && nibble_held;
  assign lost = ev2_valid && ev2_kind == FRAME_EVENT_LOST;
  assign symbol_crc_error = crc16_next != 16'd0 || !(phr_seen ? length_ok : phr_length_ok);

  always_comb begin
    if (ev2_last) begin
      symbol_stage_kind = STAGE_FINAL;
    end else if (ev2_staged == 3'd7) begin
      symbol_stage_kind = STAGE_BEAT;
    end else begin
      symbol_stage_kind = STAGE_WRITE;
    end
  end

  // LE whitening start value
  logic [6:0] header_seed;

  demod_whitening_seed u_header_seed (
    .stream (ev2_stream),
    .seed   (header_seed)
  );

  // state writes of the event path
  assign event_rssi_write = ev2_valid && ev2_kind == FRAME_EVENT_ACQUIRE;
  assign event_frame_write = ev2_valid && (ev2_kind == FRAME_EVENT_HEADER || ev2_kind == FRAME_EVENT_SYMBOL);

  always_comb begin
    if (ev2_kind == FRAME_EVENT_HEADER) begin
      event_crc = ev2_format ? 24'd0 : crc_init;
      event_shape = ev2_format ? 7'd0 : header_seed;
      event_staged = 3'd0;
    end else if (!nibble_held) begin
      event_crc = {8'd0, ev2_crc};
      event_shape = {length_ok, phr_seen, ev2_symbol, 1'b1};
      event_staged = ev2_staged;
    end else begin
      event_crc = {8'd0, crc16_next};
      event_shape = {phr_seen ? length_ok : phr_length_ok, 1'b1, 4'd0, 1'b0};
      event_staged = (symbol_stage_kind == STAGE_WRITE) ? ev2_staged + 3'd1 : 3'd0;
    end
  end

  // header beat
  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_beat_valid <= 1'b0;
    end else begin
      header_beat_valid <= ev2_valid && ev2_kind == FRAME_EVENT_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    header_beat_stream <= ev2_stream;
    header_beat_data <= {8'd0, ev2_channel, 6'd0, ev2_s2 && !ev2_format, ev2_format, ev2_rssi, ev2_timestamp};
  end

  // ======================================================================
  // DATA PATH
  // ======================================================================

  typedef enum logic [1:0] {
    DATA_IDLE,
    DATA_LOAD,
    DATA_BYTE,
    DATA_EMIT
  } data_state_t;

  data_state_t data_state;
  logic        data_flush;
  logic [39:0] data_bits;
  logic [2:0]  data_bytes;
  logic [2:0]  data_index;
  logic [63:0] data_staged_word;
  logic [23:0] data_crc_value;
  logic [6:0]  data_whitening;
  logic [2:0]  data_staged_count;
  logic [39:0] data_new_bytes;
  logic [7:0]  dewhitened;
  logic [6:0]  whitening_next;
  logic [23:0] crc24_next;
  logic        data_post;
  logic        data_post_blocked;
  logic        event_post;
  logic        emit_take_data;

  demod_whitening_byte u_dewhiten (
    .state_in  (data_whitening),
    .data_in   (data_bits[7:0]),
    .data_out  (dewhitened),
    .state_out (whitening_next)
  );

  assign crc24_next = crc24_byte(data_crc_value, dewhitened);
  assign event_post = byte_done || lost;
  assign data_post_blocked = event_post || event_frame_write;
  assign data_post = data_state == DATA_BYTE && !data_flush && !data_post_blocked;
  assign release_ready = data_state == DATA_IDLE;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_state <= DATA_IDLE;
    end else begin
      case (data_state)
        DATA_IDLE: begin
          if (release_valid) begin
            data_state <= DATA_LOAD;
          end
        end
        DATA_LOAD: begin
          if (!ev1_valid) begin
            data_state <= (data_bytes == 3'd0) ? DATA_EMIT : DATA_BYTE;
          end
        end
        DATA_BYTE: begin
          if (data_flush) begin
            if (data_index + 3'd1 == data_bytes) begin
              data_state <= DATA_EMIT;
            end
          end else if (!data_post_blocked) begin
            data_state <= DATA_IDLE;
          end
        end
        default: begin
          if (emit_take_data) begin
            data_state <= DATA_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (data_state)
      DATA_IDLE: begin
        data_stream <= release_stream;
        data_flush <= release_flush;
        data_bits <= release_bits;
        data_bytes <= release_bytes;
        data_staged_word <= release_staged;
        data_index <= '0;
        data_new_bytes <= '0;
      end
      DATA_LOAD: begin
        data_crc_value <= crc_slot[read_stream];
        data_whitening <= shape_slot[read_stream];
        data_staged_count <= staged_slot[read_stream];
      end
      DATA_BYTE: begin
        if (data_flush) begin
          data_crc_value <= crc24_next;
          data_whitening <= whitening_next;
          data_bits <= {8'd0, data_bits[39:8]};
          // constant selects only, for the same reason as the traceback merge
          for (int j = 0; j < 5; j++) begin
            if (data_index == 3'(j)) begin
              data_new_bytes[8*j +: 8] <= dewhitened;
            end
          end
          data_index <= data_index + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // state writes of the data path
  assign data_frame_write = data_post;
  assign data_crc = crc24_next;
  assign data_shape = whitening_next;
  assign data_staged = (data_staged_count == 3'd7) ? 3'd0 : data_staged_count + 3'd1;

  // Staged-byte requests; the event path goes first. A lost signal reads back what is staged,
  // so those bytes still leave ahead of the closing beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_post_valid <= 1'b0;
    end else begin
      stage_post_valid <= event_post || data_post;
    end
  end

  always_ff @(posedge clk) begin
    if (lost) begin
      stage_post_stream <= ev2_stream;
      stage_post_kind <= STAGE_CLOSE;
      stage_post_byte <= symbol_byte;
      stage_post_lane <= ev2_staged;
      stage_post_status <= STATUS_SIGNAL_LOST;
    end else if (event_post) begin
      stage_post_stream <= ev2_stream;
      stage_post_kind <= symbol_stage_kind;
      stage_post_byte <= symbol_byte;
      stage_post_lane <= ev2_staged;
      stage_post_status <= symbol_crc_error ? STATUS_CRC_BAD : STATUS_CRC_OK;
    end else begin
      stage_post_stream <= data_stream;
      stage_post_kind <= (data_staged_count == 3'd7) ? STAGE_BEAT : STAGE_WRITE;
      stage_post_byte <= dewhitened;
      stage_post_lane <= data_staged_count;
      stage_post_status <= STATUS_CRC_OK;
    end
  end

  // ======================================================================
  // BEAT EMITTER
  // ======================================================================

  // A job is up to twelve frame bytes plus an optional closing beat. Staged words coming
  // back from the macro go first; a flush waits in DATA_EMIT.
  logic         emit_busy;
  logic [5:0]   emit_stream;
  logic [103:0] emit_line;
  logic [3:0]   emit_total;
  logic         emit_final;
  logic [1:0]   emit_status;
  logic         emit_take_return;
  logic [103:0] return_line;
  logic [103:0] flush_line;
  logic [3:0]   flush_total;
  logic [3:0]   emit_remaining;

  assign emit_take_return = !emit_busy && stage_return_valid;
  assign emit_take_data = !emit_busy && !stage_return_valid && data_state == DATA_EMIT;
  assign stage_return_ready = !emit_busy;
  assign flush_total = 4'(data_staged_count) + 4'(data_bytes);
  assign emit_remaining = (emit_total > 4'd8) ? emit_total - 4'd8 : 4'd0;

  always_comb begin
    return_line = '0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < stage_return_count) begin
        return_line[8*i +: 8] = stage_return_word[8*i +: 8];
      end
    end
  end

  always_comb begin
    flush_line = '0;
    for (int i = 0; i < 13; i++) begin
      if (i < int'(data_staged_count)) begin
        flush_line[8*i +: 8] = data_staged_word[8*(i % 8) +: 8];
      end else if (i - int'(data_staged_count) < int'(data_bytes)) begin
        flush_line[8*i +: 8] = data_new_bytes[8*((i - int'(data_staged_count)) % 5) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      emit_busy <= 1'b0;
    end else if (emit_take_return || emit_take_data) begin
      emit_busy <= 1'b1;
    end else if (emit_busy && (emit_total == 4'd0 || (emit_remaining == 4'd0 && !emit_final))) begin
      emit_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_take_return) begin
      emit_stream <= stage_return_stream;
      emit_line <= return_line;
      emit_total <= stage_return_count;
      emit_final <= stage_return_final;
      emit_status <= stage_return_status;
    end else if (emit_take_data) begin
      emit_stream <= data_stream;
      emit_line <= flush_line;
      emit_total <= flush_total;
      emit_final <= 1'b1;
      emit_status <= (data_crc_value != 24'd0) ? STATUS_CRC_BAD : STATUS_CRC_OK;
    end else if (emit_busy) begin
      emit_line <= {64'd0, emit_line[103:64]};
      emit_total <= emit_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_beat_valid <= 1'b0;
    end else begin
      data_beat_valid <= emit_busy && (emit_total != 4'd0 || emit_final);
    end
  end

  always_ff @(posedge clk) begin
    data_beat_stream <= emit_stream;
    data_beat_closing <= emit_total == 4'd0;
    if (emit_total == 4'd0) begin
      data_beat_data <= {62'd0, emit_status};
      data_beat_last_byte <= 3'd0;
    end else begin
      data_beat_data <= emit_line[63:0];
      data_beat_last_byte <= (emit_total >= 4'd8) ? 3'd7 : 3'(emit_total - 4'd1);
    end
  end

  // Events of one stream are far apart, so a state read never misses a write still in flight
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      if (ev1_valid && (event_frame_write || event_rssi_write)) begin
        assert (ev1_stream != ev2_stream);
      end
      if (event_frame_write && data_state == DATA_BYTE) begin
        assert (ev2_stream != data_stream);
      end
      if (ev2_valid && ev2_kind == FRAME_EVENT_SYMBOL && ev2_last) begin
        assert (nibble_held);
      end
    end
  end

endmodule
