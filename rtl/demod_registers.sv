// Register map of the configuration port, with the interrupt causes.
module demod_registers
  import demod_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        registers_reset,      // registered copy of the fabric reset

  // REGISTER ACCESS
  input  logic [9:0]  register_address,
  input  logic        register_write,
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,

  // CROSSINGS
  output config_t     settings,
  input  status_t     snapshot,
  input  logic        snapshot_strobe,      // a new snapshot is on snapshot this cycle

  output logic        irq
);

  // WORD ADDRESSES
  localparam logic [9:0] ID_WORD               = 10'h000;
  localparam logic [9:0] STREAM_ENABLE_LO_WORD = 10'h001;
  localparam logic [9:0] STREAM_ENABLE_HI_WORD = 10'h002;
  localparam logic [9:0] THRESHOLD_WORD        = 10'h003;
  localparam logic [9:0] SCALING_WORD          = 10'h004;
  localparam logic [9:0] LOOP_GAIN_WORD        = 10'h005;
  localparam logic [9:0] ACCESS_ADDRESS_WORD   = 10'h006;
  localparam logic [9:0] CRC_INIT_WORD         = 10'h007;
  localparam logic [9:0] IRQ_ENABLE_WORD       = 10'h008;
  localparam logic [9:0] IRQ_STATUS_WORD       = 10'h009;
  localparam logic [9:0] TAG_ERRORS_WORD       = 10'h00A;
  localparam logic [9:0] REVISIT_ERRORS_WORD   = 10'h00B;
  localparam logic [9:0] ABORTS_WORD           = 10'h00C;
  localparam logic [9:0] FRAMES_WORD           = 10'h00D;
  localparam logic [9:0] SAMPLE_COUNT_WORD     = 10'h00E;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h444D_0006;

  localparam config_t SETTINGS_RESET = '{
    stream_enable:         48'hFFFF_FFFF_FFFF,
    le_threshold:          12'h070,
    zigbee_threshold:      12'h070,
    le_chip_shift:         2'd1,
    zigbee_chip_shift:     2'd1,
    soft_shift:            2'd0,
    phase_shift:           4'd3,
    integral_shift:        4'd2,
    timing_threshold:      4'd7,
    zigbee_frequency_step: 4'd4,
    preamble_timeout:      4'd12,
    access_address:        32'h8E89_BED6,
    crc_init:              24'h55_5555
  };

  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;              // [0] tag error, [1] revisit, [2] abort, [3] frame done
  logic [3:0]  causes_set;
  logic [3:0]  causes_clear;
  logic        snapshot_seen;
  status_t     counters;
  logic [15:0] previous_tag_errors;
  logic [15:0] previous_revisit_errors;
  logic [15:0] previous_aborts;
  logic [15:0] previous_frames;

  // CONFIGURATION REGISTERS
  always_ff @(posedge fabric_clk) begin
    if (registers_reset) begin
      settings   <= SETTINGS_RESET;
      irq_enable <= '0;
    end else if (register_write) begin
      case (register_address)
        STREAM_ENABLE_LO_WORD: settings.stream_enable[31:0] <= register_write_data;
        STREAM_ENABLE_HI_WORD: settings.stream_enable[47:32] <= register_write_data[15:0];
        THRESHOLD_WORD: begin
          settings.le_threshold     <= register_write_data[11:0];
          settings.zigbee_threshold <= register_write_data[27:16];
        end
        SCALING_WORD: begin
          settings.le_chip_shift     <= register_write_data[1:0];
          settings.zigbee_chip_shift <= register_write_data[5:4];
          settings.soft_shift        <= register_write_data[9:8];
        end
        LOOP_GAIN_WORD: begin
          settings.phase_shift           <= register_write_data[3:0];
          settings.integral_shift        <= register_write_data[7:4];
          settings.timing_threshold      <= register_write_data[11:8];
          settings.zigbee_frequency_step <= register_write_data[15:12];
          settings.preamble_timeout      <= register_write_data[19:16];
        end
        ACCESS_ADDRESS_WORD: settings.access_address <= register_write_data;
        CRC_INIT_WORD:       settings.crc_init <= register_write_data[23:0];
        IRQ_ENABLE_WORD:     irq_enable <= register_write_data[3:0];
        default: ;
      endcase
    end
  end

  // INTERRUPT CAUSES
  // The previous counts have no reset, so the first snapshot after a fabric reset only
  // loads them and sets no cause. A changed count sets its cause only when it is nonzero,
  // so the return to zero after a core reset sets none (nor does a wrap to exactly zero).
  assign causes_set[0] = snapshot_seen && snapshot_strobe && snapshot.tag_errors != previous_tag_errors && snapshot.tag_errors != '0;
  assign causes_set[1] = snapshot_seen && snapshot_strobe && snapshot.revisit_errors != previous_revisit_errors && snapshot.revisit_errors != '0;
  assign causes_set[2] = snapshot_seen && snapshot_strobe && snapshot.aborts != previous_aborts && snapshot.aborts != '0;
  assign causes_set[3] = snapshot_seen && snapshot_strobe && snapshot.frames != previous_frames && snapshot.frames != '0;

  assign causes_clear = (register_write && register_address == IRQ_STATUS_WORD) ? register_write_data[3:0] : 4'b0;

  always_ff @(posedge fabric_clk) begin
    if (registers_reset) begin
      irq_status    <= '0;
      snapshot_seen <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~causes_clear) | causes_set;
      if (snapshot_strobe) begin
        snapshot_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (snapshot_strobe) begin
      previous_tag_errors     <= snapshot.tag_errors;
      previous_revisit_errors <= snapshot.revisit_errors;
      previous_aborts         <= snapshot.aborts;
      previous_frames         <= snapshot.frames;
    end
  end

  // INTERRUPT
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || registers_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  // Counters read zero after a fabric reset until the first snapshot lands.
  assign counters = snapshot_seen ? snapshot : '0;

  always_comb begin
    register_read_data = '0;
    case (register_address)
      ID_WORD:               register_read_data = ID_VALUE;
      STREAM_ENABLE_LO_WORD: register_read_data = settings.stream_enable[31:0];
      STREAM_ENABLE_HI_WORD: register_read_data[15:0] = settings.stream_enable[47:32];
      THRESHOLD_WORD: begin
        register_read_data[11:0]  = settings.le_threshold;
        register_read_data[27:16] = settings.zigbee_threshold;
      end
      SCALING_WORD: begin
        register_read_data[1:0] = settings.le_chip_shift;
        register_read_data[5:4] = settings.zigbee_chip_shift;
        register_read_data[9:8] = settings.soft_shift;
      end
      LOOP_GAIN_WORD: begin
        register_read_data[3:0]   = settings.phase_shift;
        register_read_data[7:4]   = settings.integral_shift;
        register_read_data[11:8]  = settings.timing_threshold;
        register_read_data[15:12] = settings.zigbee_frequency_step;
        register_read_data[19:16] = settings.preamble_timeout;
      end
      ACCESS_ADDRESS_WORD:  register_read_data = settings.access_address;
      CRC_INIT_WORD:        register_read_data[23:0] = settings.crc_init;
      IRQ_ENABLE_WORD:      register_read_data[3:0] = irq_enable;
      IRQ_STATUS_WORD:      register_read_data[3:0] = irq_status;
      TAG_ERRORS_WORD:      register_read_data[15:0] = counters.tag_errors;
      REVISIT_ERRORS_WORD:  register_read_data[15:0] = counters.revisit_errors;
      ABORTS_WORD:          register_read_data[15:0] = counters.aborts;
      FRAMES_WORD:          register_read_data[15:0] = counters.frames;
      SAMPLE_COUNT_WORD:    register_read_data = counters.sample_count;
      default: ;
    endcase
  end

endmodule
