// Behavioural model of the fakeram_256x64 macro with the pins of its LEF.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter WORDS = 256;
  parameter ADDRESS_BITS = 8;
  parameter BITS = 64;

  output reg [BITS-1:0]         rd_out;
  input      [ADDRESS_BITS-1:0] addr_in;
  input                         we_in;
  input      [BITS-1:0]         wd_in;
  input                         clk;
  input                         ce_in;

  reg [BITS-1:0] memory [0:WORDS-1];

  // A write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
