// Multichannel Bluetooth LE Coded and IEEE 802.15.4 demodulator.
module demod
  import demod_pkg::*;
#(
  parameter int FREQ_HYPOTHESES = 2
) (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // SAMPLE STREAM
  input  logic        sample_tvalid,
  output logic        sample_tready,
  input  logic [31:0] sample_tdata,

  // FRAME STREAM
  output logic        frame_tvalid,
  input  logic        frame_tready,
  output logic [63:0] frame_tdata,
  output logic [7:0]  frame_tkeep,
  output logic        frame_tlast,
  output logic [5:0]  frame_tid,
  output logic [1:0]  frame_tuser,

  // FABRIC CLOCK, RESET AND CONFIGURATION
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,              // stitched to the chains after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // STAGE BUDGET
  // Edge, counted from the input register, at which each stage's last register loads. The
  // context is read at the accept edge, and the back word is written one edge after the loops.
  localparam int ACCEPT_EDGE = 1;
  localparam int CONTEXT_EDGE = ACCEPT_EDGE + 1;
  localparam int FRONT_END_EDGE = CONTEXT_EDGE + 4;
  localparam int WINDOW_EDGE = FRONT_END_EDGE + 4;
  localparam int CHIP_MATCHER_EDGE = FRONT_END_EDGE + 5 + VITERBI_ACS_LATENCY;
  localparam int CORRELATOR_EDGE = WINDOW_EDGE + correlator_latency(FREQ_HYPOTHESES);
  localparam int ALIGN_EDGE = (CHIP_MATCHER_EDGE > CORRELATOR_EDGE) ? CHIP_MATCHER_EDGE : CORRELATOR_EDGE;
  localparam int DETECTOR_EDGE = ALIGN_EDGE + 3;
  localparam int LOOPS_EDGE = DETECTOR_EDGE + 5;
  localparam int BACK_WRITE_EDGE = LOOPS_EDGE + 1;
  localparam int CONTEXT_LOOP_CYCLES = BACK_WRITE_EDGE - ACCEPT_EDGE;
  localparam int EVENT_STAGE_EDGE = ALIGN_EDGE + 2;

  assign scan_out = '0;

  // CORE RESET AND CLEAR PASS
  // The clear pass writes zeros to every window and context word in 128 cycles, alongside the
  // first configuration transfer after the reset, and sample_tready waits for both.
  logic       core_reset;
  logic       clear_valid;
  logic [6:0] clear_address;
  config_t    core_config;
  logic       config_valid;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_valid <= 1'b1;
      clear_address <= '0;
    end else if (clear_valid) begin
      clear_valid <= clear_address != 7'd127;
      clear_address <= clear_address + 7'd1;
    end
  end

  // The registered reset also holds sample_tready low, because after a reset of one cycle the
  // clear pass and the configuration have not yet seen it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_reset) begin
      sample_tready <= 1'b0;
    end else begin
      sample_tready <= !clear_valid && config_valid;
    end
  end

  // CONFIGURATION AND COUNTERS
  status_t status;
  logic    tag_error;
  logic    revisit_error;
  logic    accept_valid;
  logic    abort_strobe;
  logic    frame_done_strobe;

  demod_config u_config (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_config   (core_config),
    .config_valid  (config_valid),
    .status        (status)
  );

  demod_counters u_counters (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .tag_error     (tag_error),
    .revisit_error (revisit_error),
    .abort         (abort_strobe),
    .frame_done    (frame_done_strobe),
    .sample_accept (accept_valid),
    .status        (status)
  );

  // INGRESS
  logic               read_valid;
  logic [5:0]         read_stream;
  logic [5:0]         accept_stream;
  logic signed [11:0] accept_i;
  logic signed [11:0] accept_q;
  logic               back_write_valid;
  logic [5:0]         back_write_stream;
  logic [63:0]        back_write_data;
  logic               event_stage_valid;
  logic [31:0]        event_timestamp;

  demod_ingress #(
    .CONTEXT_LOOP_CYCLES (CONTEXT_LOOP_CYCLES),
    .TIMESTAMP_DEPTH     (EVENT_STAGE_EDGE)
  ) u_ingress (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_reset        (core_reset),
    .sample_tvalid     (sample_tvalid),
    .sample_tready     (sample_tready),
    .sample_tdata      (sample_tdata),
    .stream_enable     (core_config.stream_enable),
    .sample_count      (status.sample_count),
    .read_valid        (read_valid),
    .read_stream       (read_stream),
    .accept_valid      (accept_valid),
    .accept_stream     (accept_stream),
    .accept_i          (accept_i),
    .accept_q          (accept_q),
    .tag_error         (tag_error),
    .revisit_error     (revisit_error),
    .writeback_valid   (back_write_valid),
    .writeback_stream  (back_write_stream),
    .event_stage_valid (event_stage_valid),
    .event_timestamp   (event_timestamp)
  );

  // CONTEXT
  logic               context_valid;
  logic [5:0]         context_stream;
  logic signed [11:0] context_i;
  logic signed [11:0] context_q;
  logic [127:0]       context_front;
  logic [63:0]        context_back;
  logic               front_write_valid;
  logic [5:0]         front_write_stream;
  logic [127:0]       front_write_data;

  demod_context u_context (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .read_valid         (read_valid),
    .read_stream        (read_stream),
    .accept_valid       (accept_valid),
    .accept_stream      (accept_stream),
    .accept_i           (accept_i),
    .accept_q           (accept_q),
    .out_valid          (context_valid),
    .out_stream         (context_stream),
    .out_i              (context_i),
    .out_q              (context_q),
    .out_front          (context_front),
    .out_back           (context_back),
    .front_write_valid  (front_write_valid),
    .front_write_stream (front_write_stream),
    .front_write_data   (front_write_data),
    .back_write_valid   (back_write_valid),
    .back_write_stream  (back_write_stream),
    .back_write_data    (back_write_data),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address)
  );

  // FRONT END
  logic              prescaled_valid;
  logic [5:0]        prescaled_stream;
  logic signed [6:0] prescaled_i;
  logic signed [6:0] prescaled_q;
  logic [15:0]       prescaled_theta;
  logic [127:0]      prescaled_front;
  logic [63:0]       prescaled_back;

  demod_front_end u_front_end (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .in_valid   (context_valid),
    .in_stream  (context_stream),
    .in_i       (context_i),
    .in_q       (context_q),
    .in_front   (context_front),
    .in_back    (context_back),
    .out_valid  (prescaled_valid),
    .out_stream (prescaled_stream),
    .out_i      (prescaled_i),
    .out_q      (prescaled_q),
    .out_theta  (prescaled_theta),
    .out_front  (prescaled_front),
    .out_back   (prescaled_back)
  );

  // CHIP MATCHER AND VITERBI STEP
  logic               window_valid;
  logic [5:0]         window_stream;
  logic [7:0]         window_number;
  logic [2:0]         window_stale_bit;
  logic [1:0]         window_pattern_set;
  logic [5:0]         window_chip;
  logic [5:0]         result_stream;
  logic               result_clear;
  logic               result_valid;
  logic               result_access_match;
  logic [1:0]         result_coding;
  logic [7:0]         result_length;
  logic               viterbi_valid;
  logic [79:0]        viterbi_metrics;
  logic [5:0]         viterbi_lambda0;
  logic [5:0]         viterbi_lambda1;
  logic [1:0]         viterbi_sideband;
  logic               viterbi_out_valid;
  logic [79:0]        viterbi_out_metrics;
  logic [7:0]         viterbi_out_survivors;
  logic [2:0]         viterbi_out_best_state;
  logic               viterbi_out_expected_c1;
  logic [1:0]         viterbi_out_sideband;
  logic               survivor_valid;
  logic [5:0]         survivor_stream;
  logic [11:0]        survivor_step;
  logic [7:0]         survivor_byte;
  logic               matched_valid;
  logic [5:0]         matched_stream;
  logic [63:0]        matched_back;
  logic               matched_symbol;
  logic               matched_skip_consumed;
  logic               matched_step;
  logic               matched_term1;
  logic               matched_normal;
  logic [2:0]         matched_best_state;
  logic               matched_decision_positive;
  logic signed [10:0] matched_rotated_i;
  logic signed [10:0] matched_rotated_q;
  logic               matched_coding_s2;
  logic               matched_flush_take;
  logic               matched_flush_accept;
  logic               matched_length_take;
  logic [7:0]         matched_length;
  logic [11:0]        matched_span_mismatches;
  logic [1:0]         matched_span_leader;

  demod_chip_matcher #(
    .VITERBI_LATENCY (VITERBI_ACS_LATENCY)
  ) u_chip_matcher (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .le_chip_shift           (core_config.le_chip_shift),
    .zigbee_chip_shift       (core_config.zigbee_chip_shift),
    .soft_shift              (core_config.soft_shift),
    .access_address          (core_config.access_address[7:0]),
    .in_valid                (prescaled_valid),
    .in_stream               (prescaled_stream),
    .in_i                    (prescaled_i),
    .in_q                    (prescaled_q),
    .in_theta                (prescaled_theta),
    .in_front                (prescaled_front),
    .in_back                 (prescaled_back),
    .window_valid            (window_valid),
    .window_stream           (window_stream),
    .window_number           (window_number),
    .window_stale_bit        (window_stale_bit),
    .window_pattern_set      (window_pattern_set),
    .window_chip             (window_chip),
    .result_stream           (result_stream),
    .result_clear            (result_clear),
    .result_valid            (result_valid),
    .result_access_match     (result_access_match),
    .result_coding           (result_coding),
    .result_length           (result_length),
    .viterbi_valid           (viterbi_valid),
    .viterbi_metrics         (viterbi_metrics),
    .viterbi_lambda0         (viterbi_lambda0),
    .viterbi_lambda1         (viterbi_lambda1),
    .viterbi_sideband        (viterbi_sideband),
    .viterbi_out_valid       (viterbi_out_valid),
    .viterbi_out_metrics     (viterbi_out_metrics),
    .viterbi_out_survivors   (viterbi_out_survivors),
    .viterbi_out_best_state  (viterbi_out_best_state),
    .viterbi_out_expected_c1 (viterbi_out_expected_c1),
    .viterbi_out_sideband    (viterbi_out_sideband),
    .survivor_valid          (survivor_valid),
    .survivor_stream         (survivor_stream),
    .survivor_step           (survivor_step),
    .survivor_byte           (survivor_byte),
    .front_write_valid       (front_write_valid),
    .front_write_stream      (front_write_stream),
    .front_write_data        (front_write_data),
    .out_valid               (matched_valid),
    .out_stream              (matched_stream),
    .out_back                (matched_back),
    .out_symbol              (matched_symbol),
    .out_skip_consumed       (matched_skip_consumed),
    .out_step                (matched_step),
    .out_term1               (matched_term1),
    .out_normal              (matched_normal),
    .out_best_state          (matched_best_state),
    .out_decision_positive   (matched_decision_positive),
    .out_rotated_i           (matched_rotated_i),
    .out_rotated_q           (matched_rotated_q),
    .out_coding_s2           (matched_coding_s2),
    .out_flush_take          (matched_flush_take),
    .out_flush_accept        (matched_flush_accept),
    .out_length_take         (matched_length_take),
    .out_length              (matched_length),
    .out_span_mismatches     (matched_span_mismatches),
    .out_span_leader         (matched_span_leader)
  );

  // The loops take the expected last symbol from c1 alone, so the decision and c0 outputs
  // of the add-compare-select stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  demod_viterbi_acs #(
    .SIDEBAND_WIDTH (2)
  ) u_viterbi (
    .clk             (core_clk),
    .in_valid        (viterbi_valid),
    .in_metrics      (viterbi_metrics),
    .in_lambda0      (viterbi_lambda0),
    .in_lambda1      (viterbi_lambda1),
    .in_sideband     (viterbi_sideband),
    .out_valid       (viterbi_out_valid),
    .out_metrics     (viterbi_out_metrics),
    .out_survivors   (viterbi_out_survivors),
    .out_best_state  (viterbi_out_best_state),
    .out_decision    (),
    .out_expected_c0 (),
    .out_expected_c1 (viterbi_out_expected_c1),
    .out_sideband    (viterbi_out_sideband)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // WINDOW STORE AND CORRELATOR
  logic               stale_set_valid;
  logic [5:0]         stale_set_stream;
  logic               stale_set_le;
  logic               stale_set_zigbee;
  logic               correlator_valid;
  logic [191:0]       correlator_window;
  logic [1:0]         correlator_pattern_set;
  logic [2:0]         correlator_sideband;
  logic               winner_valid;
  logic [4:0]         winner_pattern;
  logic [2:0]         winner_hypothesis;
  logic [10:0]        winner_magnitude;
  logic signed [9:0]  winner_last_real;
  logic signed [9:0]  winner_last_imag;
  logic [2:0]         winner_sideband;
  logic               winner_head_clear;
  logic [1:0]         head_end_quadrant;

  demod_window_store u_window_store (
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .window_valid           (window_valid),
    .window_stream          (window_stream),
    .window_number          (window_number),
    .window_stale_bit       (window_stale_bit),
    .window_pattern_set     (window_pattern_set),
    .window_chip            (window_chip),
    .stale_set_valid        (stale_set_valid),
    .stale_set_stream       (stale_set_stream),
    .stale_set_le           (stale_set_le),
    .stale_set_zigbee       (stale_set_zigbee),
    .clear_valid            (clear_valid),
    .clear_address          (clear_address),
    .correlator_valid       (correlator_valid),
    .correlator_window      (correlator_window),
    .correlator_pattern_set (correlator_pattern_set),
    .correlator_sideband    (correlator_sideband)
  );

  // The detector takes its phase estimate from B[H-1] of pattern 17, so X of the winner stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  demod_correlator #(
    .FREQ_HYPOTHESES (FREQ_HYPOTHESES),
    .SIDEBAND_WIDTH  (3)
  ) u_correlator (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .in_valid          (correlator_valid),
    .in_window         (correlator_window),
    .in_pattern_set    (correlator_pattern_set),
    .in_sideband       (correlator_sideband),
    .access_address    (core_config.access_address[3:0]),
    .head_end_quadrant (head_end_quadrant),
    .out_valid         (winner_valid),
    .out_pattern       (winner_pattern),
    .out_hypothesis    (winner_hypothesis),
    .out_magnitude     (winner_magnitude),
    .out_real          (),
    .out_imag          (),
    .last_block_real   (winner_last_real),
    .last_block_imag   (winner_last_imag),
    .out_head_clear    (winner_head_clear),
    .out_sideband      (winner_sideband)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DETECTOR
  logic               traceback_valid;
  logic [5:0]         traceback_stream;
  logic [1:0]         traceback_kind;
  logic [11:0]        traceback_step;
  logic [2:0]         traceback_state;
  logic [11:0]        traceback_first;
  logic               frame_event_valid;
  logic [5:0]         frame_event_stream;
  logic [2:0]         frame_event_kind;
  logic [7:0]         frame_event_rssi;
  logic [31:0]        frame_event_timestamp;
  logic               frame_event_format;
  logic               frame_event_s2;
  logic [7:0]         frame_event_channel;
  logic [3:0]         frame_event_symbol;
  logic               frame_event_last;
  logic               decided_valid;
  logic [5:0]         decided_stream;
  logic [63:0]        decided_back;
  logic               decided_le_loop;
  logic               decided_decision_positive;
  logic signed [10:0] decided_rotated_i;
  logic signed [10:0] decided_rotated_q;
  logic               decided_zigbee_step;
  logic               decided_zigbee_step_up;
  logic               decided_early_capture;
  logic               decided_late_compare;
  logic [7:0]         decided_level;

  demod_detector #(
    .FREQ_HYPOTHESES (FREQ_HYPOTHESES),
    .RECORD_DELAY    (ALIGN_EDGE - CHIP_MATCHER_EDGE),
    .RESULT_DELAY    (ALIGN_EDGE - CORRELATOR_EDGE)
  ) u_detector (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .le_threshold          (core_config.le_threshold),
    .zigbee_threshold      (core_config.zigbee_threshold),
    .preamble_timeout      (core_config.preamble_timeout),
    .in_valid              (matched_valid),
    .in_stream             (matched_stream),
    .in_back               (matched_back),
    .in_symbol             (matched_symbol),
    .in_skip_consumed      (matched_skip_consumed),
    .in_step               (matched_step),
    .in_term1              (matched_term1),
    .in_normal             (matched_normal),
    .in_best_state         (matched_best_state),
    .in_decision_positive  (matched_decision_positive),
    .in_rotated_i          (matched_rotated_i),
    .in_rotated_q          (matched_rotated_q),
    .in_coding_s2          (matched_coding_s2),
    .in_flush_take         (matched_flush_take),
    .in_flush_accept       (matched_flush_accept),
    .in_length_take        (matched_length_take),
    .in_length             (matched_length),
    .in_span_mismatches    (matched_span_mismatches),
    .in_span_leader        (matched_span_leader),
    .result_valid          (winner_valid),
    .result_pattern        (winner_pattern),
    .result_hypothesis     (winner_hypothesis),
    .result_magnitude      (winner_magnitude),
    .result_last_real      (winner_last_real),
    .result_last_imag      (winner_last_imag),
    .result_sideband       (winner_sideband),
    .result_head_clear     (winner_head_clear),
    .head_end_quadrant     (head_end_quadrant),
    .event_stage_valid     (event_stage_valid),
    .event_timestamp       (event_timestamp),
    .traceback_valid       (traceback_valid),
    .traceback_stream      (traceback_stream),
    .traceback_kind        (traceback_kind),
    .traceback_step        (traceback_step),
    .traceback_state       (traceback_state),
    .traceback_first       (traceback_first),
    .frame_event_valid     (frame_event_valid),
    .frame_event_stream    (frame_event_stream),
    .frame_event_kind      (frame_event_kind),
    .frame_event_rssi      (frame_event_rssi),
    .frame_event_timestamp (frame_event_timestamp),
    .frame_event_format    (frame_event_format),
    .frame_event_s2        (frame_event_s2),
    .frame_event_channel   (frame_event_channel),
    .frame_event_symbol    (frame_event_symbol),
    .frame_event_last      (frame_event_last),
    .stale_set_valid       (stale_set_valid),
    .stale_set_stream      (stale_set_stream),
    .stale_set_le          (stale_set_le),
    .stale_set_zigbee      (stale_set_zigbee),
    .out_valid             (decided_valid),
    .out_stream            (decided_stream),
    .out_back              (decided_back),
    .out_le_loop           (decided_le_loop),
    .out_decision_positive (decided_decision_positive),
    .out_rotated_i         (decided_rotated_i),
    .out_rotated_q         (decided_rotated_q),
    .out_zigbee_step       (decided_zigbee_step),
    .out_zigbee_step_up    (decided_zigbee_step_up),
    .out_early_capture     (decided_early_capture),
    .out_late_compare      (decided_late_compare),
    .out_level             (decided_level)
  );

  // LOOPS
  demod_loops u_loops (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .phase_shift           (core_config.phase_shift),
    .integral_shift        (core_config.integral_shift),
    .timing_threshold      (core_config.timing_threshold),
    .zigbee_frequency_step (core_config.zigbee_frequency_step),
    .in_valid              (decided_valid),
    .in_stream             (decided_stream),
    .in_back               (decided_back),
    .in_le_loop            (decided_le_loop),
    .in_decision_positive  (decided_decision_positive),
    .in_rotated_i          (decided_rotated_i),
    .in_rotated_q          (decided_rotated_q),
    .in_zigbee_step        (decided_zigbee_step),
    .in_zigbee_step_up     (decided_zigbee_step_up),
    .in_early_capture      (decided_early_capture),
    .in_late_compare       (decided_late_compare),
    .in_level              (decided_level),
    .back_write_valid      (back_write_valid),
    .back_write_stream     (back_write_stream),
    .back_write_data       (back_write_data)
  );

  // TRACEBACK, FRAME ASSEMBLER AND OUTPUT FIFO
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
  logic        header_beat_valid;
  logic [5:0]  header_beat_stream;
  logic [63:0] header_beat_data;
  logic        data_beat_valid;
  logic [5:0]  data_beat_stream;
  logic        data_beat_closing;
  logic [63:0] data_beat_data;
  logic [2:0]  data_beat_last_byte;

  demod_traceback u_traceback (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .access_address         (core_config.access_address),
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

  demod_frame_assembler u_frame (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .crc_init               (core_config.crc_init),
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

  demod_output_fifo u_output_fifo (
    .clk                 (core_clk),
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

endmodule
