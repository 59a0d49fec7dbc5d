// Wrapper for the 256-word by 64-bit single-port RAM macro.
module demod_ram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,   // a read is enable with write_enable low
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data       // valid the cycle after a read
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
