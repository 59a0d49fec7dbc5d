// Add-compare-select for the eight-state LE Coded trellis, shared by all LE streams.
module demod_viterbi_acs #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      in_valid,
  input  logic [79:0]               in_metrics,
  input  logic [5:0]                in_lambda0,
  input  logic [5:0]                in_lambda1,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  output logic                      out_valid,
  output logic [79:0]               out_metrics,
  output logic [7:0]                out_survivors,
  output logic [2:0]                out_best_state,
  output logic                      out_decision,
  output logic                      out_expected_c0,
  output logic                      out_expected_c1,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  // BRANCH METRICS
  // term[c] is the signed sum +/-lambda0 +/-lambda1 for the code pair c = {c0, c1}. The branch
  // metric is (64 + term) >> 1, and the metric of a pair minus that of its complement is exactly
  // term, which lets the compare start from the inputs instead of from the candidate sums.

  logic signed [5:0] lambda0;
  logic signed [5:0] lambda1;
  logic signed [6:0] term [4];
  logic [5:0]        branch_metric [4];

  assign lambda0 = (in_lambda0 == 6'b100000) ? -6'sd31 : $signed(in_lambda0);
  assign lambda1 = (in_lambda1 == 6'b100000) ? -6'sd31 : $signed(in_lambda1);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [6:0] part0;
      logic signed [6:0] part1;
      part0 = c[1] ? -7'(lambda0) : 7'(lambda0);
      part1 = c[0] ? -7'(lambda1) : 7'(lambda1);
      term[c] = part0 + part1;
      branch_metric[c] = 6'((7'd64 + 7'(term[c])) >> 1);
    end
  end

  // ADD COMPARE SELECT
  logic [9:0] metric [8];
  logic [9:0] next_metric [8];
  logic [7:0] survivor;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      metric[n] = in_metrics[10*n +: 10];
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic       code0;
      logic       code1;
      logic [1:0] pair;
      logic [9:0] candidate0;
      logic [9:0] candidate1;
      logic [9:0] margin;
      logic [9:0] previous0;
      logic [9:0] previous1;
      code0 = n[2] ^ n[1] ^ n[0];
      code1 = n[2] ^ n[0];
      pair = {code0, code1};
      previous0 = metric[{n[1:0], 1'b0}];
      previous1 = metric[{n[1:0], 1'b1}];
      candidate0 = previous0 + 10'(branch_metric[pair]);
      candidate1 = previous1 + 10'(branch_metric[~pair]);
      // margin = (candidate0 - candidate1) - 1, so x = 1 wins for a margin of 0 to 510
      margin = previous0 + ~previous1 + 10'($signed(term[pair]));
      survivor[n] = !margin[9] && !(&margin[8:0]);
      next_metric[n] = survivor[n] ? candidate1 : candidate0;
    end
  end

  logic                      acs_valid;
  logic [9:0]                acs_metric [8];
  logic [7:0]                acs_survivors;
  logic [SIDEBAND_WIDTH-1:0] acs_sideband;

  always_ff @(posedge clk) begin
    acs_valid <= in_valid;
    acs_survivors <= survivor;
    acs_sideband <= in_sideband;
    for (int n = 0; n < 8; n++) begin
      acs_metric[n] <= next_metric[n];
    end
  end

  // BEST STATE
  // All 28 pairwise comparisons run in parallel. The metrics of one step never spread by 512
  // or more, so the modulo comparison is a total order and exactly one state is best.

  logic [7:0] better [8];   // better[i][j]: state j is strictly below state i
  logic [7:0] best_onehot;
  logic [2:0] best_state;
  logic       expected_c0;
  logic       expected_c1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      better[i] = '0;
      for (int j = i + 1; j < 8; j++) begin
        logic [9:0] margin;
        margin = acs_metric[i] + ~acs_metric[j];
        better[i][j] = !margin[9] && !(&margin[8:0]);
      end
    end
    for (int s = 0; s < 8; s++) begin
      best_onehot[s] = 1'b1;
      for (int t = 0; t < s; t++) begin
        best_onehot[s] = best_onehot[s] && better[t][s];
      end
      for (int t = s + 1; t < 8; t++) begin
        best_onehot[s] = best_onehot[s] && !better[s][t];
      end
    end
  end

  always_comb begin
    best_state = '0;
    expected_c0 = 1'b0;
    expected_c1 = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (best_onehot[s]) begin
        best_state = best_state | 3'(s);
        expected_c0 = expected_c0 | (s[2] ^ s[1] ^ s[0] ^ acs_survivors[s]);
        expected_c1 = expected_c1 | (s[2] ^ s[0] ^ acs_survivors[s]);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    out_valid <= acs_valid;
    out_survivors <= acs_survivors;
    out_best_state <= best_state;
    out_decision <= best_state[2];
    out_expected_c0 <= expected_c0;
    out_expected_c1 <= expected_c1;
    out_sideband <= acs_sideband;
    for (int n = 0; n < 8; n++) begin
      out_metrics[10*n +: 10] <= acs_metric[n];
    end
  end

endmodule
