// Single-pointer walk back through the eight survivor bytes of one traceback word.
module demod_traceback_walker (
  input  logic [63:0] survivors,     // byte j belongs to step 8w + j
  input  logic [2:0]  pointer_in,    // state at step 8w + 7
  output logic [2:0]  pointer_out,   // state at step 8w - 1
  output logic [7:0]  decoded        // bits of steps 8w + 4 down to 8w - 3, the first in bit 7
);

  // Four steps from a fixed entry state. With the entry a constant, the first steps reduce to
  // wires and small multiplexers, so the eight entries of each half are cheap and shallow.
  function automatic logic [3:0] walk_half(input logic [31:0] bytes, input logic [2:0] entry);
    logic [2:0] pointer;
    logic [3:0] bits;
    pointer = entry;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] survivor_byte;
      logic       bit_value;
      survivor_byte = bytes[31 - 8*i -: 8];
      bit_value = survivor_byte[pointer];
      bits[3 - i] = bit_value;
      pointer = {pointer[1:0], bit_value};
    end
    return bits;
  endfunction

  // HALF-WORD MAPS
  logic [3:0] upper_map [8];
  logic [3:0] lower_map [8];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      upper_map[e] = walk_half(survivors[63:32], 3'(e));
      lower_map[e] = walk_half(survivors[31:0], 3'(e));
    end
  end

  // POINTER THROUGH BOTH HALVES
  logic [3:0] upper_bits;
  logic [3:0] lower_bits;

  assign upper_bits = upper_map[pointer_in];
  assign lower_bits = lower_map[upper_bits[2:0]];
  assign pointer_out = lower_bits[2:0];
  assign decoded = {upper_bits, lower_bits};

endmodule
