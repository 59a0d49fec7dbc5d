// Strongest counted hypothesis of the window, the lowest index winning a tie.
module demod_correlator_argmax #(
  parameter int FREQ_HYPOTHESES = 4
) (
  input  logic                clk,
  input  logic [8:0]          symbol_magnitude [16 * FREQ_HYPOTHESES],
  input  logic signed [9:0]   symbol_real [16 * FREQ_HYPOTHESES],
  input  logic signed [9:0]   symbol_imag [16 * FREQ_HYPOTHESES],
  input  logic [8:0]          le_magnitude [2 * FREQ_HYPOTHESES],     // pattern 16, then pattern 17
  input  logic signed [9:0]   le_real [2 * FREQ_HYPOTHESES],
  input  logic signed [9:0]   le_imag [2 * FREQ_HYPOTHESES],
  input  logic [1:0]          pattern_set,                            // set of the window at the leaves
  output logic [4:0]          winner_pattern,
  output logic [2:0]          winner_hypothesis,
  output logic [10:0]         winner_magnitude,
  output logic signed [10:0]  winner_real,
  output logic signed [10:0]  winner_imag,
  output logic                head_clear           // largest M of pattern 17 >= that of pattern 16 plus an eighth
);

  // The 802.15.4 symbols and the LE patterns never count for the same window, so each has its own
  // tree and the pattern set picks between the two winners at the end. A candidate carries the
  // positions it won at below its magnitude and X, the first stage lowest, which together give its
  // leaf index.

  localparam int H = FREQ_HYPOTHESES;
  localparam int HYPOTHESIS_BITS = (H == 2) ? 1 : (H == 4) ? 2 : 3;
  localparam int CANDIDATE_BITS = 9 + 10 + 10;            // magnitude, Re X, Im X
  localparam int FIRST_BITS = CANDIDATE_BITS + 2;
  localparam int SYMBOL_FIRST = 4 * H;
  localparam int LE_FIRST = H / 2;

  logic [CANDIDATE_BITS-1:0] symbol_leaf [16 * H];
  logic [CANDIDATE_BITS-1:0] le_leaf [2 * H];
  logic [FIRST_BITS-1:0]     symbol_first [SYMBOL_FIRST];
  logic [FIRST_BITS-1:0]     le_first [LE_FIRST];
  logic [1:0]                first_set;

  // LEAVES
  // Pattern 17 is cleared for set 1. It then ties at best with pattern 16, which comes first.
  for (genvar n = 0; n < 16 * H; n++) begin : symbol_leaf_g
    assign symbol_leaf[n] = {symbol_magnitude[n], symbol_real[n], symbol_imag[n]};
  end

  for (genvar n = 0; n < 2 * H; n++) begin : le_leaf_g
    if (n < H) begin : preamble_g
      assign le_leaf[n] = {le_magnitude[n], le_real[n], le_imag[n]};
    end else begin : head_g
      assign le_leaf[n] = {(pattern_set == 2'd1) ? 9'd0 : le_magnitude[n], le_real[n], le_imag[n]};
    end
  end

  // FIRST STAGE
  for (genvar g = 0; g < SYMBOL_FIRST; g++) begin : symbol_first_g
    logic [CANDIDATE_BITS-1:0] group [4];
    logic [CANDIDATE_BITS-1:0] winner;
    logic [1:0]                position;

    for (genvar i = 0; i < 4; i++) begin : member_g
      assign group[i] = symbol_leaf[4 * g + i];
    end

    demod_correlator_pick #(
      .COUNT (4),
      .WIDTH (CANDIDATE_BITS)
    ) u_pick (
      .candidate (group),
      .winner    (winner),
      .position  (position)
    );

    always_ff @(posedge clk) begin
      symbol_first[g] <= {winner, position};
    end
  end

  for (genvar g = 0; g < LE_FIRST; g++) begin : le_first_g
    logic [CANDIDATE_BITS-1:0] group [4];
    logic [CANDIDATE_BITS-1:0] winner;
    logic [1:0]                position;

    for (genvar i = 0; i < 4; i++) begin : member_g
      assign group[i] = le_leaf[4 * g + i];
    end

    demod_correlator_pick #(
      .COUNT (4),
      .WIDTH (CANDIDATE_BITS)
    ) u_pick (
      .candidate (group),
      .winner    (winner),
      .position  (position)
    );

    always_ff @(posedge clk) begin
      le_first[g] <= {winner, position};
    end
  end

  always_ff @(posedge clk) begin
    first_set <= pattern_set;
  end

  // LARGEST MAGNITUDE OF EACH LE PATTERN
  // The head test needs pattern 17 clear of pattern 16 by an eighth; both maxima are taken
  // beside the first stage and compared one stage later.
  logic [8:0] preamble_largest;
  logic [8:0] head_largest;
  logic [8:0] first_preamble_largest;
  logic [8:0] first_head_largest;

  always_comb begin
    preamble_largest = le_magnitude[0];
    head_largest = le_magnitude[H];
    for (int m = 1; m < H; m++) begin
      if (le_magnitude[m] > preamble_largest) begin
        preamble_largest = le_magnitude[m];
      end
      if (le_magnitude[H + m] > head_largest) begin
        head_largest = le_magnitude[H + m];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_preamble_largest <= preamble_largest;
    first_head_largest <= head_largest;
  end

  // MIDDLE STAGE
  // At H = 2 the eight symbol survivors go straight to the last stage.
  localparam int FINAL_COUNT = (H == 2) ? 8 : H;
  localparam int FINAL_BITS = (H == 2) ? FIRST_BITS : FIRST_BITS + 2;
  localparam int FINAL_POSITION_BITS = (H == 2) ? 3 : HYPOTHESIS_BITS;
  localparam int LE_FINAL_BITS = FIRST_BITS + HYPOTHESIS_BITS - 1;

  logic [FINAL_BITS-1:0]    final_candidate [FINAL_COUNT];
  logic [LE_FINAL_BITS-1:0] le_final;
  logic [1:0]               final_set;
  logic [8:0]               final_preamble_largest;
  logic [8:0]               final_head_largest;

  if (H == 2) begin : direct_g
    assign final_candidate = symbol_first;
    assign le_final = le_first[0];
    assign final_set = first_set;
    assign final_preamble_largest = first_preamble_largest;
    assign final_head_largest = first_head_largest;

  end else begin : middle_g
    logic [FIRST_BITS-1:0]               le_winner;
    logic [LE_FINAL_BITS-FIRST_BITS-1:0] le_position;

    for (genvar g = 0; g < H; g++) begin : symbol_second_g
      logic [FIRST_BITS-1:0] group [4];
      logic [FIRST_BITS-1:0] winner;
      logic [1:0]            position;

      for (genvar i = 0; i < 4; i++) begin : member_g
        assign group[i] = symbol_first[4 * g + i];
      end

      demod_correlator_pick #(
        .COUNT (4),
        .WIDTH (FIRST_BITS)
      ) u_pick (
        .candidate (group),
        .winner    (winner),
        .position  (position)
      );

      always_ff @(posedge clk) begin
        final_candidate[g] <= {winner[FIRST_BITS-1 -: CANDIDATE_BITS], position, winner[1:0]};
      end
    end

    demod_correlator_pick #(
      .COUNT         (LE_FIRST),
      .WIDTH         (FIRST_BITS),
      .POSITION_BITS (HYPOTHESIS_BITS - 1)
    ) u_le_pick (
      .candidate (le_first),
      .winner    (le_winner),
      .position  (le_position)
    );

    always_ff @(posedge clk) begin
      le_final <= {le_winner[FIRST_BITS-1 -: CANDIDATE_BITS], le_position, le_winner[1:0]};
      final_set <= first_set;
      final_preamble_largest <= first_preamble_largest;
      final_head_largest <= first_head_largest;
    end
  end

  // LAST STAGE
  localparam int SYMBOL_INDEX_BITS = 4 + HYPOTHESIS_BITS;
  localparam int LE_INDEX_BITS = 1 + HYPOTHESIS_BITS;

  logic [FINAL_BITS-1:0]          symbol_winner;
  logic [FINAL_POSITION_BITS-1:0] symbol_position;
  logic [SYMBOL_INDEX_BITS-1:0]   symbol_index;
  logic [LE_INDEX_BITS-1:0]       le_index;
  logic [CANDIDATE_BITS-1:0]      chosen;

  demod_correlator_pick #(
    .COUNT         (FINAL_COUNT),
    .WIDTH         (FINAL_BITS),
    .POSITION_BITS (FINAL_POSITION_BITS)
  ) u_pick (
    .candidate (final_candidate),
    .winner    (symbol_winner),
    .position  (symbol_position)
  );

  assign symbol_index = {symbol_position, symbol_winner[FINAL_BITS-CANDIDATE_BITS-1:0]};
  assign le_index = le_final[LE_FINAL_BITS-CANDIDATE_BITS-1:0];
  assign chosen = (final_set == 2'd0) ? symbol_winner[FINAL_BITS-1 -: CANDIDATE_BITS]
                                      : le_final[LE_FINAL_BITS-1 -: CANDIDATE_BITS];

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (final_set == 2'd0) begin
      winner_pattern <= 5'(symbol_index[SYMBOL_INDEX_BITS-1:HYPOTHESIS_BITS]);
      winner_hypothesis <= 3'(symbol_index[HYPOTHESIS_BITS-1:0]);
    end else begin
      winner_pattern <= le_index[LE_INDEX_BITS-1] ? 5'd17 : 5'd16;
      winner_hypothesis <= 3'(le_index[HYPOTHESIS_BITS-1:0]);
    end
    winner_magnitude <= 11'(chosen[CANDIDATE_BITS-1 -: 9]);
    head_clear <= {1'b0, final_head_largest} >= {1'b0, final_preamble_largest} + 10'(final_preamble_largest[8:3]);
    winner_real <= 11'(signed'(chosen[19:10]));
    winner_imag <= 11'(signed'(chosen[9:0]));
  end

endmodule
