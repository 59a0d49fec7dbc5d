// Event counters of the core, seen by the fabric through the status crossing.
module demod_counters
  import demod_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_reset,             // registered core reset
  input  logic    tag_error,
  input  logic    revisit_error,
  input  logic    abort,
  input  logic    frame_done,             // closing beat with status 0 or 1
  input  logic    sample_accept,
  output status_t status
);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status <= '0;
    end else begin
      if (tag_error) begin
        status.tag_errors <= status.tag_errors + 16'd1;
      end
      if (revisit_error) begin
        status.revisit_errors <= status.revisit_errors + 16'd1;
      end
      if (abort) begin
        status.aborts <= status.aborts + 16'd1;
      end
      if (frame_done) begin
        status.frames <= status.frames + 16'd1;
      end
      if (sample_accept) begin
        status.sample_count <= status.sample_count + 32'd1;
      end
    end
  end

endmodule
