// Strongest of a few candidates, the lowest index winning a tie.
module demod_correlator_pick #(
  parameter int COUNT = 4,
  parameter int WIDTH = 29,             // magnitude in the top nine bits
  parameter int POSITION_BITS = 2       // ceil(log2(COUNT))
) (
  input  logic [WIDTH-1:0]         candidate [COUNT],
  output logic [WIDTH-1:0]         winner,
  output logic [POSITION_BITS-1:0] position
);

  // Every pair is compared once and at once, so the group costs one comparator delay and a
  // one-hot mux.

  logic [8:0]       magnitude [COUNT];
  logic [COUNT-1:0] wins;

  for (genvar i = 0; i < COUNT; i++) begin : magnitude_g
    assign magnitude[i] = candidate[i][WIDTH-1 -: 9];
  end

  // PAIRS
  always_comb begin
    logic holds;

    wins = '1;
    for (int i = 0; i < COUNT; i++) begin
      for (int j = i + 1; j < COUNT; j++) begin
        holds = magnitude[i] >= magnitude[j];
        wins[i] &= holds;
        wins[j] &= !holds;
      end
    end
  end

  // ONE-HOT MUX
  always_comb begin
    winner = '0;
    position = '0;
    for (int i = 0; i < COUNT; i++) begin
      winner |= wins[i] ? candidate[i] : '0;
      position |= wins[i] ? POSITION_BITS'(i) : '0;
    end
  end

endmodule
