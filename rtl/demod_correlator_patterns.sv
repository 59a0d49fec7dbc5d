// Group kinds and end quadrant of the access-address head, pattern 17.
module demod_correlator_patterns (
  input  logic [3:0] access_address,
  output logic [7:0] head_kinds,        // bit g set where group g is 1100, clear for 0011
  output logic [1:0] head_end_quadrant
);

  // A coded bit spans four S=8 symbols that start and end at boundary phase 0, so its reference
  // phasors are those of 1100 or of 0011 and one kind bit per four-chip group is enough.

  logic [2:0] state;
  logic       symbol;
  logic [1:0] phase;

  // ENCODER FROM STATE 0
  always_comb begin
    state = 3'd0;
    for (int n = 0; n < 4; n++) begin
      head_kinds[2 * n] = access_address[n] ^ state[2] ^ state[1] ^ state[0];
      head_kinds[2 * n + 1] = access_address[n] ^ state[1] ^ state[0];
      state = {access_address[n], state[2:1]};
    end
  end

  // BOUNDARY PHASE
  always_comb begin
    phase = 2'd0;
    for (int n = 0; n < 32; n++) begin
      symbol = head_kinds[n / 4] ? (n % 4 < 2) : (n % 4 >= 2);
      phase = symbol ? phase + 2'd1 : phase - 2'd1;
    end
  end

  assign head_end_quadrant = phase;

endmodule
