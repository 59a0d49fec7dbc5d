// Decision-directed phase and timing loops, and the back word write-back.
module demod_loops
  import demod_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic [3:0]         phase_shift,
  input  logic [3:0]         integral_shift,
  input  logic [3:0]         timing_threshold,
  input  logic [3:0]         zigbee_frequency_step,

  // RECORD FROM THE DETECTOR
  input  logic               in_valid,
  input  logic [5:0]         in_stream,
  input  logic [63:0]        in_back,
  input  logic               in_le_loop,
  input  logic               in_decision_positive,
  input  logic signed [10:0] in_rotated_i,
  input  logic signed [10:0] in_rotated_q,
  input  logic               in_zigbee_step,
  input  logic               in_zigbee_step_up,
  input  logic               in_early_capture,
  input  logic               in_late_compare,
  input  logic [7:0]         in_level,

  // BACK WRITE-BACK
  output logic               back_write_valid,
  output logic [5:0]         back_write_stream,
  output logic [63:0]        back_write_data
);

  // ROUNDING
  // rnd(v, k) is the arithmetic shift plus one where the bit below the cut is set and v is
  // positive or has further bits set below it.
  function automatic logic round_up(logic signed [11:0] value, logic [3:0] shift);
    logic [15:0] extended;
    logic [15:0] below_mask;
    if (shift == 4'd0) begin
      return 1'b0;
    end
    extended = 16'(value);
    below_mask = (16'd1 << (shift - 4'd1)) - 16'd1;
    return extended[shift - 4'd1] && (!value[11] || (extended & below_mask) != 16'd0);
  endfunction

  function automatic logic signed [11:0] saturate12(logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end
    if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic logic signed [3:0] saturate4(logic signed [4:0] value);
    if (value > 5'sd7) begin
      return 4'sd7;
    end
    if (value < -5'sd8) begin
      return -4'sd8;
    end
    return 4'(value);
  endfunction

  logic              timing_enabled;
  logic signed [4:0] timing_limit;

  assign timing_enabled = timing_threshold != 4'd0 && !timing_threshold[3];
  assign timing_limit = {1'b0, timing_threshold};

  // PHASE ERROR, FREQUENCY STEP AND EARLY-LATE DIFFERENCE
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t     in_le;                 // each stage reads only part of each view
  back_zigbee_t in_zigbee;
  /* verilator lint_on UNUSEDSIGNAL */
  back_zigbee_t stepped_zigbee;

  assign in_le = in_back;
  assign in_zigbee = in_back;

  always_comb begin
    stepped_zigbee = in_zigbee;
    if (in_zigbee_step) begin
      stepped_zigbee.frequency = saturate12(in_zigbee_step_up ? 13'(in_zigbee.frequency) + 13'(zigbee_frequency_step)
                                                              : 13'(in_zigbee.frequency) - 13'(zigbee_frequency_step));
    end
    if (in_early_capture) begin
      stepped_zigbee.early = in_level;
    end
  end

  logic               error_valid;
  logic [5:0]         error_stream;
  logic [63:0]        error_back;
  logic               error_le_loop;
  logic               error_decision_positive;
  logic signed [11:0] error_value;
  logic               error_late_compare;
  logic signed [8:0]  error_difference;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    error_stream <= in_stream;
    if (in_le.mode == MODE_ZIGBEE_TRACK) begin
      error_back <= stepped_zigbee;
    end else begin
      error_back <= in_back;
    end
    error_le_loop <= in_le_loop;
    error_decision_positive <= in_decision_positive;
    error_value <= in_decision_positive ? 12'(in_rotated_q) - 12'(in_rotated_i) : 12'(in_rotated_q) + 12'(in_rotated_i);
    error_late_compare <= in_late_compare;
    error_difference <= 9'({1'b0, in_level}) - 9'({1'b0, in_zigbee.early});
  end

  // PHASE ERROR SHIFT AND TIMING SIGN
  logic               shift_valid;
  logic [5:0]         shift_stream;
  logic [63:0]        shift_back;
  logic               shift_le_loop;
  logic               shift_decision_positive;
  logic signed [11:0] shift_value;
  logic               shift_round;
  logic signed [1:0]  shift_timing;            // sign(e d) for LE, sign(late - early) for 802.15.4
  logic               shift_late_compare;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= error_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    shift_stream <= error_stream;
    shift_back <= error_back;
    shift_le_loop <= error_le_loop;
    shift_decision_positive <= error_decision_positive;
    shift_value <= error_value >>> phase_shift;
    shift_round <= round_up(error_value, phase_shift);
    if (error_le_loop) begin
      if (error_value == 12'sd0) begin
        shift_timing <= 2'sd0;
      end else begin
        shift_timing <= (error_value[11] == error_decision_positive) ? -2'sd1 : 2'sd1;
      end
    end else begin
      if (error_difference == 9'sd0) begin
        shift_timing <= 2'sd0;
      end else begin
        shift_timing <= error_difference[8] ? -2'sd1 : 2'sd1;
      end
    end
    shift_late_compare <= error_late_compare;
  end

  // PENDING CORRECTION AND TIMING INTEGRATOR
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t           shift_le;
  back_zigbee_t       shift_zigbee;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] pending_sum;
  logic signed [7:0]  pending;
  logic signed [3:0]  integrator_sum;
  back_zigbee_t       timed_zigbee;
  back_le_t           pended_le;

  assign shift_le = shift_back;
  assign shift_zigbee = shift_back;
  assign pending_sum = 13'(shift_value) + 13'(shift_round);
  assign pending = (pending_sum > 13'sd127) ? 8'sd127 : ((pending_sum < -13'sd128) ? -8'sd128 : 8'(pending_sum));
  assign integrator_sum = saturate4(5'(shift_le_loop ? shift_le.timing_integrator : shift_zigbee.timing_integrator) + 5'(shift_timing));

  always_comb begin
    pended_le = shift_le;
    pended_le.pending = pending;
  end

  always_comb begin
    timed_zigbee = shift_zigbee;
    if (shift_late_compare) begin
      timed_zigbee.early = 8'd0;
      timed_zigbee.timing_integrator = integrator_sum;
      if (timing_enabled && 5'(integrator_sum) >= timing_limit) begin
        timed_zigbee.tracked_phase = shift_zigbee.tracked_phase + 2'd1;
        timed_zigbee.timing_integrator = 4'sd0;
      end else if (timing_enabled && 5'(integrator_sum) <= -timing_limit) begin
        timed_zigbee.tracked_phase = shift_zigbee.tracked_phase - 2'd1;
        timed_zigbee.timing_integrator = 4'sd0;
      end
    end
  end

  logic               pending_valid;
  logic [5:0]         pending_stream;
  logic [63:0]        pending_back;
  logic               pending_le_loop;
  logic               pending_decision_positive;
  logic signed [3:0]  pending_integrator;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= shift_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_stream <= shift_stream;
    if (shift_le_loop) begin
      pending_back <= pended_le;
    end else if (shift_le.mode == MODE_ZIGBEE_TRACK) begin
      pending_back <= timed_zigbee;
    end else begin
      pending_back <= shift_back;
    end
    pending_le_loop <= shift_le_loop;
    pending_decision_positive <= shift_decision_positive;
    pending_integrator <= integrator_sum;
  end

  // INTEGRAL SHIFT, TIMING MOVES AND QUADRANT
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t           pending_le;
  /* verilator lint_on UNUSEDSIGNAL */
  back_le_t           moved_le;
  logic signed [11:0] pending_wide;

  assign pending_le = pending_back;
  assign pending_wide = 12'(pending_le.pending);

  always_comb begin
    moved_le = pending_le;
    moved_le.timing_integrator = pending_integrator;
    if (timing_enabled && 5'(pending_integrator) >= timing_limit) begin
      moved_le.completion_counter = pending_le.completion_counter - 4'd1;
      moved_le.timing_integrator = 4'sd0;
    end else if (timing_enabled && 5'(pending_integrator) <= -timing_limit) begin
      moved_le.completion_counter = pending_le.completion_counter + 4'd1;
      moved_le.skip = 1'b1;
      moved_le.timing_integrator = 4'sd0;
    end
    moved_le.quadrant = pending_decision_positive ? pending_le.quadrant + 2'd1 : pending_le.quadrant - 2'd1;
  end

  logic               integral_valid;
  logic [5:0]         integral_stream;
  logic [63:0]        integral_back;
  logic               integral_le_loop;
  logic signed [11:0] integral_value;
  logic               integral_round;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      integral_valid <= 1'b0;
    end else begin
      integral_valid <= pending_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    integral_stream <= pending_stream;
    integral_back <= pending_le_loop ? moved_le : pending_back;
    integral_le_loop <= pending_le_loop;
    integral_value <= pending_wide >>> integral_shift;
    integral_round <= round_up(pending_wide, integral_shift);
  end

  // FREQUENCY INTEGRAL AND WRITE-BACK
  /* verilator lint_off UNUSEDSIGNAL */
  back_le_t integral_le;
  /* verilator lint_on UNUSEDSIGNAL */
  back_le_t final_le;

  assign integral_le = integral_back;

  always_comb begin
    final_le = integral_le;
    final_le.frequency = saturate12(13'(integral_le.frequency) + 13'(integral_value) + 13'(integral_round));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      back_write_valid <= 1'b0;
    end else begin
      back_write_valid <= integral_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    back_write_stream <= integral_stream;
    back_write_data <= integral_le_loop ? final_le : integral_back;
  end

endmodule
