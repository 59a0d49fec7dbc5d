// Segment sums of the window against every pattern, shared between the 802.15.4 symbols.
module demod_correlator_blocks
  import demod_correlator_pkg::*;
#(
  parameter int FREQ_HYPOTHESES = 4,
  parameter int SEGMENTS = (FREQ_HYPOTHESES > 4) ? FREQ_HYPOTHESES : 4
) (
  input  logic                clk,
  input  logic [191:0]        window,
  input  logic [7:0]          head_kinds,
  output logic signed [6:0]   symbol_real [16][SEGMENTS],
  output logic signed [6:0]   symbol_imag [16][SEGMENTS],
  output logic signed [6:0]   preamble_real [SEGMENTS],
  output logic signed [6:0]   preamble_imag [SEGMENTS],
  output logic signed [6:0]   head_real [SEGMENTS],
  output logic signed [6:0]   head_imag [SEGMENTS]
);

  // A symbol sum is rotated so that the first chip of its span has quarter turn 0, and the dft
  // unit restores the turn of each segment from SYMBOL_TURN. The LE sums carry their own turns.

  localparam int GROUPS_PER_SEGMENT = 8 / SEGMENTS;
  localparam logic [7:0] PREAMBLE_KINDS = 8'b1010_1010;    // bit g set where group g is 1100

  // Tables are read through functions, because Verilator takes an element of an unpacked array
  // parameter as a constant only there.
  function automatic int walk_column(logic [3:0] walk, logic [1:0] column);
    return int'(WALK[walk][column]);
  endfunction

  function automatic int symbol_walk(logic [3:0] symbol, logic [2:0] group);
    return SYMBOL_WALK[symbol][group];
  endfunction

  function automatic logic [1:0] symbol_turn(logic [3:0] symbol, logic [2:0] group);
    return SYMBOL_TURN[symbol][group];
  endfunction

  function automatic logic signed [7:0] turn_real(logic signed [7:0] x, logic signed [7:0] y, logic [1:0] turn);
    case (turn)
      2'd0:    return x;
      2'd1:    return y;
      2'd2:    return -x;
      default: return -y;
    endcase
  endfunction

  function automatic logic signed [7:0] turn_imag(logic signed [7:0] x, logic signed [7:0] y, logic [1:0] turn);
    case (turn)
      2'd0:    return y;
      2'd1:    return -x;
      2'd2:    return -y;
      default: return x;
    endcase
  endfunction

  logic signed [2:0] chip_i [32];
  logic signed [2:0] chip_q [32];
  logic signed [4:0] pair_real [16][PAIR_STEPS];
  logic signed [4:0] pair_imag [16][PAIR_STEPS];
  logic signed [5:0] group_real [8][GROUP_WALKS];
  logic signed [5:0] group_imag [8][GROUP_WALKS];
  logic signed [6:0] symbol_sum_real [16][SEGMENTS];
  logic signed [6:0] symbol_sum_imag [16][SEGMENTS];
  logic signed [5:0] preamble_group_real [8];
  logic signed [5:0] preamble_group_imag [8];
  logic signed [5:0] head_group_real [8];
  logic signed [5:0] head_group_imag [8];
  logic signed [6:0] preamble_sum_real [SEGMENTS];
  logic signed [6:0] preamble_sum_imag [SEGMENTS];
  logic signed [6:0] head_sum_real [SEGMENTS];
  logic signed [6:0] head_sum_imag [SEGMENTS];

  // CHIPS
  for (genvar k = 0; k < 32; k++) begin : chip_g
    assign chip_i[k] = window[6 * k +: 3];
    assign chip_q[k] = window[6 * k + 3 +: 3];
  end

  // PAIRS
  for (genvar k = 0; k < 16; k++) begin : pair_g
    for (genvar s = 0; s < PAIR_STEPS; s++) begin : step_g
      assign pair_real[k][s] = 5'(chip_i[2 * k] + turn_real(8'(chip_i[2 * k + 1]), 8'(chip_q[2 * k + 1]), PAIR_TURN[s]));
      assign pair_imag[k][s] = 5'(chip_q[2 * k] + turn_imag(8'(chip_i[2 * k + 1]), 8'(chip_q[2 * k + 1]), PAIR_TURN[s]));
    end
  end

  // GROUPS
  // The 16 symbols make only GROUP_WALKS distinct walks over any four-chip group, so the
  // symbols share these group sums. No two symbols share a segment sum.
  for (genvar g = 0; g < 8; g++) begin : group_g
    for (genvar w = 0; w < GROUP_WALKS; w++) begin : walk_g
      localparam int FIRST = walk_column(4'(w), 2'(WALK_FIRST_PAIR));
      localparam int SECOND = walk_column(4'(w), 2'(WALK_SECOND_PAIR));
      localparam logic [1:0] TURN = 2'(walk_column(4'(w), 2'(WALK_TURN)));

      assign group_real[g][w] = 6'(pair_real[2 * g][FIRST] +
                                   turn_real(8'(pair_real[2 * g + 1][SECOND]), 8'(pair_imag[2 * g + 1][SECOND]), TURN));
      assign group_imag[g][w] = 6'(pair_imag[2 * g][FIRST] +
                                   turn_imag(8'(pair_real[2 * g + 1][SECOND]), 8'(pair_imag[2 * g + 1][SECOND]), TURN));
    end
  end

  // SYMBOL SEGMENTS
  for (genvar p = 0; p < 16; p++) begin : symbol_g
    for (genvar t = 0; t < SEGMENTS; t++) begin : segment_g
      localparam int HEAD = GROUPS_PER_SEGMENT * t;

      if (GROUPS_PER_SEGMENT == 1) begin : single_g
        localparam int WALK_INDEX = symbol_walk(4'(p), 3'(HEAD));

        assign symbol_sum_real[p][t] = 7'(group_real[HEAD][WALK_INDEX]);
        assign symbol_sum_imag[p][t] = 7'(group_imag[HEAD][WALK_INDEX]);
      end else begin : double_g
        localparam logic [1:0] TURN = symbol_turn(4'(p), 3'(HEAD + 1)) - symbol_turn(4'(p), 3'(HEAD));
        localparam int FIRST = symbol_walk(4'(p), 3'(HEAD));
        localparam int SECOND = symbol_walk(4'(p), 3'(HEAD + 1));

        assign symbol_sum_real[p][t] = 7'(group_real[HEAD][FIRST] +
                                          turn_real(8'(group_real[HEAD + 1][SECOND]), 8'(group_imag[HEAD + 1][SECOND]), TURN));
        assign symbol_sum_imag[p][t] = 7'(group_imag[HEAD][FIRST] +
                                          turn_imag(8'(group_real[HEAD + 1][SECOND]), 8'(group_imag[HEAD + 1][SECOND]), TURN));
      end
    end
  end

  // LE GROUPS
  // Group 1100 has turns 0, 1, 1, 0 and group 0011 has turns 3, 2, 2, 3, so both kinds come from
  // the same four rail pairs and the two LE patterns share them.
  for (genvar g = 0; g < 8; g++) begin : le_group_g
    logic signed [3:0] outer_i;
    logic signed [3:0] inner_q;
    logic signed [3:0] outer_q;
    logic signed [3:0] inner_i;
    logic signed [5:0] rising_real;     // 1100
    logic signed [5:0] rising_imag;
    logic signed [5:0] falling_real;    // 0011
    logic signed [5:0] falling_imag;

    assign outer_i = chip_i[4 * g] + chip_i[4 * g + 3];
    assign inner_q = chip_q[4 * g + 1] + chip_q[4 * g + 2];
    assign outer_q = chip_q[4 * g] + chip_q[4 * g + 3];
    assign inner_i = chip_i[4 * g + 1] + chip_i[4 * g + 2];

    assign rising_real = 6'(outer_i + inner_q);
    assign rising_imag = 6'(outer_q - inner_i);
    assign falling_real = -6'(outer_q) - 6'(inner_i);
    assign falling_imag = 6'(outer_i - inner_q);

    assign preamble_group_real[g] = PREAMBLE_KINDS[g] ? rising_real : falling_real;
    assign preamble_group_imag[g] = PREAMBLE_KINDS[g] ? rising_imag : falling_imag;
    assign head_group_real[g] = head_kinds[g] ? rising_real : falling_real;
    assign head_group_imag[g] = head_kinds[g] ? rising_imag : falling_imag;
  end

  // LE SEGMENTS
  for (genvar t = 0; t < SEGMENTS; t++) begin : le_segment_g
    if (GROUPS_PER_SEGMENT == 1) begin : single_g
      assign preamble_sum_real[t] = 7'(preamble_group_real[t]);
      assign preamble_sum_imag[t] = 7'(preamble_group_imag[t]);
      assign head_sum_real[t] = 7'(head_group_real[t]);
      assign head_sum_imag[t] = 7'(head_group_imag[t]);
    end else begin : double_g
      assign preamble_sum_real[t] = 7'(preamble_group_real[2 * t] + preamble_group_real[2 * t + 1]);
      assign preamble_sum_imag[t] = 7'(preamble_group_imag[2 * t] + preamble_group_imag[2 * t + 1]);
      assign head_sum_real[t] = 7'(head_group_real[2 * t] + head_group_real[2 * t + 1]);
      assign head_sum_imag[t] = 7'(head_group_imag[2 * t] + head_group_imag[2 * t + 1]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    symbol_real <= symbol_sum_real;
    symbol_imag <= symbol_sum_imag;
    preamble_real <= preamble_sum_real;
    preamble_imag <= preamble_sum_imag;
    head_real <= head_sum_real;
    head_imag <= head_sum_imag;
  end

endmodule
