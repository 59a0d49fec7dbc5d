// Correlator array that finds the strongest counted pattern and hypothesis of one window a cycle.
module demod_correlator #(
  parameter int FREQ_HYPOTHESES = 4,
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      in_valid,
  input  logic [191:0]              in_window,
  input  logic [1:0]                in_pattern_set,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  input  logic [3:0]                access_address,
  output logic [1:0]                head_end_quadrant,
  output logic                      out_valid,
  output logic [4:0]                out_pattern,
  output logic [2:0]                out_hypothesis,
  output logic [10:0]               out_magnitude,
  output logic signed [10:0]        out_real,
  output logic signed [10:0]        out_imag,
  output logic signed [9:0]         last_block_real,
  output logic signed [9:0]         last_block_imag,
  output logic                      out_head_clear,     // pattern 17 clear of pattern 16 by an eighth of M
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  // The segment sums are taken straight from in_window, which must come from a register.

  localparam int H = FREQ_HYPOTHESES;
  localparam int SEGMENTS = (H > 4) ? H : 4;
  localparam int DFT_STAGES = (H == 2) ? 1 : (H == 4) ? 2 : 3;
  localparam int LEAF_STAGE = 1 + DFT_STAGES + 1;
  localparam int LATENCY = demod_pkg::correlator_latency(H);   // LEAF_STAGE, then two tree stages at H = 2 and three above

  logic [7:0]              head_kinds;
  logic signed [6:0]       symbol_real [16][SEGMENTS];
  logic signed [6:0]       symbol_imag [16][SEGMENTS];
  logic signed [6:0]       preamble_real [SEGMENTS];
  logic signed [6:0]       preamble_imag [SEGMENTS];
  logic signed [6:0]       head_real [SEGMENTS];
  logic signed [6:0]       head_imag [SEGMENTS];
  logic [8:0]              symbol_magnitude [16 * H];
  logic signed [9:0]       symbol_spectrum_real [16 * H];
  logic signed [9:0]       symbol_spectrum_imag [16 * H];
  logic [8:0]              le_magnitude [2 * H];
  logic signed [9:0]       le_spectrum_real [2 * H];
  logic signed [9:0]       le_spectrum_imag [2 * H];
  logic signed [9:0]       last_real;
  logic signed [9:0]       last_imag;
  logic signed [9:0]       last_real_stage [2:LATENCY];
  logic signed [9:0]       last_imag_stage [2:LATENCY];
  logic                    valid_stage [1:LATENCY];
  logic [1:0]              set_stage [1:LEAF_STAGE];
  logic [SIDEBAND_WIDTH-1:0] sideband_stage [1:LATENCY];

  // PATTERN 17
  demod_correlator_patterns u_patterns (
    .access_address    (access_address),
    .head_kinds        (head_kinds),
    .head_end_quadrant (head_end_quadrant)
  );

  // SEGMENT SUMS
  demod_correlator_blocks #(
    .FREQ_HYPOTHESES (H)
  ) u_blocks (
    .clk           (clk),
    .window        (in_window),
    .head_kinds    (head_kinds),
    .symbol_real   (symbol_real),
    .symbol_imag   (symbol_imag),
    .preamble_real (preamble_real),
    .preamble_imag (preamble_imag),
    .head_real     (head_real),
    .head_imag     (head_imag)
  );

  // HYPOTHESES PER PATTERN
  for (genvar p = 0; p < 16; p++) begin : symbol_g
    logic [8:0]        magnitude [H];
    logic signed [9:0] spectrum_real [H];
    logic signed [9:0] spectrum_imag [H];

    demod_correlator_dft #(
      .FREQ_HYPOTHESES (H),
      .PATTERN         (p)
    ) u_dft (
      .clk          (clk),
      .segment_real (symbol_real[p]),
      .segment_imag (symbol_imag[p]),
      .magnitude    (magnitude),
      .real_part    (spectrum_real),
      .imag_part    (spectrum_imag)
    );

    for (genvar m = 0; m < H; m++) begin : bin_g
      assign symbol_magnitude[p * H + m] = magnitude[m];
      assign symbol_spectrum_real[p * H + m] = spectrum_real[m];
      assign symbol_spectrum_imag[p * H + m] = spectrum_imag[m];
    end
  end

  demod_correlator_dft #(
    .FREQ_HYPOTHESES (H),
    .PATTERN         (16)
  ) u_preamble_dft (
    .clk          (clk),
    .segment_real (preamble_real),
    .segment_imag (preamble_imag),
    .magnitude    (le_magnitude[0:H-1]),
    .real_part    (le_spectrum_real[0:H-1]),
    .imag_part    (le_spectrum_imag[0:H-1])
  );

  demod_correlator_dft #(
    .FREQ_HYPOTHESES (H),
    .PATTERN         (17)
  ) u_head_dft (
    .clk          (clk),
    .segment_real (head_real),
    .segment_imag (head_imag),
    .magnitude    (le_magnitude[H:2*H-1]),
    .real_part    (le_spectrum_real[H:2*H-1]),
    .imag_part    (le_spectrum_imag[H:2*H-1])
  );

  // WINNER
  demod_correlator_argmax #(
    .FREQ_HYPOTHESES (H)
  ) u_argmax (
    .clk               (clk),
    .symbol_magnitude  (symbol_magnitude),
    .symbol_real       (symbol_spectrum_real),
    .symbol_imag       (symbol_spectrum_imag),
    .le_magnitude      (le_magnitude),
    .le_real           (le_spectrum_real),
    .le_imag           (le_spectrum_imag),
    .pattern_set       (set_stage[LEAF_STAGE]),
    .winner_pattern    (out_pattern),
    .winner_hypothesis (out_hypothesis),
    .winner_magnitude  (out_magnitude),
    .winner_real       (out_real),
    .winner_imag       (out_imag),
    .head_clear        (out_head_clear)
  );

  // LAST BLOCK OF PATTERN 17
  // B[H-1] = (1 - j) w over the last SEGMENTS / H segments, before the pre-twiddle.
  always_comb begin
    logic signed [9:0] rotated_real;
    logic signed [9:0] rotated_imag;

    rotated_real = '0;
    rotated_imag = '0;
    for (int t = SEGMENTS - SEGMENTS / H; t < SEGMENTS; t++) begin
      rotated_real += 10'(head_real[t]);
      rotated_imag += 10'(head_imag[t]);
    end
    last_real = rotated_real + rotated_imag;
    last_imag = rotated_imag - rotated_real;
  end

  always_ff @(posedge clk) begin
    last_real_stage[2] <= last_real;
    last_imag_stage[2] <= last_imag;
    for (int s = 3; s <= LATENCY; s++) begin
      last_real_stage[s] <= last_real_stage[s - 1];
      last_imag_stage[s] <= last_imag_stage[s - 1];
    end
  end

  assign last_block_real = last_real_stage[LATENCY];
  assign last_block_imag = last_imag_stage[LATENCY];

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 1; s <= LATENCY; s++) begin
        valid_stage[s] <= 1'b0;
      end
    end else begin
      valid_stage[1] <= in_valid;
      for (int s = 2; s <= LATENCY; s++) begin
        valid_stage[s] <= valid_stage[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    set_stage[1] <= in_pattern_set;
    sideband_stage[1] <= in_sideband;
    for (int s = 2; s <= LEAF_STAGE; s++) begin
      set_stage[s] <= set_stage[s - 1];
    end
    for (int s = 2; s <= LATENCY; s++) begin
      sideband_stage[s] <= sideband_stage[s - 1];
    end
  end

  assign out_valid = valid_stage[LATENCY];
  assign out_sideband = sideband_stage[LATENCY];

  // Pattern set 3 names no pattern.
  assert property (@(posedge clk) disable iff (core_reset) !in_valid || in_pattern_set != 2'd3);

endmodule
