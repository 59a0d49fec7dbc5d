// Window store: read, shift in the chip, write back, and pass the window to the correlator.
module demod_window_store
  import demod_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // UPDATE, ADDRESS ONE CYCLE AHEAD OF THE CHIP
  input  logic                   window_valid,
  input  logic [5:0]             window_stream,
  input  logic [7:0]             window_number,
  input  logic [2:0]             window_stale_bit,        // 802.15.4 flag and phase
  input  logic [1:0]             window_pattern_set,
  input  logic [5:0]             window_chip,

  // MODE LEFT
  input  logic                   stale_set_valid,
  input  logic [5:0]             stale_set_stream,
  input  logic                   stale_set_le,            // LE phases, bits 0 to 3
  input  logic                   stale_set_zigbee,        // 802.15.4 phases, bits 4 to 7

  // CLEAR PASS AFTER CORE RESET
  input  logic                   clear_valid,
  input  logic [6:0]             clear_address,

  // CORRELATOR INPUT
  output logic                   correlator_valid,
  output logic [WINDOW_BITS-1:0] correlator_window,
  output logic [1:0]             correlator_pattern_set,
  output logic [2:0]             correlator_sideband      // 802.15.4 flag and phase
);

  // STALE MASKS
  logic [NUM_STREAMS-1:0][7:0] stale_mask;
  logic                        stale_hit;

  assign stale_hit = stale_mask[window_stream][window_stale_bit];

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stale
    logic       update;
    logic       set;
    logic       gated_clk;
    logic [7:0] mask;

    assign update = window_valid && window_stream == 6'(s);
    assign set = stale_set_valid && stale_set_stream == 6'(s);
    assign stale_mask[s] = mask;

    demod_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (core_reset || update || set),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        mask <= '0;
      end else if (set) begin
        mask <= mask | {{4{stale_set_zigbee}}, {4{stale_set_le}}};
      end else if (update) begin
        mask[window_stale_bit] <= 1'b0;
      end
    end
  end

  // READ
  logic [1:0][2:0][63:0] read_data;
  logic                  read_valid;
  logic                  read_bank;
  logic [6:0]            read_address;
  logic                  read_stale;
  logic [1:0]            read_pattern_set;
  logic [2:0]            read_sideband;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= window_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= window_number[7];
    read_address <= window_number[6:0];
    read_stale <= stale_hit;
    read_pattern_set <= window_pattern_set;
    read_sideband <= window_stale_bit;
  end

  // SHIFT IN THE CHIP
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_BITS-1:0] old_window;           // its oldest chip drops out
  /* verilator lint_on UNUSEDSIGNAL */

  assign old_window = read_stale ? '0 : (read_bank ? read_data[1] : read_data[0]);

  logic         write_valid;
  logic         write_bank;
  logic [6:0]   write_address;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_bank <= read_bank;
    write_address <= read_address;
    correlator_window <= {window_chip, old_window[WINDOW_BITS-1:2*CHIP_BITS]};
    correlator_pattern_set <= read_pattern_set;
    correlator_sideband <= read_sideband;
  end

  assign correlator_valid = write_valid;

  // MACROS
  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [6:0] macro_write_address;

  assign bank_read[0] = window_valid && !window_number[7];
  assign bank_read[1] = window_valid && window_number[7];
  assign bank_write[0] = clear_valid || (write_valid && !write_bank);
  assign bank_write[1] = clear_valid || (write_valid && write_bank);
  assign macro_write_address = clear_valid ? clear_address : write_address;

  logic [2:0][63:0] write_data;

  assign write_data = clear_valid ? '0 : correlator_window;

  demod_regfile_128x64 u_bank0_ram0 (
    .clk           (core_clk),
    .read_enable   (bank_read[0]),
    .read_address  (window_number[6:0]),
    .read_data     (read_data[0][0]),
    .write_enable  (bank_write[0]),
    .write_address (macro_write_address),
    .write_data    (write_data[0])
  );

  demod_regfile_128x64 u_bank0_ram1 (
    .clk           (core_clk),
    .read_enable   (bank_read[0]),
    .read_address  (window_number[6:0]),
    .read_data     (read_data[0][1]),
    .write_enable  (bank_write[0]),
    .write_address (macro_write_address),
    .write_data    (write_data[1])
  );

  demod_regfile_128x64 u_bank0_ram2 (
    .clk           (core_clk),
    .read_enable   (bank_read[0]),
    .read_address  (window_number[6:0]),
    .read_data     (read_data[0][2]),
    .write_enable  (bank_write[0]),
    .write_address (macro_write_address),
    .write_data    (write_data[2])
  );

  demod_regfile_128x64 u_bank1_ram0 (
    .clk           (core_clk),
    .read_enable   (bank_read[1]),
    .read_address  (window_number[6:0]),
    .read_data     (read_data[1][0]),
    .write_enable  (bank_write[1]),
    .write_address (macro_write_address),
    .write_data    (write_data[0])
  );

  demod_regfile_128x64 u_bank1_ram1 (
    .clk           (core_clk),
    .read_enable   (bank_read[1]),
    .read_address  (window_number[6:0]),
    .read_data     (read_data[1][1]),
    .write_enable  (bank_write[1]),
    .write_address (macro_write_address),
    .write_data    (write_data[1])
  );

  demod_regfile_128x64 u_bank1_ram2 (
    .clk           (core_clk),
    .read_enable   (bank_read[1]),
    .read_address  (window_number[6:0]),
    .read_data     (read_data[1][2]),
    .write_enable  (bank_write[1]),
    .write_address (macro_write_address),
    .write_data    (write_data[2])
  );

  // READ-MODIFY-WRITE CHECKS
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      if (window_valid) begin
        assert (window_number < 8'(NUM_WINDOWS));
        assert (!(write_valid && write_bank == window_number[7] && write_address == window_number[6:0]));
        assert (!(read_valid && read_bank == window_number[7] && read_address == window_number[6:0]));
      end
    end
  end

endmodule
