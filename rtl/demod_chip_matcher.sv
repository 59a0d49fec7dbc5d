// Chips for the window store, and in LE_TRACK the symbol, the demapper and the Viterbi step.
module demod_chip_matcher
  import demod_pkg::*;
#(
  parameter int VITERBI_LATENCY = 2
) (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic [1:0]         le_chip_shift,
  input  logic [1:0]         zigbee_chip_shift,
  input  logic [1:0]         soft_shift,
  input  logic [7:0]         access_address,         // bits 7 to 0

  // PRESCALED SAMPLE
  input  logic               in_valid,
  input  logic [5:0]         in_stream,
  input  logic signed [6:0]  in_i,
  input  logic signed [6:0]  in_q,
  input  logic [15:0]        in_theta,
  input  logic [127:0]       in_front,
  input  logic [63:0]        in_back,

  // WINDOW UPDATE, ADDRESS ONE CYCLE AHEAD OF THE CHIP
  output logic               window_valid,
  output logic [5:0]         window_stream,
  output logic [7:0]         window_number,
  output logic [2:0]         window_stale_bit,
  output logic [1:0]         window_pattern_set,
  output logic [5:0]         window_chip,

  // TRACEBACK RESULTS
  output logic [5:0]         result_stream,
  output logic               result_clear,
  input  logic               result_valid,
  input  logic               result_access_match,
  input  logic [1:0]         result_coding,
  input  logic [7:0]         result_length,

  // VITERBI STEP
  output logic               viterbi_valid,
  output logic [79:0]        viterbi_metrics,
  output logic [5:0]         viterbi_lambda0,
  output logic [5:0]         viterbi_lambda1,
  output logic [1:0]         viterbi_sideband,
  input  logic               viterbi_out_valid,
  input  logic [79:0]        viterbi_out_metrics,
  input  logic [7:0]         viterbi_out_survivors,
  input  logic [2:0]         viterbi_out_best_state,
  input  logic               viterbi_out_expected_c1,
  input  logic [1:0]         viterbi_out_sideband,

  // SURVIVOR WRITE
  output logic               survivor_valid,
  output logic [5:0]         survivor_stream,
  output logic [11:0]        survivor_step,
  output logic [7:0]         survivor_byte,

  // FRONT WRITE
  output logic               front_write_valid,
  output logic [5:0]         front_write_stream,
  output logic [127:0]       front_write_data,

  // SAMPLE RECORD FOR THE DETECTOR
  output logic               out_valid,
  output logic [5:0]         out_stream,
  output logic [63:0]        out_back,
  output logic               out_symbol,             // LE_TRACK symbol completed
  output logic               out_skip_consumed,
  output logic               out_step,
  output logic               out_term1,
  output logic               out_normal,             // normal traceback due at this step
  output logic [2:0]         out_best_state,
  output logic               out_decision_positive,  // d = +1
  output logic signed [10:0] out_rotated_i,
  output logic signed [10:0] out_rotated_q,
  output logic               out_coding_s2,
  output logic               out_flush_take,
  output logic               out_flush_accept,
  output logic               out_length_take,
  output logic [7:0]         out_length,
  output logic [11:0]        out_span_mismatches,    // counts for head ends 3 to 0, three bits each
  output logic [1:0]         out_span_leader         // head end of the fewest mismatches
);

  // STREAM FORMATS
  function automatic logic [3:0] zigbee_index(logic [5:0] tag);
    case (tag)
      6'd4: return 4'd8;
      6'd9: return 4'd9;
      6'd14: return 4'd10;
      6'd19: return 4'd11;
      6'd24: return 4'd12;
      6'd29: return 4'd13;
      6'd34: return 4'd14;
      6'd39: return 4'd15;
      default: return 4'(tag - 6'd40);
    endcase
  endfunction

  // ARITHMETIC
  function automatic logic signed [5:0] sub_block_le(logic signed [8:0] sum);
    logic signed [9:0] rounded;
    rounded = (10'(sum) + (sum[8] ? 10'sd1 : 10'sd2)) >>> 2;
    if (rounded > 10'sd31) begin
      return 6'sd31;
    end
    if (rounded < -10'sd32) begin
      return -6'sd32;
    end
    return 6'(rounded);
  endfunction

  function automatic logic signed [5:0] sub_block_zigbee(logic signed [7:0] sum);
    logic signed [8:0] rounded;
    rounded = (9'(sum) + (sum[7] ? 9'sd0 : 9'sd1)) >>> 1;
    if (rounded > 9'sd31) begin
      return 6'sd31;
    end
    if (rounded < -9'sd32) begin
      return -6'sd32;
    end
    return 6'(rounded);
  endfunction

  function automatic logic signed [2:0] quantize(logic signed [7:0] sum, logic [1:0] shift);
    logic signed [8:0] bias;
    logic signed [8:0] rounded;
    case (shift)
      2'd0: bias = 9'sd0;
      2'd1: bias = sum[7] ? 9'sd0 : 9'sd1;
      2'd2: bias = sum[7] ? 9'sd1 : 9'sd2;
      default: bias = sum[7] ? 9'sd3 : 9'sd4;
    endcase
    rounded = (9'(sum) + bias) >>> shift;
    if (rounded > 9'sd3) begin
      return 3'sd3;
    end
    if (rounded < -9'sd4) begin
      return -3'sd4;
    end
    return 3'(rounded);
  endfunction

  function automatic logic signed [9:0] saturate10(logic signed [10:0] value);
    if (value > 11'sd511) begin
      return 10'sd511;
    end
    if (value < -11'sd512) begin
      return -10'sd512;
    end
    return 10'(value);
  endfunction

  function automatic logic signed [3:0] soft_value(logic signed [10:0] value, logic [1:0] shift);
    logic [2:0]         total_shift;
    logic signed [11:0] bias;
    logic signed [11:0] rounded;
    total_shift = 3'd4 + 3'(shift);
    bias = (12'sd1 <<< (total_shift - 3'd1)) - (value[10] ? 12'sd1 : 12'sd0);
    rounded = (12'(value) + bias) >>> total_shift;
    if (rounded > 12'sd7) begin
      return 4'sd7;
    end
    if (rounded < -12'sd8) begin
      return -4'sd8;
    end
    return 4'(rounded);
  endfunction

  function automatic logic [79:0] start_metrics(logic [2:0] state);
    logic [79:0] metrics;
    for (int n = 0; n < 8; n++) begin
      metrics[10*n +: 10] = (3'(n) == state) ? 10'd0 : PATH_METRIC_START;
    end
    return metrics;
  endfunction

  // CONTEXT VIEWS
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t      back;                  // the chip matcher reads only part of each view
  front_search_t search;
  front_track_t  track;
  /* verilator lint_on UNUSEDSIGNAL */

  assign back = in_back;
  assign search = in_front[FRONT_SEARCH_BITS-1:0];
  assign track = in_front;

  // SUB-BLOCKS AND SYMBOL SUMS
  logic                odd_sample;
  logic                le_applies;
  logic                zigbee_applies;
  logic                track_mode;
  logic                le_chip;
  logic                zigbee_chip;
  logic signed [8:0]   le_sum_i;
  logic signed [8:0]   le_sum_q;
  logic signed [7:0]   zigbee_sum_i;
  logic signed [7:0]   zigbee_sum_q;
  sub_block_t          le_sub_block;
  sub_block_t          zigbee_sub_block;
  front_search_t       search_next;
  logic signed [9:0]   symbol_sum_i;
  logic signed [9:0]   symbol_sum_q;
  logic                completes;
  front_track_t        track_next;
  logic [7:0]          zigbee_window;

  // LE chips fall on odd and 802.15.4 chips on even samples, so the sample parity alone picks
  // the format of whatever chip is formed, off the longer chip decode.
  assign odd_sample = back.sample_counter[0];
  assign le_applies = in_stream < 6'd40;
  assign zigbee_applies = in_stream >= 6'd40 || dual_stream(in_stream);
  assign track_mode = back.mode == MODE_LE_TRACK;
  assign le_chip = le_applies && !track_mode && back.sample_counter[1:0] == 2'd1;
  assign zigbee_chip = zigbee_applies && !track_mode && !back.sample_counter[0];
  assign zigbee_window = 8'(NUM_LE_WINDOWS) + 8'({zigbee_index(in_stream), back.sample_counter[2:1]});

  assign le_sum_i = search.le_accumulator_i + 9'(in_i);
  assign le_sum_q = search.le_accumulator_q + 9'(in_q);
  assign zigbee_sum_i = 8'(search.zigbee_accumulator_i) + 8'(in_i);
  assign zigbee_sum_q = 8'(search.zigbee_accumulator_q) + 8'(in_q);
  assign le_sub_block.i = sub_block_le(le_sum_i);
  assign le_sub_block.q = sub_block_le(le_sum_q);
  assign zigbee_sub_block.i = sub_block_zigbee(zigbee_sum_i);
  assign zigbee_sub_block.q = sub_block_zigbee(zigbee_sum_q);

  always_comb begin
    search_next = search;
    search_next.theta = in_theta;
    search_next.le_accumulator_i = le_chip ? 9'sd0 : le_sum_i;
    search_next.le_accumulator_q = le_chip ? 9'sd0 : le_sum_q;
    if (le_chip) begin
      search_next.le_history = {search.le_history[1:0], le_sub_block};
    end
    if (back.sample_counter[0]) begin
      search_next.zigbee_accumulator_i = in_i;
      search_next.zigbee_accumulator_q = in_q;
    end
    if (zigbee_chip) begin
      search_next.zigbee_history = {search.zigbee_history[1:0], zigbee_sub_block};
    end
  end

  assign symbol_sum_i = saturate10(11'(track.symbol_i) + 11'(in_i));
  assign symbol_sum_q = saturate10(11'(track.symbol_q) + 11'(in_q));
  assign completes = track_mode && back.sample_counter == back.completion_counter;

  always_comb begin
    track_next = track;
    track_next.theta = in_theta;
    track_next.symbol_i = (completes && !back.skip) ? 10'sd0 : symbol_sum_i;
    track_next.symbol_q = (completes && !back.skip) ? 10'sd0 : symbol_sum_q;
    if (back.front_clear) begin
      track_next.path_metrics = start_metrics(access_address[3:1]);
    end
  end

  logic                sum_valid;
  logic [5:0]          sum_stream;
  logic [63:0]         sum_back;
  logic [127:0]        sum_front;
  logic                sum_chip;
  logic [7:0]          sum_window;
  logic [2:0]          sum_stale_bit;
  logic [1:0]          sum_pattern_set;
  sub_block_t          sum_sub_block;
  sub_block_t [2:0]    sum_history;
  logic [1:0]          sum_chip_shift;
  logic                sum_symbol;
  logic                sum_skip_consumed;
  logic signed [9:0]   sum_symbol_i;
  logic signed [9:0]   sum_symbol_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sum_stream <= in_stream;
    sum_back <= in_back;
    sum_front <= track_mode ? track_next : {{(128 - FRONT_SEARCH_BITS){1'b0}}, search_next};
    sum_chip <= le_chip || zigbee_chip;
    sum_window <= odd_sample ? {in_stream, back.sample_counter[3:2]} : zigbee_window;
    sum_stale_bit <= odd_sample ? {1'b0, back.sample_counter[3:2]} : {1'b1, back.sample_counter[2:1]};
    sum_pattern_set <= odd_sample ? ((back.mode == MODE_LE_PREAMBLE) ? 2'd2 : 2'd1) : 2'd0;
    sum_sub_block <= odd_sample ? le_sub_block : zigbee_sub_block;
    sum_history <= odd_sample ? search.le_history : search.zigbee_history;
    sum_chip_shift <= odd_sample ? le_chip_shift : zigbee_chip_shift;
    sum_symbol <= completes && !back.skip;
    sum_skip_consumed <= completes && back.skip;
    sum_symbol_i <= symbol_sum_i;
    sum_symbol_q <= symbol_sum_q;
  end

  // CHIP SUMS, ROTATION AND TRACEBACK RESULTS
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t          sum_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              flush_take;
  logic              length_take;
  logic signed [7:0] chip_sum_i;
  logic signed [7:0] chip_sum_q;

  assign sum_fields = sum_back;
  assign flush_take = sum_valid && sum_symbol && sum_fields.coding == CODING_UNKNOWN;
  assign length_take = sum_valid && sum_symbol && sum_fields.coding[1] && !sum_fields.length_known &&
                       sum_fields.step_index == LE_LENGTH_STEP + 12'd1 && sum_fields.symbol_position == 3'd0;
  assign result_stream = sum_stream;
  assign result_clear = flush_take || length_take;

  assign chip_sum_i = 8'(sum_sub_block.i) + 8'(sum_history[0].i) + 8'(sum_history[1].i) + 8'(sum_history[2].i);
  assign chip_sum_q = 8'(sum_sub_block.q) + 8'(sum_history[0].q) + 8'(sum_history[1].q) + 8'(sum_history[2].q);

  logic                rotate_valid;
  logic [5:0]          rotate_stream;
  logic [63:0]         rotate_back;
  logic [127:0]        rotate_front;
  logic signed [7:0]   rotate_chip_sum_i;
  logic signed [7:0]   rotate_chip_sum_q;
  logic [1:0]          rotate_chip_shift;
  logic                rotate_symbol;
  logic                rotate_skip_consumed;
  logic signed [10:0]  rotate_i;
  logic signed [10:0]  rotate_q;
  logic                rotate_flush_take;
  logic                rotate_flush_accept;
  logic                rotate_flush_s2;
  logic                rotate_length_take;
  logic [7:0]          rotate_length;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rotate_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      rotate_valid <= sum_valid;
      window_valid <= sum_valid && sum_chip;
    end
  end

  always_ff @(posedge core_clk) begin
    window_stream <= sum_stream;
    window_number <= sum_window;
    window_stale_bit <= sum_stale_bit;
    window_pattern_set <= sum_pattern_set;
    rotate_stream <= sum_stream;
    rotate_back <= sum_back;
    rotate_front <= sum_front;
    rotate_chip_sum_i <= chip_sum_i;
    rotate_chip_sum_q <= chip_sum_q;
    rotate_chip_shift <= sum_chip_shift;
    rotate_symbol <= sum_valid && sum_symbol;
    rotate_skip_consumed <= sum_skip_consumed;
    case (sum_fields.quadrant)
      2'd0: begin
        rotate_i <= 11'(sum_symbol_i);
        rotate_q <= 11'(sum_symbol_q);
      end
      2'd1: begin
        rotate_i <= 11'(sum_symbol_q);
        rotate_q <= -11'(sum_symbol_i);
      end
      2'd2: begin
        rotate_i <= -11'(sum_symbol_i);
        rotate_q <= -11'(sum_symbol_q);
      end
      default: begin
        rotate_i <= -11'(sum_symbol_q);
        rotate_q <= 11'(sum_symbol_i);
      end
    endcase
    rotate_flush_take <= flush_take;
    rotate_flush_accept <= result_valid && result_access_match && !result_coding[1];   // missing result refuses
    rotate_flush_s2 <= result_coding[0];
    rotate_length_take <= length_take;
    rotate_length <= result_length;
  end

  // CHIP, SOFT VALUE AND STEP DECISION
  // A symbol whose block 1 flush is refused ends the track, so it is neither demapped nor stepped.
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t          rotate_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              coding_s2;
  logic              step_position;

  assign rotate_fields = rotate_back;
  assign coding_s2 = rotate_flush_take ? rotate_flush_s2 : rotate_fields.coding == CODING_S2;
  assign step_position = coding_s2 ? rotate_fields.symbol_position[0] : rotate_fields.symbol_position == 3'd7;

  typedef struct packed {
    logic [5:0]         stream;
    logic [63:0]        back;
    logic [127:0]       front;
    logic               symbol;
    logic               skip_consumed;
    logic signed [10:0] rotated_i;
    logic signed [10:0] rotated_q;
    logic               hard_positive;
    logic               step;
    logic               coding_s2;
    logic               flush_take;
    logic               flush_accept;
    logic               length_take;
    logic [7:0]         length;
    logic               span;
  } track_record_t;

  logic              soft_valid;
  track_record_t     soft_record;
  logic signed [3:0] soft_symbol;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= rotate_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    window_chip <= {quantize(rotate_chip_sum_q, rotate_chip_shift), quantize(rotate_chip_sum_i, rotate_chip_shift)};
    soft_symbol <= soft_value(rotate_q, soft_shift);
    soft_record.stream <= rotate_stream;
    soft_record.back <= rotate_back;
    soft_record.front <= rotate_front;
    soft_record.symbol <= rotate_symbol;
    soft_record.skip_consumed <= rotate_skip_consumed;
    soft_record.rotated_i <= rotate_i;
    soft_record.rotated_q <= rotate_q;
    soft_record.hard_positive <= !rotate_q[10];
    soft_record.step <= rotate_symbol && step_position && !(rotate_flush_take && !rotate_flush_accept);
    soft_record.coding_s2 <= coding_s2;
    soft_record.flush_take <= rotate_flush_take;
    soft_record.flush_accept <= rotate_flush_accept;
    soft_record.length_take <= rotate_length_take;
    soft_record.length <= rotate_length;
    soft_record.span <= rotate_fields.coding == CODING_BLOCK1 && rotate_fields.step_index[5:3] == 3'd0;
  end

  // DEMAPPER
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t          soft_fields;
  front_track_t      soft_front;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        position;
  logic signed [5:0] spread;                    // 4s
  logic signed [5:0] partial_sum;
  front_track_t      demap_front;
  logic signed [5:0] lambda1;

  assign soft_fields = soft_record.back;
  assign soft_front = soft_record.front;
  assign position = soft_fields.symbol_position;
  assign spread = {soft_symbol, 2'b00};
  assign partial_sum = soft_front.partial + (position[1] ? -6'(soft_symbol) : 6'(soft_symbol));
  assign lambda1 = soft_record.coding_s2 ? spread : partial_sum;

  // ACCESS-ADDRESS SPAN
  // In block 1 steps 4 to 7, symbol n = 8(step - 4) + position is matched with symbol 32 - 8h + n
  // of the access address field at S=8, for head ends h = 0 to 3 repeats after the entry: bit
  // 4 - h + n[4:3], code bit n[2] (c0 or c1), inverted in the second half of its pattern. Bits
  // below 0 are 0. The mismatch counts are kept in the back word by the detector: head end 0 in
  // length[2:0], 1 in length[5:3], 2 in step_index[8:6] and 3 in step_index[11:9].
  logic [10:0]       address_bits;              // bit k + 3 is access address bit k
  logic [7:1]        coded0;
  logic [7:1]        coded1;
  logic [4:1]        span_count;                // symbol n of the span, less its bit 0
  logic [3:0]        span_expected;
  logic [3:0][2:0]   span_counts;
  logic [3:0][2:0]   span_next;
  logic [1:0]        span_leader;

  assign address_bits = {access_address, 3'b000};
  assign span_count = {soft_fields.step_index[1:0], position[2:1]};
  assign span_counts = {soft_fields.step_index[11:6], soft_fields.length[5:0]};

  always_comb begin
    for (int b = 1; b <= 7; b++) begin
      coded0[b] = address_bits[b + 3] ^ address_bits[b + 2] ^ address_bits[b + 1] ^ address_bits[b];
      coded1[b] = address_bits[b + 3] ^ address_bits[b + 1] ^ address_bits[b];
    end
    for (int h = 0; h < 4; h++) begin
      logic [2:0] b;
      b = 3'(4 - h) + {1'b0, span_count[4:3]};
      span_expected[h] = (span_count[2] ? coded1[b] : coded0[b]) ^ span_count[1];
      span_next[h] = span_counts[h];
      if (soft_record.hard_positive != span_expected[h] && span_counts[h] != 3'd7) begin
        span_next[h] = span_counts[h] + 3'd1;
      end
    end
    span_leader = 2'd0;
    for (int h = 1; h < 4; h++) begin
      if (span_next[h] < span_next[span_leader]) begin
        span_leader = 2'(h);
      end
    end
  end

  always_comb begin
    demap_front = soft_front;
    if (soft_record.symbol) begin
      if (soft_record.coding_s2) begin
        if (!position[0]) begin
          demap_front.held = spread;
        end
      end else if (position == 3'd3) begin
        demap_front.held = partial_sum;
        demap_front.partial = 6'sd0;
      end else if (position == 3'd7) begin
        demap_front.partial = 6'sd0;
      end else begin
        demap_front.partial = partial_sum;
      end
    end
  end

  logic          demap_valid;
  track_record_t demap_record;
  logic          demap_span_decision;
  logic [11:0]   demap_span_next;
  logic [1:0]    demap_span_leader;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      demap_valid <= 1'b0;
      viterbi_valid <= 1'b0;
    end else begin
      demap_valid <= soft_valid;
      viterbi_valid <= soft_valid && soft_record.step;
    end
  end

  always_ff @(posedge core_clk) begin
    demap_record <= soft_record;
    demap_record.front <= (soft_fields.mode == MODE_LE_TRACK) ? demap_front : soft_record.front;
    viterbi_metrics <= soft_front.path_metrics;
    demap_span_decision <= span_expected[span_leader];
    demap_span_next <= span_next;
    demap_span_leader <= span_leader;
    viterbi_lambda0 <= soft_front.held;
    viterbi_lambda1 <= lambda1;
    viterbi_sideband[1] <= soft_fields.coding == CODING_BLOCK1 &&
                           soft_fields.step_index[5:0] == LE_TERM1_STEP[5:0] + {4'd0, soft_fields.length[7:6]};
    viterbi_sideband[0] <= soft_fields.coding != CODING_BLOCK1 && soft_fields.step_index >= 12'd39 && soft_fields.step_index[2:0] == 3'd7;
  end

  // VITERBI ALIGNMENT
  logic [VITERBI_LATENCY-1:0]                  align_valid;
  track_record_t [VITERBI_LATENCY-1:0]         align_record;
  logic [VITERBI_LATENCY-1:0]                  align_span_decision;
  logic [VITERBI_LATENCY-1:0][11:0]            align_span_next;
  logic [VITERBI_LATENCY-1:0][1:0]             align_span_leader;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      align_valid <= '0;
    end else begin
      align_valid[0] <= demap_valid;
      for (int k = 1; k < VITERBI_LATENCY; k++) begin
        align_valid[k] <= align_valid[k-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    align_record[0] <= demap_record;
    align_span_decision[0] <= demap_span_decision;
    align_span_next[0] <= demap_span_next;
    align_span_leader[0] <= demap_span_leader;
    for (int k = 1; k < VITERBI_LATENCY; k++) begin
      align_record[k] <= align_record[k-1];
      align_span_decision[k] <= align_span_decision[k-1];
      align_span_next[k] <= align_span_next[k-1];
      align_span_leader[k] <= align_span_leader[k-1];
    end
  end

  // WRITES AND RECORD
  track_record_t step_record;
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t      step_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  front_track_t  step_front;
  logic [79:0]   block2_metrics;

  assign step_record = align_record[VITERBI_LATENCY-1];
  assign step_fields = step_record.back;
  assign block2_metrics = start_metrics(3'd0);

  always_comb begin
    step_front = step_record.front;
    if (viterbi_out_valid) begin
      step_front.path_metrics = viterbi_out_sideband[1] ? block2_metrics : viterbi_out_metrics;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      front_write_valid <= 1'b0;
      survivor_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      front_write_valid <= align_valid[VITERBI_LATENCY-1];
      survivor_valid <= viterbi_out_valid;
      out_valid <= align_valid[VITERBI_LATENCY-1];
    end
  end

  always_ff @(posedge core_clk) begin
    front_write_stream <= step_record.stream;
    front_write_data <= (step_fields.mode == MODE_LE_TRACK) ? step_front : step_record.front;
    survivor_stream <= step_record.stream;
    survivor_step <= (step_fields.coding == CODING_BLOCK1) ? {6'd0, step_fields.step_index[5:0]} : step_fields.step_index;
    survivor_byte <= viterbi_out_survivors;
    out_stream <= step_record.stream;
    out_back <= step_record.back;
    out_symbol <= step_record.symbol;
    out_skip_consumed <= step_record.skip_consumed;
    out_step <= viterbi_out_valid;
    out_term1 <= viterbi_out_valid && viterbi_out_sideband[1];
    out_normal <= viterbi_out_valid && viterbi_out_sideband[0];
    out_best_state <= viterbi_out_best_state;
    // In the span the loops take the expected symbol of the head end with the fewest mismatches.
    if (step_record.span) begin
      out_decision_positive <= align_span_decision[VITERBI_LATENCY-1];
    end else if (viterbi_out_valid) begin
      out_decision_positive <= viterbi_out_expected_c1 == step_record.coding_s2;
    end else begin
      out_decision_positive <= step_record.hard_positive;
    end
    out_span_mismatches <= align_span_next[VITERBI_LATENCY-1];
    out_span_leader <= align_span_leader[VITERBI_LATENCY-1];
    out_rotated_i <= step_record.rotated_i;
    out_rotated_q <= step_record.rotated_q;
    out_coding_s2 <= step_record.coding_s2;
    out_flush_take <= step_record.flush_take;
    out_flush_accept <= step_record.flush_accept;
    out_length_take <= step_record.length_take;
    out_length <= step_record.length;
  end

  // The length traceback is asked for at least 16 samples before its result is taken.
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (viterbi_out_valid == (align_valid[VITERBI_LATENCY-1] && step_record.step));
      if (length_take) begin
        assert (result_valid);
      end
    end
  end

endmodule
