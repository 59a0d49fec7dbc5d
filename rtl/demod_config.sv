// Configuration unit: AHB-Lite registers, interrupt and the two clock crossings.
module demod_config
  import demod_pkg::*;
(
  // FABRIC
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,            // ignored, every access is a word
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // CORE
  input  logic        core_clk,
  input  logic        core_reset,           // registered core reset
  output config_t     core_config,
  output logic        config_valid,
  input  status_t     status
);

  // The handshake flops stay in reset for 7 fabric or 15 core cycles after their domain's
  // reset ends. A request or acknowledge that was still in a synchronizer when a short reset
  // began has then landed, so neither side reloads a held copy that the other side may
  // still take. Either count covers a round trip through both synchronizers at 2.5 and 1.0 ns.
  localparam int FABRIC_HOLD_CYCLES = 7;
  localparam int CORE_HOLD_CYCLES = 15;

  logic                                    fabric_reset;
  logic [$clog2(FABRIC_HOLD_CYCLES+1)-1:0] fabric_hold;
  logic                                    fabric_handshake_reset;
  logic [$clog2(CORE_HOLD_CYCLES+1)-1:0]   core_hold;
  logic                                    core_handshake_reset;

  logic [9:0]  register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  config_t     settings;
  status_t     snapshot;
  logic        snapshot_strobe;

  // FABRIC RESET
  always_ff @(posedge fabric_clk) begin
    fabric_reset <= !fabric_rst_n;
  end

  // HANDSHAKE HOLD
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      fabric_hold <= FABRIC_HOLD_CYCLES[$bits(fabric_hold)-1:0];
    end else if (fabric_hold != '0) begin
      fabric_hold <= fabric_hold - 1'b1;
    end
  end

  assign fabric_handshake_reset = fabric_reset || fabric_hold != '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_hold <= CORE_HOLD_CYCLES[$bits(core_hold)-1:0];
    end else if (core_hold != '0) begin
      core_hold <= core_hold - 1'b1;
    end
  end

  assign core_handshake_reset = core_reset || core_hold != '0;

  // AHB PORT
  demod_ahb_slave u_ahb_slave (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .registers_reset     (fabric_reset),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // REGISTERS
  demod_registers u_registers (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .registers_reset     (fabric_reset),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .settings            (settings),
    .snapshot            (snapshot),
    .snapshot_strobe     (snapshot_strobe),
    .irq                 (irq)
  );

  // CROSSINGS
  demod_config_crossing u_config_crossing (
    .fabric_clk   (fabric_clk),
    .fabric_reset (fabric_handshake_reset),
    .settings     (settings),
    .core_clk     (core_clk),
    .core_reset   (core_handshake_reset),
    .core_config  (core_config),
    .config_valid (config_valid)
  );

  demod_status_crossing u_status_crossing (
    .core_clk        (core_clk),
    .core_reset      (core_handshake_reset),
    .status          (status),
    .fabric_clk      (fabric_clk),
    .fabric_reset    (fabric_handshake_reset),
    .snapshot        (snapshot),
    .snapshot_strobe (snapshot_strobe)
  );

endmodule
