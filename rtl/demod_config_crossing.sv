// Fabric-to-core transfer of the configuration on a held copy.
module demod_config_crossing
  import demod_pkg::*;
(
  // FABRIC SIDE
  input  logic    fabric_clk,
  input  logic    fabric_reset,
  input  config_t settings,

  // CORE SIDE
  input  logic    core_clk,
  input  logic    core_reset,
  output config_t core_config,
  output logic    config_valid
);

  logic    request;
  logic    request_synced;
  logic    acknowledge;
  logic    acknowledge_synced;
  logic    armed;                 // the request has been seen low since the core reset
  logic    load;
  logic    capture;
  config_t held_settings;

  // FABRIC SIDE
  demod_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign load = !fabric_reset && !request && !acknowledge_synced;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_synced;
    end
  end

  // Held copies have no reset, so a reset on either side never changes a word in flight.
  always_ff @(posedge fabric_clk) begin
    if (load) begin
      held_settings <= settings;
    end
  end

  // CORE SIDE
  demod_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request already high when the core leaves reset is acknowledged without a capture,
  // so the first configuration taken was loaded after the release.
  assign capture = !core_reset && armed && request_synced && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge  <= 1'b0;
      armed        <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      if (!request_synced) begin
        armed <= 1'b1;
      end
      if (capture) begin
        config_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      core_config <= held_settings;
    end
  end

endmodule
