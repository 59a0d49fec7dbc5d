// Context macros of the 48 streams: two front words and one back word a stream.
module demod_context
  import demod_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset,

  // READ, ONE CYCLE AHEAD OF THE ACCEPTED SAMPLE
  input  logic                    read_valid,
  input  logic [5:0]              read_stream,

  input  logic                    accept_valid,
  input  logic [5:0]              accept_stream,
  input  logic signed [11:0]      accept_i,
  input  logic signed [11:0]      accept_q,

  // SAMPLE WITH ITS CONTEXT
  output logic                    out_valid,
  output logic [5:0]              out_stream,
  output logic signed [11:0]      out_i,
  output logic signed [11:0]      out_q,
  output logic [FRONT_BITS-1:0]   out_front,
  output logic [BACK_BITS-1:0]    out_back,

  // WRITES
  input  logic                    front_write_valid,
  input  logic [5:0]              front_write_stream,
  input  logic [FRONT_BITS-1:0]   front_write_data,
  input  logic                    back_write_valid,
  input  logic [5:0]              back_write_stream,
  input  logic [BACK_BITS-1:0]    back_write_data,

  // CLEAR PASS AFTER CORE RESET
  input  logic                    clear_valid,
  input  logic [6:0]              clear_address
);

  // WRITE PORTS
  logic                  clear_word;
  logic                  front_enable;
  logic [5:0]            front_address;
  logic [FRONT_BITS-1:0] front_data;
  logic                  back_enable;
  logic [5:0]            back_address;
  logic [BACK_BITS-1:0]  back_data;
  logic [FRONT_BITS-1:0] front_read_data;
  logic [BACK_BITS-1:0]  back_read_data;

  assign clear_word = clear_valid && !clear_address[6];
  assign front_enable = clear_word || front_write_valid;
  assign front_address = clear_word ? clear_address[5:0] : front_write_stream;
  assign front_data = clear_word ? '0 : front_write_data;
  assign back_enable = clear_word || back_write_valid;
  assign back_address = clear_word ? clear_address[5:0] : back_write_stream;
  assign back_data = clear_word ? '0 : back_write_data;

  // MACROS
  demod_regfile_64x64 u_front_ram0 (
    .clk           (core_clk),
    .read_enable   (read_valid),
    .read_address  (read_stream),
    .read_data     (front_read_data[63:0]),
    .write_enable  (front_enable),
    .write_address (front_address),
    .write_data    (front_data[63:0])
  );

  demod_regfile_64x64 u_front_ram1 (
    .clk           (core_clk),
    .read_enable   (read_valid),
    .read_address  (read_stream),
    .read_data     (front_read_data[127:64]),
    .write_enable  (front_enable),
    .write_address (front_address),
    .write_data    (front_data[127:64])
  );

  demod_regfile_64x64 u_back_ram (
    .clk           (core_clk),
    .read_enable   (read_valid),
    .read_address  (read_stream),
    .read_data     (back_read_data),
    .write_enable  (back_enable),
    .write_address (back_address),
    .write_data    (back_data)
  );

  // READ REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= accept_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_stream <= accept_stream;
    out_i <= accept_i;
    out_q <= accept_q;
    out_front <= front_read_data;
    out_back <= back_read_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(clear_valid && (front_write_valid || back_write_valid)));
    end
  end

endmodule
