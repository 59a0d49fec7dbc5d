// Input register, sample checks, in-flight scoreboard and timestamps.
module demod_ingress
  import demod_pkg::*;
#(
  parameter int CONTEXT_LOOP_CYCLES = 26,       // context read edge to back write edge
  parameter int TIMESTAMP_DEPTH = 20            // accepted samples in flight before the event stage
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_reset,

  // SAMPLE STREAM
  input  logic                   sample_tvalid,
  input  logic                   sample_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            sample_tdata,        // bits 31 and 30 are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_STREAMS-1:0] stream_enable,
  input  logic [31:0]            sample_count,        // SAMPLE_COUNT, advanced by accept_valid

  // CONTEXT READ
  output logic                   read_valid,
  output logic [5:0]             read_stream,

  // ACCEPTED SAMPLE
  output logic                   accept_valid,
  output logic [5:0]             accept_stream,
  output logic signed [11:0]     accept_i,
  output logic signed [11:0]     accept_q,
  output logic                   tag_error,
  output logic                   revisit_error,

  // BACK WRITE-BACK
  input  logic                   writeback_valid,
  input  logic [5:0]             writeback_stream,

  // TIMESTAMP AT THE EVENT STAGE
  input  logic                   event_stage_valid,
  output logic [31:0]            event_timestamp
);

  // INPUT REGISTER
  // This register takes the reset port directly, so that no transfer is taken while the
  // registered reset still holds the logic behind it.
  logic        input_valid;
  logic [5:0]  input_tag;
  logic [11:0] input_i;
  logic [11:0] input_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_tvalid && sample_tready;
    end
  end

  always_ff @(posedge core_clk) begin
    input_tag <= sample_tdata[29:24];
    input_i <= sample_tdata[11:0];
    input_q <= sample_tdata[23:12];
  end

  // The context is read for every transfer, and the read is thrown away where the sample
  // is dropped. This keeps the checks off the macro address path.
  assign read_valid = input_valid;
  assign read_stream = input_tag;

  // CHECKS
  logic [NUM_STREAMS-1:0] scoreboard;
  logic                   tag_bad;
  logic                   in_flight;
  logic                   enabled;
  logic                   accept;

  assign tag_bad = input_tag > 6'(NUM_STREAMS - 1);
  assign in_flight = scoreboard[input_tag];
  assign enabled = stream_enable[input_tag];
  assign accept = input_valid && !tag_bad && !in_flight && enabled;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accept_valid <= 1'b0;
      tag_error <= 1'b0;
      revisit_error <= 1'b0;
    end else begin
      accept_valid <= accept;
      tag_error <= input_valid && tag_bad;
      revisit_error <= input_valid && !tag_bad && in_flight;
    end
  end

  always_ff @(posedge core_clk) begin
    accept_stream <= input_tag;
    accept_i <= input_i;
    accept_q <= input_q;
  end

  // SCOREBOARD
  // A write-back and a new acceptance never meet on one stream, because the bit is still set.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scoreboard <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (writeback_valid && writeback_stream == 6'(s)) begin
          scoreboard[s] <= 1'b0;
        end
        if (accept && input_tag == 6'(s)) begin
          scoreboard[s] <= 1'b1;
        end
      end
    end
  end

  // TIMESTAMP
  // A sample's timestamp is SAMPLE_COUNT at its acceptance. Rather than carry 32 bits down the
  // pipeline, the event stage subtracts the samples accepted since, which are exactly those
  // still in flight before it, itself included.
  localparam int DEPTH_BITS = $clog2(TIMESTAMP_DEPTH + 1);

  logic [DEPTH_BITS-1:0] event_in_flight;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_in_flight <= '0;
    end else begin
      event_in_flight <= event_in_flight + DEPTH_BITS'(accept_valid) - DEPTH_BITS'(event_stage_valid);
    end
  end

  assign event_timestamp = sample_count - 32'(event_in_flight);

  // CONTEXT LOOP CHECKS
  // The history exists for the assertions alone and has no load in the netlist.
  logic [CONTEXT_LOOP_CYCLES-1:0]      history_valid;
  logic [CONTEXT_LOOP_CYCLES-1:0][5:0] history_stream;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[CONTEXT_LOOP_CYCLES-2:0], accept};
    end
  end

  always_ff @(posedge core_clk) begin
    history_stream <= {history_stream[CONTEXT_LOOP_CYCLES-2:0], input_tag};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (CONTEXT_LOOP_CYCLES < REVISIT_CYCLES);
      assert (writeback_valid == history_valid[CONTEXT_LOOP_CYCLES-1]);
      if (writeback_valid) begin
        assert (writeback_stream == history_stream[CONTEXT_LOOP_CYCLES-1]);
        assert (scoreboard[writeback_stream]);
      end
      if (accept_valid) begin
        assert (scoreboard[accept_stream]);
      end
      assert (event_in_flight <= DEPTH_BITS'(TIMESTAMP_DEPTH));
    end
  end

endmodule
