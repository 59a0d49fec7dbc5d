// AHB-Lite slave port of the configuration registers.
module demod_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        registers_reset,      // registered copy of the fabric reset

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // REGISTER ACCESS
  output logic [9:0]  register_address,     // word address of the transfer in its data phase
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  logic       transfer_request;
  logic       data_phase;
  logic       data_phase_write;
  logic [9:0] data_phase_address;

  assign transfer_request = ahb_hsel && ahb_htrans[1];

  // ADDRESS PHASE
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_phase         <= 1'b0;
      data_phase_write   <= 1'b0;
      data_phase_address <= '0;
    end else if (ahb_hready) begin
      data_phase <= transfer_request;
      if (transfer_request) begin
        data_phase_write   <= ahb_hwrite;
        data_phase_address <= ahb_haddr[11:2];
      end
    end
  end

  // READY
  // A read waits one cycle for its registered data. A transfer whose address phase still sees
  // the registered reset waits until that reset has ended, because the registers behind the
  // port are not yet out of reset when its address is taken.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hready) begin
      ahb_hreadyout <= !(transfer_request && (!ahb_hwrite || registers_reset));
    end else begin
      ahb_hreadyout <= !(data_phase && registers_reset);
    end
  end

  // READ DATA
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (data_phase && !data_phase_write && !ahb_hreadyout) begin
      ahb_hrdata <= register_read_data;
    end
  end

  // WRITE
  assign register_address    = data_phase_address;
  assign register_write      = data_phase && data_phase_write && ahb_hreadyout;
  assign register_write_data = ahb_hwdata;

  assign ahb_hresp = 1'b0;

endmodule
