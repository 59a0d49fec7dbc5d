// Eight steps of the LE whitening register over one byte, least significant bit first.
module demod_whitening_byte (
  input  logic [6:0] state_in,
  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  output logic [6:0] state_out
);

  always_comb begin
    logic [6:0] state;
    logic       out_bit;
    state = state_in;
    for (int b = 0; b < 8; b++) begin
      out_bit = state[6];
      data_out[b] = data_in[b] ^ out_bit;
      state = {state[5], state[4], state[3] ^ out_bit, state[2], state[1], state[0], out_bit};
    end
    state_out = state;
  end

endmodule
