// Behavioural model of the fakeregfile_64x64 macro with the pins of its LEF.
module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  rclk,
  ren_in,
  waddr_in,
  wclk,
  wdata_in,
  wen_in,
  wmask_in
);

  parameter WORDS = 64;
  parameter ADDRESS_BITS = 6;
  parameter BITS = 64;

  output reg [BITS-1:0]         rdata_out;
  input      [ADDRESS_BITS-1:0] raddr_in;
  input                         rclk;
  input                         ren_in;
  input      [ADDRESS_BITS-1:0] waddr_in;
  input                         wclk;
  input      [BITS-1:0]         wdata_in;
  input                         wen_in;
  input      [BITS-1:0]         wmask_in;

  reg [BITS-1:0] memory [0:WORDS-1];

  // A read and a write of one word on the same edge return the old word
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
