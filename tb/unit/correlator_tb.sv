module correlator_tb;
  import demod_pkg::*;

  parameter int FREQ_HYPOTHESES = 4;

  localparam int LATENCY = correlator_latency(FREQ_HYPOTHESES);
  localparam int MAX_VECTORS = 4096;
  localparam int SIDEBAND_WIDTH = 12;

  logic                      clk = 1'b0;
  logic                      core_reset = 1'b1;
  logic                      in_valid = 1'b0;
  logic [191:0]              in_window = '0;
  logic [1:0]                in_pattern_set = '0;
  logic [SIDEBAND_WIDTH-1:0] in_sideband = '0;
  logic [3:0]                access_address = '0;
  logic [1:0]                head_end_quadrant;
  logic                      out_valid;
  logic [4:0]                out_pattern;
  logic [2:0]                out_hypothesis;
  logic [10:0]               out_magnitude;
  logic [10:0]               out_real;
  logic [10:0]               out_imag;
  logic [9:0]                last_block_real;
  logic [9:0]                last_block_imag;
  logic [SIDEBAND_WIDTH-1:0] out_sideband;

  demod_correlator #(
    .FREQ_HYPOTHESES (FREQ_HYPOTHESES),
    .SIDEBAND_WIDTH  (SIDEBAND_WIDTH)
  ) dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .in_valid          (in_valid),
    .in_window         (in_window),
    .in_pattern_set    (in_pattern_set),
    .in_sideband       (in_sideband),
    .access_address    (access_address),
    .head_end_quadrant (head_end_quadrant),
    .out_valid         (out_valid),
    .out_pattern       (out_pattern),
    .out_hypothesis    (out_hypothesis),
    .out_magnitude     (out_magnitude),
    .out_real          (out_real),
    .out_imag          (out_imag),
    .last_block_real   (last_block_real),
    .last_block_imag   (last_block_imag),
    .out_sideband      (out_sideband)
  );

  always #1 clk = ~clk;

  logic [191:0] window [MAX_VECTORS];
  logic [1:0]   pattern_set [MAX_VECTORS];
  logic [3:0]   address [MAX_VECTORS];
  logic [4:0]   expected_pattern [MAX_VECTORS];
  logic [2:0]   expected_hypothesis [MAX_VECTORS];
  logic [10:0]  expected_magnitude [MAX_VECTORS];
  logic [10:0]  expected_real [MAX_VECTORS];
  logic [10:0]  expected_imag [MAX_VECTORS];
  logic [9:0]   expected_last_real [MAX_VECTORS];
  logic [9:0]   expected_last_imag [MAX_VECTORS];
  logic [1:0]   expected_quadrant [MAX_VECTORS];
  int           vectors = 0;
  int           errors = 0;
  int           checked = 0;
  int           dropped = 0;

  // In-flight windows as the bench expects them, cleared by a reset.
  logic                      flight_valid [1:LATENCY];
  logic [SIDEBAND_WIDTH-1:0] flight_index [1:LATENCY];

  // VECTORS
  task automatic load_vectors();
    int    file;
    int    items;
    string name;

    name = $sformatf("build/unit_correlator/vectors_h%0d.txt", FREQ_HYPOTHESES);
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("BENCH FAIL no vector file %s", name);
      $finish;
    end
    while (!$feof(file) && vectors < MAX_VECTORS) begin
      items = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", window[vectors], pattern_set[vectors],
                      address[vectors], expected_pattern[vectors], expected_hypothesis[vectors],
                      expected_magnitude[vectors], expected_real[vectors], expected_imag[vectors],
                      expected_last_real[vectors], expected_last_imag[vectors], expected_quadrant[vectors]);
      if (items != 11) begin
        $display("BENCH FAIL short line %0d in %s", vectors, name);
        $finish;
      end
      vectors++;
    end
    $fclose(file);
    if (vectors < 100) begin
      $display("BENCH FAIL only %0d vectors", vectors);
      $finish;
    end
  endtask

  // EXPECTED PIPELINE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 1; s <= LATENCY; s++) begin
        if (s < LATENCY && flight_valid[s]) begin
          dropped++;
        end
        flight_valid[s] <= 1'b0;
      end
    end else begin
      flight_valid[1] <= in_valid;
      flight_index[1] <= in_sideband;
      for (int s = 2; s <= LATENCY; s++) begin
        flight_valid[s] <= flight_valid[s - 1];
        flight_index[s] <= flight_index[s - 1];
      end
    end
  end

  // CHECKS
  always @(negedge clk) begin
    if (out_valid !== flight_valid[LATENCY]) begin
      $display("BENCH FAIL out_valid %b, expected %b", out_valid, flight_valid[LATENCY]);
      errors++;
    end else if (out_valid) begin
      int index;
      index = int'(flight_index[LATENCY]);
      checked++;
      if (out_sideband !== flight_index[LATENCY]) begin
        $display("BENCH FAIL vector %0d: sideband %0d", index, out_sideband);
        errors++;
      end else if (out_pattern !== expected_pattern[index] || out_hypothesis !== expected_hypothesis[index] ||
                   out_magnitude !== expected_magnitude[index] || out_real !== expected_real[index] ||
                   out_imag !== expected_imag[index]) begin
        $display("BENCH FAIL vector %0d set %0d: got P%0d m%0d M%0d X(%0d, %0d), expected P%0d m%0d M%0d X(%0d, %0d)",
                 index, pattern_set[index], out_pattern, out_hypothesis, out_magnitude,
                 $signed(out_real), $signed(out_imag), expected_pattern[index], expected_hypothesis[index],
                 expected_magnitude[index], $signed(expected_real[index]), $signed(expected_imag[index]));
        errors++;
      end
      if (last_block_real !== expected_last_real[index] || last_block_imag !== expected_last_imag[index]) begin
        $display("BENCH FAIL vector %0d set %0d: last block (%0d, %0d), expected (%0d, %0d)", index, pattern_set[index],
                 $signed(last_block_real), $signed(last_block_imag), $signed(expected_last_real[index]),
                 $signed(expected_last_imag[index]));
        errors++;
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, half a cycle clear of the edge that samples them.
  task automatic drive(int index);
    in_valid = 1'b1;
    in_window = window[index];
    in_pattern_set = pattern_set[index];
    in_sideband = SIDEBAND_WIDTH'(index);
    access_address = address[index];
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_window = {6{$urandom()}};
    in_pattern_set = 2'($urandom_range(0, 2));
    access_address = 4'($urandom());
  endtask

  // head_end_quadrant follows access_address without a clock
  always @(posedge clk) begin
    if (in_valid && head_end_quadrant !== expected_quadrant[in_sideband]) begin
      $display("BENCH FAIL vector %0d: head_end_quadrant %0d, expected %0d", in_sideband, head_end_quadrant,
               expected_quadrant[in_sideband]);
      errors++;
    end
  end

  initial begin
    int next;
    int reset_at;

    load_vectors();
    reset_at = vectors / 2;
    repeat (3) @(negedge clk);
    core_reset = 1'b0;

    next = 0;
    while (next < vectors) begin
      @(negedge clk);
      if (next == reset_at) begin
        // Reset with windows in flight, and a window in the first cycle after it.
        core_reset = 1'b1;
        drive(next);
        @(negedge clk);
        idle();
        @(negedge clk);
        core_reset = 1'b0;
        drive(next);
        next++;
      end else if ($urandom_range(0, 4) == 0) begin
        idle();
      end else begin
        drive(next);
        next++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (checked + dropped != vectors) begin
      $display("BENCH FAIL %0d of %0d vectors checked, %0d dropped by the reset", checked, vectors, dropped);
      errors++;
    end
    if (dropped == 0) begin
      $display("BENCH FAIL the reset dropped no window in flight");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS correlator H=%0d, %0d vectors, %0d dropped by the reset", FREQ_HYPOTHESES, checked, dropped);
    end else begin
      $display("BENCH FAIL correlator H=%0d, %0d errors", FREQ_HYPOTHESES, errors);
    end
    $finish;
  end

endmodule
