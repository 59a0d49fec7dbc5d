// Stream mode transitions, symbol decisions, traceback requests and frame events.
module demod_detector
  import demod_pkg::*;
#(
  parameter int FREQ_HYPOTHESES = 4,
  parameter int RECORD_DELAY = 5,               // chip matcher record to the first detector register
  parameter int RESULT_DELAY = 0                // correlator result to the first detector register
) (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic [11:0]        le_threshold,
  input  logic [11:0]        zigbee_threshold,
  input  logic [3:0]         preamble_timeout,

  // SAMPLE RECORD FROM THE CHIP MATCHER
  input  logic               in_valid,
  input  logic [5:0]         in_stream,
  input  logic [63:0]        in_back,
  input  logic               in_symbol,
  input  logic               in_skip_consumed,
  input  logic               in_step,
  input  logic               in_term1,
  input  logic               in_normal,
  input  logic [2:0]         in_best_state,
  input  logic               in_decision_positive,
  input  logic signed [10:0] in_rotated_i,
  input  logic signed [10:0] in_rotated_q,
  input  logic               in_coding_s2,
  input  logic               in_flush_take,
  input  logic               in_flush_accept,
  input  logic               in_length_take,
  input  logic [7:0]         in_length,
  input  logic [11:0]        in_span_mismatches,
  input  logic [1:0]         in_span_leader,

  // CORRELATOR WINNER
  input  logic               result_valid,
  input  logic [4:0]         result_pattern,
  input  logic [2:0]         result_hypothesis,
  input  logic [10:0]        result_magnitude,
  input  logic signed [9:0]  result_last_real,       // B[H-1] of pattern 17
  input  logic signed [9:0]  result_last_imag,
  input  logic [2:0]         result_sideband,        // 802.15.4 flag and phase
  input  logic               result_head_clear,      // pattern 17's M at least pattern 16's plus an eighth
  input  logic [1:0]         head_end_quadrant,

  // TIMESTAMP
  output logic               event_stage_valid,
  input  logic [31:0]        event_timestamp,

  // TRACEBACK REQUEST
  output logic               traceback_valid,
  output logic [5:0]         traceback_stream,
  output logic [1:0]         traceback_kind,
  output logic [11:0]        traceback_step,
  output logic [2:0]         traceback_state,
  output logic [11:0]        traceback_first,

  // FRAME EVENT
  output logic               frame_event_valid,
  output logic [5:0]         frame_event_stream,
  output logic [2:0]         frame_event_kind,
  output logic [7:0]         frame_event_rssi,
  output logic [31:0]        frame_event_timestamp,
  output logic               frame_event_format,
  output logic               frame_event_s2,
  output logic [7:0]         frame_event_channel,
  output logic [3:0]         frame_event_symbol,
  output logic               frame_event_last,

  // MODE LEFT
  output logic               stale_set_valid,
  output logic [5:0]         stale_set_stream,
  output logic               stale_set_le,
  output logic               stale_set_zigbee,

  // RECORD FOR THE LOOPS
  output logic               out_valid,
  output logic [5:0]         out_stream,
  output logic [63:0]        out_back,
  output logic               out_le_loop,
  output logic               out_decision_positive,
  output logic signed [10:0] out_rotated_i,
  output logic signed [10:0] out_rotated_q,
  output logic               out_zigbee_step,
  output logic               out_zigbee_step_up,
  output logic               out_early_capture,
  output logic               out_late_compare,
  output logic [7:0]         out_level
);

  localparam int H = FREQ_HYPOTHESES;

  // HYPOTHESIS CONSTANTS
  // kappa[m] = floor(8(2m - H + 1) / H) in steps of 11.25 degrees, and f[m] in NCO units.
  function automatic logic [7:0][4:0] kappa_table();
    logic [7:0][4:0] table_bits;
    int              numerator;
    table_bits = '0;
    for (int m = 0; m < H; m++) begin
      numerator = 8 * (2 * m - H + 1);
      table_bits[m] = 5'((numerator >= 0) ? numerator / H : -((-numerator + H - 1) / H));
    end
    return table_bits;
  endfunction

  function automatic logic [7:0][11:0] frequency_table(int unit);
    logic [7:0][11:0] table_bits;
    table_bits = '0;
    for (int m = 0; m < H; m++) begin
      table_bits[m] = 12'((2 * m - H + 1) * unit);
    end
    return table_bits;
  endfunction

  localparam logic [7:0][4:0]  KAPPA = kappa_table();
  localparam logic [7:0][11:0] LE_FREQUENCY = frequency_table(64);
  localparam logic [7:0][11:0] ZIGBEE_FREQUENCY = frequency_table(128);

  function automatic logic [7:0] zigbee_channel(logic [5:0] tag);
    case (tag)
      6'd4: return 8'd12;
      6'd9: return 8'd14;
      6'd14: return 8'd16;
      6'd19: return 8'd18;
      6'd24: return 8'd20;
      6'd29: return 8'd22;
      6'd34: return 8'd24;
      6'd39: return 8'd26;
      default: return 8'd11 + {1'b0, 6'(tag - 6'd40), 1'b0};
    endcase
  endfunction

  // ALIGNMENT
  typedef struct packed {
    logic [5:0]         stream;
    logic [63:0]        back;
    logic               symbol;
    logic               skip_consumed;
    logic               step;
    logic               term1;
    logic               normal;
    logic [2:0]         best_state;
    logic               decision_positive;
    logic signed [10:0] rotated_i;
    logic signed [10:0] rotated_q;
    logic               coding_s2;
    logic               flush_take;
    logic               flush_accept;
    logic               length_take;
    logic [7:0]         length;
    logic [11:0]        span_mismatches;
    logic [1:0]         span_leader;
  } record_t;

  typedef struct packed {
    logic [4:0]         pattern;
    logic [2:0]         hypothesis;
    logic [10:0]        magnitude;
    logic [1:0]         quadrant;               // quadrant of B[H-1]
    logic [9:0]         last_real_size;         // |x| of B[H-1]
    logic [9:0]         last_imag_size;         // |y| of B[H-1]
    logic [2:0]         sideband;
    logic               head_clear;
  } winner_t;

  logic    record_valid;
  record_t record;
  logic    winner_valid;
  winner_t winner;

  record_t in_record;
  winner_t in_winner;

  // The quadrant and sizes of B[H-1] are taken straight off the correlator.
  logic [1:0] last_quadrant;

  always_comb begin
    if (!result_last_real[9] && !result_last_imag[9]) begin
      last_quadrant = 2'd0;
    end else if (!result_last_imag[9]) begin
      last_quadrant = 2'd1;
    end else if (result_last_real[9]) begin
      last_quadrant = 2'd2;
    end else begin
      last_quadrant = 2'd3;
    end
  end

  assign in_record = '{in_stream, in_back, in_symbol, in_skip_consumed, in_step, in_term1, in_normal, in_best_state,
                       in_decision_positive, in_rotated_i, in_rotated_q, in_coding_s2, in_flush_take,
                       in_flush_accept, in_length_take, in_length, in_span_mismatches, in_span_leader};
  assign in_winner = '{result_pattern, result_hypothesis, result_magnitude, last_quadrant,
                       result_last_real[9] ? 10'(-result_last_real) : 10'(result_last_real),
                       result_last_imag[9] ? 10'(-result_last_imag) : 10'(result_last_imag), result_sideband,
                       result_head_clear};

  if (RECORD_DELAY == 0) begin : g_record_direct
    assign record_valid = in_valid;
    assign record = in_record;
  end else begin : g_record_delay
    logic [RECORD_DELAY-1:0]          delay_valid;
    record_t [RECORD_DELAY-1:0]       delay_record;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        delay_valid <= '0;
      end else begin
        delay_valid[0] <= in_valid;
        for (int k = 1; k < RECORD_DELAY; k++) begin
          delay_valid[k] <= delay_valid[k-1];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      delay_record[0] <= in_record;
      for (int k = 1; k < RECORD_DELAY; k++) begin
        delay_record[k] <= delay_record[k-1];
      end
    end

    assign record_valid = delay_valid[RECORD_DELAY-1];
    assign record = delay_record[RECORD_DELAY-1];
  end

  if (RESULT_DELAY == 0) begin : g_result_direct
    assign winner_valid = result_valid;
    assign winner = in_winner;
  end else begin : g_result_delay
    logic [RESULT_DELAY-1:0]          delay_valid;
    winner_t [RESULT_DELAY-1:0]       delay_winner;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        delay_valid <= '0;
      end else begin
        delay_valid[0] <= result_valid;
        for (int k = 1; k < RESULT_DELAY; k++) begin
          delay_valid[k] <= delay_valid[k-1];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      delay_winner[0] <= in_winner;
      for (int k = 1; k < RESULT_DELAY; k++) begin
        delay_winner[k] <= delay_winner[k-1];
      end
    end

    assign winner_valid = delay_valid[RESULT_DELAY-1];
    assign winner = delay_winner[RESULT_DELAY-1];
  end

  logic    aligned_valid;
  record_t aligned;
  logic    window_valid;
  winner_t window;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aligned_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      aligned_valid <= record_valid;
      window_valid <= winner_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    aligned <= record;
    window <= winner;
  end

  // FLAGS
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t       le;                  // each stage reads only part of each view
  back_preamble_t preamble;
  back_zigbee_t   zigbee;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]     quarter;
  logic [7:0]     level;
  logic [7:0]     peak;
  logic [9:0]     near_size;           // u, the size along the quadrant's first axis
  logic [9:0]     far_size;            // v
  logic [1:0]     part;

  assign le = aligned.back;
  assign preamble = aligned.back;
  assign zigbee = aligned.back;
  assign quarter = window.magnitude[10:2];
  assign level = (quarter > 9'd255) ? 8'd255 : quarter[7:0];
  assign peak = (le.mode == MODE_ZIGBEE_TRACK) ? zigbee.peak : preamble.peak;
  assign near_size = window.quadrant[0] ? window.last_imag_size : window.last_real_size;
  assign far_size = window.quadrant[0] ? window.last_real_size : window.last_imag_size;

  // Sector of 22.5 degrees within the quadrant, with tan(22.5) taken as 106/256.
  always_comb begin
    if ({far_size, 8'd0} < 18'(near_size) * 18'd106) begin
      part = 2'd0;
    end else if (far_size < near_size) begin
      part = 2'd1;
    end else if ({near_size, 8'd0} > 18'(far_size) * 18'd106) begin
      part = 2'd2;
    end else begin
      part = 2'd3;
    end
  end

  // Each flag is qualified by the mode here, so that the decisions below only select.
  logic window_le;
  logic window_zigbee;
  logic le_hit;
  logic zigbee_hit;
  logic zero_hit;
  logic above_peak;
  logic relock;
  logic preamble_update;
  logic widen;
  logic locked;
  logic head_hit;
  logic head_level_hit;
  logic head_rise_hit;
  logic near_peak;
  logic zigbee_above_peak;
  logic head_pass;
  logic head_better;
  logic acquire;
  logic [8:0]  timer;
  logic [1:0]  relative_phase;
  logic [8:0]  update_timer;
  logic [11:0] sweep_update;
  logic        sweep;
  logic [1:0]  sweep_position;
  logic [2:0]  entry_hypothesis;
  logic [11:0] head_threshold;

  assign window_le = window_valid && !window.sideband[2];
  assign window_zigbee = window_valid && window.sideband[2];
  assign le_hit = {1'b0, window.magnitude} >= le_threshold;
  assign zigbee_hit = {1'b0, window.magnitude} >= zigbee_threshold;
  assign zero_hit = window_zigbee && window.pattern == 5'd0 && zigbee_hit;
  assign above_peak = level > peak;
  assign zigbee_above_peak = {1'b0, level} > {1'b0, peak} + {3'd0, peak[7:2]};   // LE peak and a quarter
  assign relock = le.mode == MODE_LE_PREAMBLE && window_le && !window.pattern[0] && above_peak;
  assign preamble_update = le.mode == MODE_LE_PREAMBLE && window_le && !relock;
  assign widen = preamble_update && preamble.widening && !window.pattern[0] && level == peak && preamble.width != 3'd7;
  assign locked = preamble_update && window.sideband[1:0] == preamble.locked_phase;
  assign timer = preamble.timer + 9'd1;

  // Updates are counted from the relock, four a timer step; after the locked phase the timer
  // has already counted this step. The check sweep of a repeat is the four windows that end
  // 4 samples before the middle of the flat top to 8 samples after it: sweep positions 0 to 3,
  // position 1 the middle. A count below zero reads as positions 30 and 31 and never checks.
  assign relative_phase = window.sideband[1:0] - preamble.locked_phase;
  assign update_timer = (relative_phase == 2'd0) ? timer : preamble.timer;
  assign sweep_update = {1'b0, update_timer, relative_phase} + 12'd1 - {10'd0, preamble.width[2:1]};
  assign sweep = preamble_update && sweep_update[11:6] != 6'd0 && sweep_update[4:2] == 3'd0;
  assign sweep_position = sweep_update[1:0];

  // A head within a quarter of the peak may fall a quarter short of le_threshold, since at zero
  // offset the bins tie and clipped chips bring a weak preamble down to le_threshold. Midway
  // between the bins at H = 8 the head loses up to 6 dB and is tried at one phase only.
  assign near_peak = {1'b0, level} + {3'd0, preamble.peak[7:2]} >= {1'b0, preamble.peak};
  assign head_threshold = le_threshold - {2'd0, le_threshold[11:2]};
  if (FREQ_HYPOTHESES == 8) begin : g_head_hit
    assign head_hit = {1'b0, window.magnitude} >= head_threshold;
  end else begin : g_head_hit
    assign head_hit = le_hit || ({1'b0, window.magnitude} >= head_threshold && near_peak);
  end

  // A tie with the window before is taken only near the peak. A weaker tie is more often the
  // window 8 symbols early, which some access addresses match almost as well. A head near the
  // peak that is not clear of pattern 16 passes where its level rises by five sixteenths, except
  // at H = 8, where that passes more windows early than heads.
  assign head_level_hit = level > preamble.aligned ||
                          ({1'b0, level} + {4'd0, preamble.aligned[7:3]} >= {1'b0, preamble.aligned} && near_peak);
  if (FREQ_HYPOTHESES == 8) begin : g_head_rise
    assign head_rise_hit = 1'b0;
  end else begin : g_head_rise
    assign head_rise_hit = near_peak && {2'b00, level} >= {2'b00, preamble.aligned} +
                           {4'd0, preamble.aligned[7:2]} + {6'd0, preamble.aligned[7:4]};
  end
  // The head candidate is the first window of the sweep that passes the head test, replaced by
  // a later one of a higher level, or of an equal level at the middle.
  assign head_pass = sweep && window.pattern[0] && head_hit &&
                     ((window.head_clear && head_level_hit) || head_rise_hit);
  assign head_better = !preamble.candidate_found || level > preamble.candidate_level ||
                       (level == preamble.candidate_level && sweep_position == 2'd1);
  assign entry_hypothesis = (head_pass && head_better) ? window.hypothesis : preamble.candidate_hypothesis;

  assign acquire = le.mode == MODE_ZIGBEE_TRACK && window_zigbee && zigbee.state == ZIGBEE_PREAMBLE &&
                   zigbee.symbol_count == 9'd1 && zigbee.chip_count < 5'd2 && window.pattern == 5'd0 && above_peak;

  logic               flag_valid;
  record_t            flag_record;
  logic [1:0]         flag_phase;
  logic [3:0]         flag_symbol;
  logic [7:0]         flag_level;
  logic               flag_enter_preamble;     // from SEARCH, or out of an 802.15.4 preamble
  logic               flag_enter_zigbee;       // from SEARCH, or out of LE_PREAMBLE
  logic               flag_relock;
  logic               flag_preamble_update;
  logic               flag_widen;
  logic               flag_locked;
  logic               flag_sweep;              // update in a check sweep
  logic [1:0]         flag_sweep_position;
  logic               flag_first_middle;       // middle of the first repeat, which is not checked
  logic               flag_take;               // this window becomes the head candidate
  logic               flag_enter_track;
  logic [1:0]         flag_entry_position;
  logic               flag_timer_expired;
  logic [8:0]         flag_timer;
  logic               flag_acquire;
  logic               flag_chip;               // chip counted at the tracked phase
  logic               flag_chips_full;
  logic               flag_early_capture;
  logic               flag_late_compare;
  logic               flag_zigbee_weak;
  logic               flag_preamble_limit;
  logic               flag_psdu_end;
  logic               flag_step_up;
  logic [3:0]         flag_sector;
  logic [3:0]         flag_entry_sector;
  logic [2:0]         flag_hypothesis;
  logic [4:0]         flag_kappa;
  logic signed [11:0] flag_le_frequency;
  logic signed [11:0] flag_zigbee_frequency;
  logic signed [11:0] flag_zigbee_first_frequency;
  logic               flag_dual;
  logic               flag_first_symbol;       // first 802.15.4 symbol, NCO still
  logic               flag_length_step;
  logic               flag_length_end;
  logic [11:0]        flag_release_first;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= aligned_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    flag_record <= aligned;
    flag_phase <= window.sideband[1:0];
    flag_symbol <= window.pattern[3:0];
    flag_level <= level;
    flag_enter_preamble <= window_le && le_hit && (le.mode == MODE_SEARCH ||
                           (le.mode == MODE_ZIGBEE_TRACK && zigbee.state == ZIGBEE_PREAMBLE && above_peak));
    flag_enter_zigbee <= zero_hit && (le.mode == MODE_SEARCH || (le.mode == MODE_LE_PREAMBLE && zigbee_above_peak));
    flag_relock <= relock;
    flag_preamble_update <= preamble_update;
    flag_widen <= widen;
    flag_locked <= locked;
    flag_sweep <= sweep;
    flag_sweep_position <= sweep_position;
    flag_first_middle <= preamble_update && sweep_update[11:5] == 7'd1 && sweep_update[4:0] == 5'd1;
    flag_take <= head_pass && head_better;
    flag_enter_track <= sweep && sweep_position == 2'd3 && ((head_pass && head_better) || preamble.candidate_found);
    flag_entry_position <= (head_pass && head_better) ? sweep_position : preamble.candidate_position;
    flag_timer_expired <= timer >= {2'd0, preamble_timeout, 3'd0};
    flag_timer <= timer;
    flag_acquire <= acquire;
    flag_chip <= le.mode == MODE_ZIGBEE_TRACK && window_zigbee && !acquire && window.sideband[1:0] == zigbee.tracked_phase;
    flag_chips_full <= zigbee.chip_count == 5'd31;
    flag_early_capture <= le.mode == MODE_ZIGBEE_TRACK && window_zigbee && !acquire && zigbee.chip_count == 5'd31 &&
                          window.sideband[1:0] == zigbee.tracked_phase - 2'd1;
    flag_late_compare <= le.mode == MODE_ZIGBEE_TRACK && window_zigbee && !acquire && zigbee.chip_count == 5'd0 &&
                         zigbee.early != 8'd0 && window.sideband[1:0] == zigbee.tracked_phase + 2'd1;
    flag_zigbee_weak <= {1'b0, window.magnitude} < {2'b00, zigbee_threshold[11:2]};
    flag_preamble_limit <= zigbee.symbol_count == 9'd12;
    flag_psdu_end <= zigbee.symbol_count + 9'd1 == {1'b0, zigbee.length, 1'b0};
    flag_step_up <= 32'(window.hypothesis) >= H / 2;
    flag_sector <= {window.quadrant, part};
    flag_entry_sector <= (head_pass && head_better) ? {window.quadrant, part} : preamble.candidate_sector;
    flag_kappa <= KAPPA[entry_hypothesis];
    flag_le_frequency <= LE_FREQUENCY[entry_hypothesis];
    flag_hypothesis <= window.hypothesis;
    flag_zigbee_frequency <= ZIGBEE_FREQUENCY[window.hypothesis];
    flag_zigbee_first_frequency <= ZIGBEE_FREQUENCY[zigbee.length[2:0]];
    flag_dual <= dual_stream(aligned.stream);
    flag_first_symbol <= zigbee.state == ZIGBEE_PREAMBLE && zigbee.symbol_count == 9'd1;
    flag_length_step <= le.coding != CODING_BLOCK1 && le.step_index == LE_LENGTH_STEP;
    flag_length_end <= le.length_known && le.step_index == LE_LENGTH_STEP + {1'b0, le.length, 3'd0};
    flag_release_first <= {le.step_index[11:3], 3'd0} - 12'd32;
  end

  assign event_stage_valid = flag_valid;

  // DECISIONS
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t       current;
  back_preamble_t current_preamble;
  back_zigbee_t   current_zigbee;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]     next_counter;
  logic [4:0]     entry_phase;             // phase at the window end, 11.25 degree steps
  back_preamble_t preamble_entry;
  back_zigbee_t   zigbee_entry;
  back_le_t       track_entry;
  back_le_t       next_le;
  back_preamble_t next_preamble;
  back_zigbee_t   next_zigbee;
  logic [1:0]     next_view;
  logic           to_search;
  logic           stale_le;
  logic           stale_zigbee;
  logic           le_loop;
  logic           zigbee_turned;           // the NCO has turned at an 802.15.4 frequency
  logic           zigbee_symbol;
  logic           early_capture;
  logic           late_compare;
  logic           request;
  logic [1:0]     request_kind;
  logic [11:0]    request_step;
  logic [2:0]     request_state;
  logic [11:0]    request_first;
  logic           event_valid;
  logic [2:0]     event_kind;
  logic           event_last;
  logic [6:0]     phr_length;

  localparam logic [1:0] VIEW_LE = 2'd0;
  localparam logic [1:0] VIEW_PREAMBLE = 2'd1;
  localparam logic [1:0] VIEW_ZIGBEE = 2'd2;

  assign current = flag_record.back;
  assign current_preamble = flag_record.back[63:64-BACK_PREAMBLE_BITS];
  assign current_zigbee = flag_record.back;
  assign next_counter = current.sample_counter + 4'd1;
  assign zigbee_turned = current.mode == MODE_ZIGBEE_TRACK && flag_dual && !flag_first_symbol;
  assign phr_length = {flag_symbol[2:0], current_zigbee.length[3:0]};
  assign entry_phase = {flag_entry_sector, 1'b1} + flag_kappa + {head_end_quadrant, 3'd0};

  // MODE ENTRIES
  always_comb begin
    preamble_entry = '0;
    preamble_entry.mode = MODE_LE_PREAMBLE;
    preamble_entry.sample_counter = next_counter;
    preamble_entry.locked_phase = flag_phase;
    preamble_entry.peak = flag_level;
    preamble_entry.aligned = flag_level;
    preamble_entry.widening = 1'b1;

    zigbee_entry = '0;
    zigbee_entry.mode = MODE_ZIGBEE_TRACK;
    zigbee_entry.sample_counter = next_counter;
    zigbee_entry.frequency = flag_zigbee_frequency;
    // The NCO of a dual-format stream stays still until the first symbol, so that the LE
    // windows formed meanwhile stay valid. The hypothesis waits in the length field.
    if (flag_dual) begin
      zigbee_entry.frequency = 12'sd0;
      zigbee_entry.length = {4'd0, flag_hypothesis};
    end
    zigbee_entry.tracked_phase = flag_phase;
    zigbee_entry.peak = flag_level;
    zigbee_entry.state = ZIGBEE_PREAMBLE;
    zigbee_entry.symbol_count = 9'd1;

    // At the last update of the sweep, with the candidate's window. The first symbol ends 4
    // samples after that window (6 where the flat top is even), where the loops pull in best:
    // c + 4 * position - 8 + 2 * (width parity), modulo 16. The skip flag holds off a completion
    // within 7 samples of the entry. The residual phase is left pending.
    track_entry = '0;
    track_entry.mode = MODE_LE_TRACK;
    track_entry.sample_counter = next_counter;
    track_entry.frequency = flag_le_frequency;
    track_entry.pending = {entry_phase[2:0], 5'd0};
    track_entry.front_clear = 1'b1;
    track_entry.completion_counter = current.sample_counter + {flag_entry_position, 2'd0} + 4'd8 +
                                     {2'd0, current_preamble.width[0], 1'b0};
    track_entry.skip = flag_entry_position == 2'd3 || (flag_entry_position == 2'd2 && current_preamble.width[0]);
    track_entry.quadrant = entry_phase[4:3] + {1'b0, entry_phase[2]};
    track_entry.coding = CODING_BLOCK1;
    track_entry.step_index = LE_FIRST_STEP;
  end

  always_comb begin
    next_le = current;
    next_le.sample_counter = next_counter;
    next_le.front_clear = 1'b0;
    next_preamble = current_preamble;
    next_preamble.sample_counter = next_counter;
    next_zigbee = current_zigbee;
    next_zigbee.sample_counter = next_counter;
    next_view = VIEW_LE;
    to_search = 1'b0;
    stale_le = 1'b0;
    stale_zigbee = 1'b0;
    le_loop = 1'b0;
    zigbee_symbol = 1'b0;
    early_capture = 1'b0;
    late_compare = 1'b0;
    request = 1'b0;
    request_kind = TRACEBACK_NORMAL;
    request_step = current.step_index;
    request_state = flag_record.best_state;
    request_first = flag_release_first;
    event_valid = 1'b0;
    event_kind = FRAME_EVENT_ACQUIRE;
    event_last = 1'b0;

    case (current.mode)
      MODE_SEARCH: begin
        if (flag_enter_preamble) begin
          next_preamble = preamble_entry;
          next_view = VIEW_PREAMBLE;
          event_valid = 1'b1;
        end else if (flag_enter_zigbee) begin
          next_zigbee = zigbee_entry;
          next_view = VIEW_ZIGBEE;
          event_valid = 1'b1;
        end
      end

      MODE_LE_PREAMBLE: begin
        next_view = VIEW_PREAMBLE;
        if (flag_relock) begin
          next_preamble.locked_phase = flag_phase;
          next_preamble.peak = flag_level;
          next_preamble.aligned = flag_level;
          next_preamble.timer = 9'd0;
          next_preamble.width = 3'd0;
          next_preamble.widening = 1'b1;
          next_preamble.candidate_found = 1'b0;
        end else if (flag_enter_track) begin
          next_le = track_entry;
          next_view = VIEW_LE;
        end else if (flag_preamble_update) begin
          if (flag_widen) begin
            next_preamble.width = current_preamble.width + 3'd1;
          end else begin
            next_preamble.widening = 1'b0;
          end
          if (flag_sweep && flag_sweep_position == 2'd1) begin
            next_preamble.middle_level = flag_level;
          end
          if (flag_take) begin
            next_preamble.candidate_found = 1'b1;
            next_preamble.candidate_level = flag_level;
            next_preamble.candidate_sector = flag_sector;
            next_preamble.candidate_hypothesis = flag_hypothesis;
            next_preamble.candidate_position = flag_sweep_position;
          end
          if (flag_sweep && flag_sweep_position == 2'd3) begin
            next_preamble.aligned = current_preamble.middle_level;
          end
          if (flag_first_middle) begin
            next_preamble.aligned = flag_level;
          end
          if (flag_locked) begin
            next_preamble.timer = flag_timer;
            to_search = flag_timer_expired;
          end
        end else if (flag_enter_zigbee) begin
          next_zigbee = zigbee_entry;
          next_view = VIEW_ZIGBEE;
          stale_le = 1'b1;
          event_valid = 1'b1;
        end
      end

      MODE_LE_TRACK: begin
        next_le.pending = 8'sd0;
        if (flag_record.skip_consumed) begin
          next_le.skip = 1'b0;
        end
        if (flag_record.symbol) begin
          if (flag_record.coding_s2) begin
            next_le.symbol_position = {2'd0, !current.symbol_position[0]};
          end else begin
            next_le.symbol_position = current.symbol_position + 3'd1;
          end

          // block 1 flush result
          if (flag_record.flush_take) begin
            if (flag_record.flush_accept) begin
              next_le.coding = flag_record.coding_s2 ? CODING_S2 : CODING_S8;
              event_valid = 1'b1;
              event_kind = FRAME_EVENT_HEADER;
            end else begin
              to_search = 1'b1;
            end
          end

          // length result
          if (flag_record.length_take) begin
            next_le.length_known = 1'b1;
            next_le.length = flag_record.length;
            if (flag_record.length == 8'd0) begin
              request = 1'b1;
              request_kind = TRACEBACK_FLUSH_SECOND;
              request_step = LE_LENGTH_STEP;
              request_state = 3'd0;
              to_search = 1'b1;
            end
          end

          // step
          if (flag_record.step) begin
            next_le.step_index = current.step_index + 12'd1;
            if (flag_record.term1) begin
              next_le.coding = CODING_UNKNOWN;
              next_le.step_index = 12'd0;
              next_le.length = 8'd0;
              request = 1'b1;
              request_kind = TRACEBACK_FLUSH_FIRST;
              request_state = 3'd0;
              request_first = LE_FIRST_STEP + {10'd0, current.length[7:6]};
            end else if (flag_record.normal) begin
              request = 1'b1;
            end else if (flag_length_step) begin
              request = 1'b1;
              request_kind = TRACEBACK_LENGTH;
            end else if (flag_length_end) begin
              request = 1'b1;
              request_kind = TRACEBACK_FLUSH_SECOND;
              request_state = 3'd0;
              to_search = 1'b1;
            end
          end
          // Access-address span, block 1 steps 4 to 7: the mismatch counts live in length[5:0]
          // and step_index[11:6], which block 1 does not use otherwise, and the head offset in
          // length[7:6]. The counts are cleared when the span ends.
          if (current.coding == CODING_BLOCK1 && current.step_index[5:3] == 3'd0) begin
            next_le.length = {flag_record.span_leader, flag_record.span_mismatches[5:0]};
            next_le.step_index[11:6] = flag_record.span_mismatches[11:6];
            if (flag_record.step && current.step_index[2:0] == 3'd7) begin
              next_le.length[5:0] = 6'd0;
              next_le.step_index[11:6] = 6'd0;
            end
          end
          le_loop = !to_search;
        end
      end

      default: begin
        next_view = VIEW_ZIGBEE;
        early_capture = flag_early_capture;
        late_compare = flag_late_compare;
        if (flag_enter_preamble) begin
          next_preamble = preamble_entry;
          next_view = VIEW_PREAMBLE;
          stale_le = zigbee_turned;
          stale_zigbee = 1'b1;
          event_valid = 1'b1;
        end else if (flag_acquire) begin
          next_zigbee.tracked_phase = flag_phase;
          next_zigbee.chip_count = 5'd0;
          next_zigbee.peak = flag_level;
        end else if (flag_chip) begin
          next_zigbee.chip_count = current_zigbee.chip_count + 5'd1;
          if (flag_chips_full) begin
            next_zigbee.chip_count = 5'd0;
            zigbee_symbol = 1'b1;
            if (flag_dual && flag_first_symbol) begin
              next_zigbee.frequency = flag_zigbee_first_frequency;
            end
            case (current_zigbee.state)
              ZIGBEE_PREAMBLE: begin
                if (flag_symbol == 4'd0) begin
                  if (flag_level > current_zigbee.peak) begin
                    next_zigbee.peak = flag_level;
                  end
                  next_zigbee.symbol_count = current_zigbee.symbol_count + 9'd1;
                  to_search = flag_preamble_limit;
                end else if (flag_symbol == 4'd7) begin
                  next_zigbee.state = ZIGBEE_SFD;
                end else begin
                  to_search = 1'b1;
                end
              end

              ZIGBEE_SFD: begin
                if (flag_symbol == 4'd10) begin
                  next_zigbee.state = ZIGBEE_PHR;
                  next_zigbee.symbol_count = 9'd0;
                  event_valid = 1'b1;
                  event_kind = FRAME_EVENT_HEADER;
                end else begin
                  to_search = 1'b1;
                end
              end

              default: begin
                event_valid = 1'b1;
                if (flag_zigbee_weak) begin
                  event_kind = FRAME_EVENT_LOST;
                  to_search = 1'b1;
                end else begin
                  event_kind = FRAME_EVENT_SYMBOL;
                  next_zigbee.symbol_count = current_zigbee.symbol_count + 9'd1;
                  if (current_zigbee.state == ZIGBEE_PHR) begin
                    if (!current_zigbee.symbol_count[0]) begin
                      next_zigbee.length = {3'd0, flag_symbol};
                    end else if (phr_length == 7'd0) begin
                      event_last = 1'b1;
                      to_search = 1'b1;
                    end else begin
                      next_zigbee.state = ZIGBEE_PSDU;
                      next_zigbee.symbol_count = 9'd0;
                      next_zigbee.length = phr_length;
                    end
                  end else if (flag_psdu_end) begin
                    event_last = 1'b1;
                    to_search = 1'b1;
                  end
                end
              end
            endcase
          end
        end
      end
    endcase

    // Leaving a mode marks the windows that it froze or that hold its abandoned preamble.
    if (to_search) begin
      next_le = '0;
      next_le.mode = MODE_SEARCH;
      next_le.sample_counter = next_counter;
      next_le.front_clear = 1'b1;
      next_view = VIEW_LE;
      stale_le = current.mode != MODE_ZIGBEE_TRACK || zigbee_turned;
      stale_zigbee = current.mode != MODE_LE_PREAMBLE;
      zigbee_symbol = 1'b0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      traceback_valid <= 1'b0;
      frame_event_valid <= 1'b0;
      stale_set_valid <= 1'b0;
    end else begin
      out_valid <= flag_valid;
      traceback_valid <= flag_valid && request;
      frame_event_valid <= flag_valid && event_valid;
      stale_set_valid <= flag_valid && (stale_le || stale_zigbee);
    end
  end

  always_ff @(posedge core_clk) begin
    out_stream <= flag_record.stream;
    case (next_view)
      VIEW_PREAMBLE: out_back <= next_preamble;
      VIEW_ZIGBEE: out_back <= next_zigbee;
      default: out_back <= next_le;
    endcase
    out_le_loop <= le_loop;
    out_decision_positive <= flag_record.decision_positive;
    out_rotated_i <= flag_record.rotated_i;
    out_rotated_q <= flag_record.rotated_q;
    out_zigbee_step <= zigbee_symbol;
    out_zigbee_step_up <= flag_step_up;
    out_early_capture <= early_capture;
    out_late_compare <= late_compare;
    out_level <= flag_level;
    traceback_stream <= flag_record.stream;
    traceback_kind <= request_kind;
    traceback_step <= request_step;
    traceback_state <= request_state;
    traceback_first <= request_first;
    frame_event_stream <= flag_record.stream;
    frame_event_kind <= event_kind;
    frame_event_rssi <= flag_level;
    frame_event_timestamp <= event_timestamp;
    frame_event_format <= current.mode != MODE_LE_TRACK;
    frame_event_s2 <= current.mode == MODE_LE_TRACK && flag_record.coding_s2;
    frame_event_channel <= (current.mode == MODE_LE_TRACK) ? {2'd0, flag_record.stream} : zigbee_channel(flag_record.stream);
    frame_event_symbol <= flag_symbol;
    frame_event_last <= event_last;
    stale_set_stream <= flag_record.stream;
    stale_set_le <= stale_le;
    stale_set_zigbee <= stale_zigbee;
  end

endmodule
