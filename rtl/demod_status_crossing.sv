// Core-to-fabric snapshot of the status counters on a held copy.
module demod_status_crossing
  import demod_pkg::*;
(
  // CORE SIDE
  input  logic    core_clk,
  input  logic    core_reset,
  input  status_t status,

  // FABRIC SIDE
  input  logic    fabric_clk,
  input  logic    fabric_reset,
  output status_t snapshot,
  output logic    snapshot_strobe         // high in the first cycle of each new snapshot
);

  logic    request;
  logic    request_synced;
  logic    acknowledge;
  logic    acknowledge_synced;
  logic    load;
  logic    capture;
  status_t held_status;

  // CORE SIDE
  demod_sync u_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign load = !core_reset && !request && !acknowledge_synced;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_synced;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      held_status <= status;
    end
  end

  // FABRIC SIDE
  demod_sync u_request_sync (
    .clk      (fabric_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign capture = !fabric_reset && request_synced && !acknowledge;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      acknowledge     <= 1'b0;
      snapshot_strobe <= 1'b0;
    end else begin
      acknowledge     <= request_synced;
      snapshot_strobe <= capture;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (capture) begin
      snapshot <= held_status;
    end
  end

endmodule
