module backend_tb;
  import demod_pkg::*;

  localparam string VECTORS = "build/unit_backend/";
  localparam int ROUND_CYCLES = 768;

  // what the output FIFO may do with a frame
  localparam int OUTCOME_COMPLETE = 0;
  localparam int OUTCOME_LENIENT = 1;     // may be refused or aborted
  localparam int OUTCOME_REFUSED = 2;

  // ======================================================================
  // CLOCK AND RESET
  // ======================================================================

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    core_reset <= !core_rst_n;
  end

  // ======================================================================
  // UNITS UNDER TEST
  // ======================================================================

  logic        acs_in_valid = 1'b0;
  logic [79:0] acs_in_metrics = '0;
  logic [5:0]  acs_in_lambda0 = '0;
  logic [5:0]  acs_in_lambda1 = '0;
  logic [5:0]  acs_in_sideband = '0;
  logic        acs_out_valid;
  logic [79:0] acs_out_metrics;
  logic [7:0]  acs_out_survivors;
  logic [2:0]  acs_out_best_state;
  logic        acs_out_decision;
  logic        acs_out_expected_c0;
  logic        acs_out_expected_c1;
  logic [5:0]  acs_out_sideband;

  demod_viterbi_acs #(
    .SIDEBAND_WIDTH (6)
  ) u_acs (
    .clk             (clk),
    .in_valid        (acs_in_valid),
    .in_metrics      (acs_in_metrics),
    .in_lambda0      (acs_in_lambda0),
    .in_lambda1      (acs_in_lambda1),
    .in_sideband     (acs_in_sideband),
    .out_valid       (acs_out_valid),
    .out_metrics     (acs_out_metrics),
    .out_survivors   (acs_out_survivors),
    .out_best_state  (acs_out_best_state),
    .out_decision    (acs_out_decision),
    .out_expected_c0 (acs_out_expected_c0),
    .out_expected_c1 (acs_out_expected_c1),
    .out_sideband    (acs_out_sideband)
  );

  logic [31:0] access_address = '0;
  logic [23:0] crc_init = '0;

  logic        survivor_valid = 1'b0;
  logic [5:0]  survivor_stream = '0;
  logic [11:0] survivor_step = '0;
  logic [7:0]  survivor_byte = '0;
  logic        traceback_valid = 1'b0;
  logic [5:0]  traceback_stream = '0;
  logic [1:0]  traceback_kind = '0;
  logic [11:0] traceback_step = '0;
  logic [2:0]  traceback_state = '0;
  logic [11:0] traceback_first = '0;
  logic [5:0]  result_stream = '0;
  logic        result_clear = 1'b0;
  logic        result_valid;
  logic        result_access_match;
  logic [1:0]  result_coding;
  logic [7:0]  result_length;

  logic        stage_post_valid;
  logic [5:0]  stage_post_stream;
  logic [1:0]  stage_post_kind;
  logic [7:0]  stage_post_byte;
  logic [2:0]  stage_post_lane;
  logic [1:0]  stage_post_status;
  logic        stage_return_valid;
  logic        stage_return_ready;
  logic [5:0]  stage_return_stream;
  logic [63:0] stage_return_word;
  logic [3:0]  stage_return_count;
  logic        stage_return_final;
  logic [1:0]  stage_return_status;
  logic        release_valid;
  logic        release_ready;
  logic [5:0]  release_stream;
  logic        release_flush;
  logic [39:0] release_bits;
  logic [2:0]  release_bytes;
  logic [63:0] release_staged;

  demod_traceback u_traceback (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .access_address         (access_address),
    .survivor_valid         (survivor_valid),
    .survivor_stream        (survivor_stream),
    .survivor_step          (survivor_step),
    .survivor_byte          (survivor_byte),
    .traceback_valid        (traceback_valid),
    .traceback_stream       (traceback_stream),
    .traceback_kind         (traceback_kind),
    .traceback_step         (traceback_step),
    .traceback_state        (traceback_state),
    .traceback_first        (traceback_first),
    .result_stream          (result_stream),
    .result_clear           (result_clear),
    .result_valid           (result_valid),
    .result_access_match    (result_access_match),
    .result_coding          (result_coding),
    .result_length          (result_length),
    .stage_post_valid       (stage_post_valid),
    .stage_post_stream      (stage_post_stream),
    .stage_post_kind        (stage_post_kind),
    .stage_post_byte        (stage_post_byte),
    .stage_post_lane        (stage_post_lane),
    .stage_post_status      (stage_post_status),
    .stage_return_valid     (stage_return_valid),
    .stage_return_ready     (stage_return_ready),
    .stage_return_stream    (stage_return_stream),
    .stage_return_word      (stage_return_word),
    .stage_return_count     (stage_return_count),
    .stage_return_final     (stage_return_final),
    .stage_return_status    (stage_return_status),
    .release_valid          (release_valid),
    .release_ready          (release_ready),
    .release_stream         (release_stream),
    .release_flush          (release_flush),
    .release_bits           (release_bits),
    .release_bytes          (release_bytes),
    .release_staged         (release_staged)
  );

  logic        frame_event_valid = 1'b0;
  logic [5:0]  frame_event_stream = '0;
  logic [2:0]  frame_event_kind = '0;
  logic [7:0]  frame_event_rssi = '0;
  logic [31:0] frame_event_timestamp = '0;
  logic        frame_event_format = 1'b0;
  logic        frame_event_s2 = 1'b0;
  logic [7:0]  frame_event_channel = '0;
  logic [3:0]  frame_event_symbol = '0;
  logic        frame_event_last = 1'b0;

  logic        header_beat_valid;
  logic [5:0]  header_beat_stream;
  logic [63:0] header_beat_data;
  logic        data_beat_valid;
  logic [5:0]  data_beat_stream;
  logic        data_beat_closing;
  logic [63:0] data_beat_data;
  logic [2:0]  data_beat_last_byte;

  demod_frame_assembler u_frame (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .crc_init               (crc_init),
    .frame_event_valid      (frame_event_valid),
    .frame_event_stream     (frame_event_stream),
    .frame_event_kind       (frame_event_kind),
    .frame_event_rssi       (frame_event_rssi),
    .frame_event_timestamp  (frame_event_timestamp),
    .frame_event_format     (frame_event_format),
    .frame_event_s2         (frame_event_s2),
    .frame_event_channel    (frame_event_channel),
    .frame_event_symbol     (frame_event_symbol),
    .frame_event_last       (frame_event_last),
    .release_valid          (release_valid),
    .release_ready          (release_ready),
    .release_stream         (release_stream),
    .release_flush          (release_flush),
    .release_bits           (release_bits),
    .release_bytes          (release_bytes),
    .release_staged         (release_staged),
    .stage_return_valid     (stage_return_valid),
    .stage_return_ready     (stage_return_ready),
    .stage_return_stream    (stage_return_stream),
    .stage_return_word      (stage_return_word),
    .stage_return_count     (stage_return_count),
    .stage_return_final     (stage_return_final),
    .stage_return_status    (stage_return_status),
    .stage_post_valid       (stage_post_valid),
    .stage_post_stream      (stage_post_stream),
    .stage_post_kind        (stage_post_kind),
    .stage_post_byte        (stage_post_byte),
    .stage_post_lane        (stage_post_lane),
    .stage_post_status      (stage_post_status),
    .header_beat_valid      (header_beat_valid),
    .header_beat_stream     (header_beat_stream),
    .header_beat_data       (header_beat_data),
    .data_beat_valid        (data_beat_valid),
    .data_beat_stream       (data_beat_stream),
    .data_beat_closing      (data_beat_closing),
    .data_beat_data         (data_beat_data),
    .data_beat_last_byte    (data_beat_last_byte)
  );

  logic        abort_strobe;
  logic        frame_done_strobe;
  logic        frame_tvalid;
  logic        frame_tready = 1'b0;
  logic [63:0] frame_tdata;
  logic [7:0]  frame_tkeep;
  logic        frame_tlast;
  logic [5:0]  frame_tid;
  logic [1:0]  frame_tuser;

  demod_output_fifo u_output_fifo (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .header_beat_valid   (header_beat_valid),
    .header_beat_stream  (header_beat_stream),
    .header_beat_data    (header_beat_data),
    .data_beat_valid     (data_beat_valid),
    .data_beat_stream    (data_beat_stream),
    .data_beat_closing   (data_beat_closing),
    .data_beat_data      (data_beat_data),
    .data_beat_last_byte (data_beat_last_byte),
    .abort_strobe        (abort_strobe),
    .frame_done_strobe   (frame_done_strobe),
    .frame_tvalid        (frame_tvalid),
    .frame_tready        (frame_tready),
    .frame_tdata         (frame_tdata),
    .frame_tkeep         (frame_tkeep),
    .frame_tlast         (frame_tlast),
    .frame_tid           (frame_tid),
    .frame_tuser         (frame_tuser)
  );

  // ======================================================================
  // VECTORS
  // ======================================================================

  int errors = 0;
  int phase = 0;
  longint unsigned cycle = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR phase %0d cycle %0d: %s", phase, cycle, message);
    end
  endtask

  function automatic int open_vectors(input string name);
    int handle;
    handle = $fopen({VECTORS, name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s%s, run tb/unit/gen_backend.py first", VECTORS, name);
    end
    return handle;
  endfunction

  // trellis steps, keyed by round * 64 + stream
  typedef struct {
    bit          acs;
    int          step;
    int          init;
    int          init_state;
    logic [5:0]  lambda0;
    logic [5:0]  lambda1;
    int          request;
    int          request_step;
    int          first;
    logic [79:0] metrics;
    logic [7:0]  survivors;
    int          best;
  } step_t;

  step_t step_table [int];

  typedef struct {
    int  kind;
    bit  match;
    int  coding;
    int  length;
  } result_t;

  result_t result_table [int];

  typedef struct {
    int          phase;
    longint      cycle;
    int          kind;
    int          stream;
    int          rssi;
    longint      timestamp;
    int          zigbee;
    int          s2;
    int          channel;
    int          symbol;
    int          last;
  } event_t;

  event_t events [$];

  // expected frames
  int          frame_phase [$];
  int          frame_outcome [$];
  int          frame_first [$];
  int          frame_beats [$];
  int          beat_kind [$];
  logic [7:0]  beat_keep [$];
  logic [63:0] beat_data [$];
  int          tid_frames [48][256];
  int          tid_frame_count [48];

  longint phase2_length;
  int     phase2_rounds;
  longint reserve_low_start;
  longint reserve_low_end;
  longint trickle_start;
  longint trickle_end;
  longint wait_low_start;
  longint wait_low_end;
  int     refused_expected = 0;

  task automatic load_vectors();
    int handle;
    int count;
    int round_index;
    int stream;
    step_t entry;
    result_t result;
    event_t item;
    int frame_count;
    int tag;
    int beats;
    int outcome;
    int kind;
    logic [7:0] keep;
    logic [63:0] data;
    longint unsigned aa;
    longint unsigned init_value;
    int acs_flag;

    handle = open_vectors("le_steps.txt");
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d %h %h %d\n", round_index, stream, acs_flag,
                      entry.step, entry.init, entry.init_state, entry.lambda0, entry.lambda1, entry.request,
                      entry.request_step, entry.first, entry.metrics, entry.survivors, entry.best);
      if (count == 14) begin
        entry.acs = acs_flag != 0;
        step_table[round_index * 64 + stream] = entry;
      end
    end
    $fclose(handle);

    handle = open_vectors("le_results.txt");
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d %d %d %d\n", round_index, stream, result.kind, result.match,
                      result.coding, result.length);
      if (count == 6) begin
        result_table[round_index * 64 + stream] = result;
      end
    end
    $fclose(handle);

    handle = open_vectors("events.txt");
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d\n", item.phase, item.cycle, item.kind, item.stream,
                      item.rssi, item.timestamp, item.zigbee, item.s2, item.channel, item.symbol, item.last);
      if (count == 11) begin
        events.push_back(item);
      end
    end
    $fclose(handle);

    handle = open_vectors("frames.txt");
    frame_count = 0;
    while (!$feof(handle)) begin
      count = $fscanf(handle, "FRAME %d %d %d %d\n", round_index, tag, beats, outcome);
      if (count != 4) begin
        break;
      end
      frame_phase.push_back(round_index);
      frame_outcome.push_back(outcome);
      if (outcome == OUTCOME_REFUSED) begin
        refused_expected++;
      end
      frame_first.push_back(beat_kind.size());
      frame_beats.push_back(beats);
      tid_frames[tag][tid_frame_count[tag]] = frame_count;
      tid_frame_count[tag]++;
      for (int b = 0; b < beats; b++) begin
        count = $fscanf(handle, "%d %h %h\n", kind, keep, data);
        beat_kind.push_back(kind);
        beat_keep.push_back(keep);
        beat_data.push_back(data);
      end
      frame_count++;
    end
    $fclose(handle);

    handle = open_vectors("control.txt");
    count = $fscanf(handle, "%d %d %d %d\n", aa, init_value, phase2_length, phase2_rounds);
    count = $fscanf(handle, "%d %d %d %d %d %d\n", reserve_low_start, reserve_low_end, trickle_start, trickle_end,
                    wait_low_start, wait_low_end);
    $fclose(handle);
    access_address = aa[31:0];
    crc_init = init_value[23:0];
    $display("loaded %0d trellis steps, %0d events, %0d frames", step_table.size(), events.size(), frame_count);
  endtask

  // ======================================================================
  // FRAME STREAM MONITOR
  // ======================================================================

  int          ready_mode = 0;        // 0 random, 1 high, 2 low, 3 high one cycle in 64
  logic [15:0] ready_lfsr = 16'hACE1;
  int          tid_position [48];
  bit          tid_open [48];
  int          tid_beat [48];
  int          observed_beats = 0;
  int          skipped_frames [3];       // by outcome
  int          aborted_frames [3];
  int          aborted_by_prefix [4];    // by payload beats sent before the abort
  int          completed_frames = 0;
  int          abort_strobes = 0;
  int          frame_done_strobes = 0;
  int          status_closings = 0;
  bit          was_stalled = 1'b0;
  logic [63:0] stalled_data;
  logic [5:0]  stalled_tid;

  task automatic observe(input logic [5:0] tid, input logic [1:0] user, input logic last, input logic [7:0] keep,
                         input logic [63:0] data);
    int frame;
    int index;
    int found;
    observed_beats++;
    if (last != (user == BEAT_CLOSING)) begin
      error($sformatf("tid %0d: tlast %0d on beat kind %0d", tid, last, user));
    end
    if (user != BEAT_PAYLOAD && keep != 8'h00) begin
      error($sformatf("tid %0d: tkeep %h on a header or closing beat", tid, keep));
    end
    if (user == BEAT_HEADER) begin
      if (tid_open[tid]) begin
        error($sformatf("tid %0d: header while a frame is open", tid));
      end
      found = -1;
      for (int p = tid_position[tid]; p < tid_frame_count[tid]; p++) begin
        frame = tid_frames[tid][p];
        if (beat_data[frame_first[frame]] == data) begin
          found = p;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("tid %0d: unexpected header %h", tid, data));
        return;
      end
      for (int p = tid_position[tid]; p < found; p++) begin
        frame = tid_frames[tid][p];
        skipped_frames[frame_outcome[frame]]++;
      end
      if (frame_outcome[tid_frames[tid][found]] == OUTCOME_REFUSED) begin
        error($sformatf("tid %0d: header %h of a frame the FIFO must refuse", tid, data));
      end
      tid_position[tid] = found;
      tid_open[tid] = 1'b1;
      tid_beat[tid] = 1;
      return;
    end
    if (!tid_open[tid]) begin
      error($sformatf("tid %0d: beat kind %0d outside a frame", tid, user));
      return;
    end
    frame = tid_frames[tid][tid_position[tid]];
    index = frame_first[frame] + tid_beat[tid];
    if (user == BEAT_PAYLOAD) begin
      if (tid_beat[tid] >= frame_beats[frame] - 1 || beat_kind[index] != BEAT_PAYLOAD
          || beat_keep[index] != keep || beat_data[index] != data) begin
        error($sformatf("tid %0d: payload %h keep %h, expected %h keep %h", tid, data, keep,
                        beat_data[index], beat_keep[index]));
      end
      tid_beat[tid]++;
      return;
    end
    if (data[1:0] <= STATUS_CRC_BAD) begin
      status_closings++;
    end
    if (data[1:0] == STATUS_FIFO_FULL && data[63:2] == '0) begin
      aborted_frames[frame_outcome[frame]]++;
      if (tid_beat[tid] >= frame_beats[frame] - 1) begin
        error($sformatf("tid %0d: status 2 after all %0d payload beats", tid, tid_beat[tid] - 1));
      end else begin
        aborted_by_prefix[(tid_beat[tid] > 4) ? 3 : tid_beat[tid] - 1]++;
      end
    end else if (tid_beat[tid] != frame_beats[frame] - 1 || beat_data[index] != data) begin
      error($sformatf("tid %0d: closing %h after %0d beats, expected %h after %0d", tid, data, tid_beat[tid],
                      beat_data[index], frame_beats[frame] - 1));
    end else begin
      completed_frames++;
    end
    tid_open[tid] = 1'b0;
    tid_position[tid]++;
  endtask

  always @(negedge clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: frame_tready = ready_lfsr[1:0] != 2'b00;
      1: frame_tready = 1'b1;
      3: frame_tready = ready_lfsr[5:0] == 6'd0;
      default: frame_tready = 1'b0;
    endcase
    if (core_rst_n) begin
      if (was_stalled && (!frame_tvalid || frame_tdata != stalled_data || frame_tid != stalled_tid)) begin
        error("beat changed or withdrawn before its transfer");
      end
      if (frame_tvalid && frame_tready) begin
        observe(frame_tid, frame_tuser, frame_tlast, frame_tkeep, frame_tdata);
      end
      was_stalled = frame_tvalid && !frame_tready;
      stalled_data = frame_tdata;
      stalled_tid = frame_tid;
      if (abort_strobe && !core_reset) begin
        abort_strobes++;
      end
      if (frame_done_strobe && !core_reset) begin
        frame_done_strobes++;
      end
    end else begin
      was_stalled = 1'b0;
    end
  end

  // ======================================================================
  // STIMULUS HELPERS
  // ======================================================================

  int event_index = 0;

  task automatic drive_events(input longint now);
    frame_event_valid = 1'b0;
    while (event_index < events.size() && events[event_index].phase < phase) begin
      event_index++;
    end
    if (event_index < events.size() && events[event_index].phase == phase && events[event_index].cycle == now) begin
      frame_event_valid = 1'b1;
      frame_event_stream = 6'(events[event_index].stream);
      frame_event_kind = 3'(events[event_index].kind);
      frame_event_rssi = 8'(events[event_index].rssi);
      frame_event_timestamp = 32'(events[event_index].timestamp);
      frame_event_format = events[event_index].zigbee != 0;
      frame_event_s2 = events[event_index].s2 != 0;
      frame_event_channel = 8'(events[event_index].channel);
      frame_event_symbol = 4'(events[event_index].symbol);
      frame_event_last = events[event_index].last != 0;
      event_index++;
    end
  endtask

  function automatic bit back_end_idle();
    return u_traceback.survivor_pending == '0 && u_traceback.request_pending == '0
        && u_traceback.stage_pending == '0 && u_traceback.svc_left == '0 && !u_traceback.tag_access.valid
        && !u_traceback.tag_output.valid && !u_traceback.tag_data.valid && !u_traceback.walk_valid
        && !u_traceback.finish_valid && u_traceback.release_count == '0 && !u_traceback.stage_return_valid
        && u_frame.data_state == u_frame.DATA_IDLE && !u_frame.emit_busy && !u_frame.ev1_valid
        && !u_frame.ev2_valid && !u_frame.stage_post_valid && !survivor_valid && !traceback_valid;
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(back_end_idle() && !frame_tvalid && u_output_fifo.fifo_count == '0
                                && u_output_fifo.closing_pending == '0 && !header_beat_valid
                                && !data_beat_valid)) begin
      @(negedge clk);
      cycle++;
      waited++;
    end
    if (waited >= limit) begin
      error("back end did not drain");
    end
  endtask

  task automatic clear_inputs();
    acs_in_valid = 1'b0;
    survivor_valid = 1'b0;
    traceback_valid = 1'b0;
    result_clear = 1'b0;
    frame_event_valid = 1'b0;
  endtask

  // ======================================================================
  // ADD-COMPARE-SELECT AGAINST THE REFERENCE
  // ======================================================================

  task automatic run_acs();
    int handle;
    int count;
    int checked;
    logic [79:0] metrics [$];
    logic [5:0]  lambda0 [$];
    logic [5:0]  lambda1 [$];
    logic [79:0] expect_metrics [$];
    logic [7:0]  expect_survivors [$];
    int          expect_best [$];
    int          expect_c0 [$];
    int          expect_c1 [$];
    int          check_best [$];
    logic [79:0] m;
    logic [5:0]  l0;
    logic [5:0]  l1;
    logic [79:0] em;
    logic [7:0]  es;
    int          eb;
    int          e0;
    int          e1;
    int          cb;
    int          index;

    phase = 1;
    handle = open_vectors("acs_vectors.txt");
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h %d %d %h %h %d %d %d %d\n", m, l0, l1, em, es, eb, e0, e1, cb);
      if (count == 9) begin
        metrics.push_back(m);
        lambda0.push_back(l0);
        lambda1.push_back(l1);
        expect_metrics.push_back(em);
        expect_survivors.push_back(es);
        expect_best.push_back(eb);
        expect_c0.push_back(e0);
        expect_c1.push_back(e1);
        check_best.push_back(cb);
      end
    end
    $fclose(handle);

    checked = 0;
    for (int k = 0; k < metrics.size() + 2; k++) begin
      @(negedge clk);
      cycle++;
      if (k >= 2) begin
        index = k - 2;
        if (!acs_out_valid || acs_out_sideband != 6'(index % 64)) begin
          error("add-compare-select output missing or out of order");
        end else if (acs_out_metrics != expect_metrics[index] || acs_out_survivors != expect_survivors[index]) begin
          error($sformatf("vector %0d: metrics %h survivors %h, expected %h %h", index, acs_out_metrics,
                          acs_out_survivors, expect_metrics[index], expect_survivors[index]));
        end else if (check_best[index] != 0
                     && (int'(acs_out_best_state) != expect_best[index] || acs_out_decision != acs_out_best_state[2]
                         || int'(acs_out_expected_c0) != expect_c0[index]
                         || int'(acs_out_expected_c1) != expect_c1[index])) begin
          error($sformatf("vector %0d: best %0d c %0d%0d, expected %0d c %0d%0d", index, acs_out_best_state,
                          acs_out_expected_c0, acs_out_expected_c1, expect_best[index], expect_c0[index],
                          expect_c1[index]));
        end else begin
          checked++;
        end
      end
      if (k < metrics.size()) begin
        acs_in_valid = 1'b1;
        acs_in_metrics = metrics[k];
        acs_in_lambda0 = lambda0[k];
        acs_in_lambda1 = lambda1[k];
        acs_in_sideband = 6'(k % 64);
      end else begin
        acs_in_valid = 1'b0;
      end
    end
    $display("add-compare-select: %0d of %0d vectors match", checked, metrics.size());
  endtask

  // ======================================================================
  // LE BLOCKS ON 40 STREAMS, 802.15.4 FRAMES ALONGSIDE
  // ======================================================================

  logic [79:0] stream_metrics [40];
  int          acs_key [64];
  longint      request_due [40];
  int          request_key [40];
  logic [2:0]  request_state [40];
  int          result_checks = 0;
  int          drain_worst = 0;
  int          drain_worst_round = 0;

  task automatic run_le();
    longint round_start;
    int     round_index;
    int     slot;
    int     key;
    int     stream;
    step_t  entry;
    bit     round_busy;
    bit     drained;

    phase = 2;
    ready_mode = 0;
    for (int s = 0; s < 40; s++) begin
      request_due[s] = -1;
    end
    round_busy = 1'b0;
    drained = 1'b1;
    round_start = 0;
    for (longint now = 0; now < phase2_length; now++) begin
      @(negedge clk);
      cycle++;
      clear_inputs();
      round_index = int'(now / ROUND_CYCLES);
      slot = int'(now % ROUND_CYCLES);

      // drain time of the previous round's burst
      if (slot == 0) begin
        round_start = now;
        drained = 1'b0;
      end
      if (!drained && slot > 48 && back_end_idle()) begin
        drained = 1'b1;
        if (slot > 200) begin
          $display("round %0d drained %0d cycles after its start", round_index, slot);
        end
        if (slot > drain_worst) begin
          drain_worst = slot;
          drain_worst_round = round_index;
        end
      end

      // add-compare-select results become survivors and tracebacks
      if (acs_out_valid) begin
        stream = int'(acs_out_sideband);
        entry = step_table[acs_key[stream]];
        if (acs_out_metrics != entry.metrics || acs_out_survivors != entry.survivors
            || int'(acs_out_best_state) != entry.best) begin
          error($sformatf("stream %0d step %0d: trellis output differs from the reference", stream, entry.step));
        end
        stream_metrics[stream] = acs_out_metrics;
        survivor_valid = 1'b1;
        survivor_stream = 6'(stream);
        survivor_step = 12'(entry.step);
        survivor_byte = acs_out_survivors;
        if (entry.request >= 0) begin
          request_due[stream] = now + 16;
          request_key[stream] = acs_key[stream];
          request_state[stream] = (entry.request <= 1) ? acs_out_best_state : 3'd0;
        end
      end

      // trellis step inputs
      if (slot < 40) begin
        key = round_index * 64 + slot;
        if (step_table.exists(key)) begin
          entry = step_table[key];
          if (entry.acs) begin
            acs_key[slot] = key;
            acs_in_valid = 1'b1;
            acs_in_lambda0 = entry.lambda0;
            acs_in_lambda1 = entry.lambda1;
            acs_in_sideband = 6'(slot);
            if (entry.init == 1) begin
              for (int n = 0; n < 8; n++) begin
                acs_in_metrics[10*n +: 10] = (n == entry.init_state) ? 10'd0 : 10'd64;
              end
            end else if (entry.init == 2) begin
              for (int n = 0; n < 8; n++) begin
                acs_in_metrics[10*n +: 10] = (n == 0) ? 10'd0 : 10'd64;
              end
            end else begin
              acs_in_metrics = stream_metrics[slot];
            end
          end else begin
            request_due[slot] = now + 19;
            request_key[slot] = key;
            request_state[slot] = 3'd0;
          end
        end
      end

      // traceback requests
      for (int s = 0; s < 40; s++) begin
        if (request_due[s] == now) begin
          entry = step_table[request_key[s]];
          traceback_valid = 1'b1;
          traceback_stream = 6'(s);
          traceback_kind = 2'(entry.request);
          traceback_step = 12'(entry.request_step);
          traceback_state = request_state[s];
          traceback_first = 12'(entry.first);
          request_due[s] = -1;
        end
      end

      // result registers, as the detector reads them
      if (slot >= 100 && slot < 100 + 4 * 40) begin
        stream = (slot - 100) / 4;
        key = round_index * 64 + stream;
        if (result_table.exists(key)) begin
          case ((slot - 100) % 4)
            0: result_stream = 6'(stream);
            1: begin
              if (!result_valid) begin
                error($sformatf("stream %0d: no traceback result", stream));
              end else if (result_table[key].kind == 2
                           && (result_access_match != result_table[key].match
                               || int'(result_coding) != result_table[key].coding)) begin
                error($sformatf("stream %0d: access match %0d coding %0d, expected %0d %0d", stream,
                                result_access_match, result_coding, result_table[key].match,
                                result_table[key].coding));
              end else if (result_table[key].kind == 1 && int'(result_length) != result_table[key].length) begin
                error($sformatf("stream %0d: length %0d, expected %0d", stream, result_length,
                                result_table[key].length));
              end else begin
                result_checks++;
              end
              result_clear = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end

      drive_events(now);
    end
    clear_inputs();
    wait_drained(200000);
    $display("LE blocks: %0d result checks, worst drain %0d cycles after the start of round %0d",
             result_checks, drain_worst, drain_worst_round);
    $display("FIGURE burst_drain_cycles %0d", drain_worst);
  endtask

  // ======================================================================
  // OUTPUT FIFO RESERVE UNDER BACKPRESSURE
  // ======================================================================

  // A header that reaches the full FIFO in the same cycle as a payload beat of an open frame:
  // both are refused, and the abort counter must count two. The header event is timed off a
  // staged word on its way back from the macro, which reaches the FIFO three cycles later.
  // It goes to a tag whose closing beat waits, so it disturbs no frame in progress.
  int aligned_headers = 0;

  task automatic align_header(input longint now);
    int tag;
    int stream;
    logic [63:0] header;
    if (aligned_headers >= 4 || frame_event_valid || u_output_fifo.room_one
        || !u_traceback.tag_data.valid || !u_traceback.tag_data.stage_read || u_frame.emit_busy) begin
      return;
    end
    stream = int'(u_traceback.tag_data.stream);
    if (u_output_fifo.closing_pending[stream] || u_output_fifo.stream_code[stream] != u_output_fifo.FRAME_OPEN) begin
      return;
    end
    tag = -1;
    for (int t = 0; t < 48; t++) begin
      if (tag < 0 && u_output_fifo.closing_pending[t] && t != stream) begin
        tag = t;
      end
    end
    if (tag < 0) begin
      return;
    end
    header = {32'h00AB_0000 | 32'(aligned_headers), 32'(now)};
    frame_event_valid = 1'b1;
    frame_event_stream = 6'(tag);
    frame_event_kind = FRAME_EVENT_HEADER;
    frame_event_timestamp = header[31:0];
    frame_event_format = 1'b1;
    frame_event_channel = 8'd11;
    frame_phase.push_back(phase);
    frame_outcome.push_back(OUTCOME_REFUSED);
    refused_expected++;
    frame_first.push_back(beat_kind.size());
    frame_beats.push_back(2);
    beat_kind.push_back(BEAT_HEADER);
    beat_keep.push_back(8'h00);
    beat_data.push_back({8'd0, 8'd11, 7'd0, 1'b1, u_frame.rssi_slot[tag], header[31:0]});
    beat_kind.push_back(BEAT_CLOSING);
    beat_keep.push_back(8'h00);
    beat_data.push_back(64'd0);
    tid_frames[tag][tid_frame_count[tag]] = frame_phase.size() - 1;
    tid_frame_count[tag]++;
    aligned_headers++;
  endtask

  int two_beat_cycles = 0;
  int double_abort_cycles = 0;
  int slot_refusals = 0;
  int fifo_peak [5];

  always @(posedge clk) begin
    if (!core_reset && header_beat_valid && data_beat_valid) begin
      two_beat_cycles++;
    end
    if (!core_reset && u_output_fifo.aborts == 2'd2) begin
      double_abort_cycles++;
    end
    if (!core_reset && u_output_fifo.header_refuse && u_output_fifo.room_one) begin
      slot_refusals++;
    end
    if (!core_reset && int'(u_output_fifo.fifo_count) > fifo_peak[phase]) begin
      fifo_peak[phase] = int'(u_output_fifo.fifo_count);
    end
  end

  task automatic run_reserve();
    longint limit;
    phase = 3;
    limit = wait_low_end + 1000;
    for (longint now = 0; now < limit; now++) begin
      @(negedge clk);
      cycle++;
      clear_inputs();
      if (now >= trickle_start && now < trickle_end) begin
        ready_mode = 3;
      end else if ((now >= reserve_low_start && now < reserve_low_end)
                   || (now >= wait_low_start && now < wait_low_end)) begin
        ready_mode = 2;
      end else begin
        ready_mode = 1;
      end
      drive_events(now);
      if (ready_mode == 2) begin
        align_header(now);
      end
    end
    clear_inputs();
    wait_drained(100000);
    $display("reserve: %0d cycles with a header and a data beat, %0d with two aborts", two_beat_cycles,
             double_abort_cycles);
    $display("reserve: %0d headers refused by a waiting closing beat while the FIFO had room", slot_refusals);
    if (double_abort_cycles == 0) begin
      error("no cycle refused a header and aborted a frame together");
    end
    if (slot_refusals == 0) begin
      error("no header was refused by its stream's waiting closing beat alone");
    end
  endtask

  // ======================================================================
  // CORE RESET WITH BEATS WAITING
  // ======================================================================

  task automatic run_reset();
    phase = 4;
    ready_mode = 2;
    for (longint now = 0; now < 3000; now++) begin
      @(negedge clk);
      cycle++;
      clear_inputs();
      if (now == 100) begin
        if (!frame_tvalid) begin
          error("no beat waiting before the core reset");
        end
        core_rst_n = 1'b0;
      end
      if (now == 101 && frame_tvalid) begin
        error("frame_tvalid still high after the first edge of the core reset");
      end
      if (now == 104) begin
        core_rst_n = 1'b1;
        for (int t = 0; t < 48; t++) begin
          tid_open[t] = 1'b0;
        end
      end
      if (now == 106) begin
        ready_mode = 0;
      end
      drive_events(now);
    end
    clear_inputs();
    wait_drained(10000);
  endtask

  // ======================================================================
  // SEQUENCE
  // ======================================================================

  initial begin
    int unseen;
    load_vectors();
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_acs();
    run_le();
    run_reserve();
    run_reset();

    unseen = 0;
    for (int t = 0; t < 48; t++) begin
      if (tid_open[t]) begin
        error($sformatf("tid %0d: frame never closed", t));
      end
      for (int p = tid_position[t]; p < tid_frame_count[t]; p++) begin
        if (frame_outcome[tid_frames[t][p]] == OUTCOME_COMPLETE) begin
          unseen++;
        end else begin
          skipped_frames[frame_outcome[tid_frames[t][p]]]++;
        end
      end
    end
    if (unseen != 0) begin
      error($sformatf("%0d expected frames never appeared", unseen));
    end
    $display("reserve: %0d refused headers, %0d frames aborted with status 2", skipped_frames[OUTCOME_LENIENT]
             + skipped_frames[OUTCOME_REFUSED], aborted_frames[OUTCOME_LENIENT]);
    $display("reserve: aborted after 0, 1, 2 and 3 or more payload beats: %0d %0d %0d %0d", aborted_by_prefix[0],
             aborted_by_prefix[1], aborted_by_prefix[2], aborted_by_prefix[3]);
    $display("output FIFO peak occupancy: %0d in the LE phase, %0d in the reserve phase", fifo_peak[2], fifo_peak[3]);
    if (aborted_by_prefix[0] == 0 || aborted_by_prefix[1] + aborted_by_prefix[2] + aborted_by_prefix[3] == 0) begin
      error("the reserve test did not abort frames both before and after some of their payload");
    end
    if (skipped_frames[OUTCOME_REFUSED] != refused_expected || aborted_frames[OUTCOME_REFUSED] != 0) begin
      error($sformatf("%0d of %0d frames refused as they must be", skipped_frames[OUTCOME_REFUSED], refused_expected));
    end
    if (skipped_frames[OUTCOME_COMPLETE] != 0 || aborted_frames[OUTCOME_COMPLETE] != 0) begin
      error($sformatf("%0d frames refused and %0d aborted that must complete", skipped_frames[OUTCOME_COMPLETE],
                      aborted_frames[OUTCOME_COMPLETE]));
    end
    if (abort_strobes != skipped_frames[OUTCOME_LENIENT] + skipped_frames[OUTCOME_REFUSED]
                         + aborted_frames[OUTCOME_LENIENT]) begin
      error($sformatf("%0d abort strobes for %0d refused and %0d aborted frames", abort_strobes,
                      skipped_frames[OUTCOME_LENIENT] + skipped_frames[OUTCOME_REFUSED],
                      aborted_frames[OUTCOME_LENIENT]));
    end
    if (frame_done_strobes != status_closings) begin
      error($sformatf("%0d frame done strobes for %0d closing beats with a CRC verdict", frame_done_strobes,
                      status_closings));
    end
    $display("frames: %0d complete, %0d beats seen, %0d cycles", completed_frames, observed_beats, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
