module front_end_tb;
  import demod_pkg::*;

  localparam int LATENCY = 4;
  localparam int VECTORS = 4000;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               in_valid = 1'b0;
  logic [5:0]         in_stream = '0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic [127:0]       in_front = '0;
  logic [63:0]        in_back = '0;
  logic               out_valid;
  logic [5:0]         out_stream;
  logic signed [6:0]  out_i;
  logic signed [6:0]  out_q;
  logic [15:0]        out_theta;
  logic [127:0]       out_front;
  logic [63:0]        out_back;

  demod_front_end dut (
    .core_clk   (clk),
    .core_reset (reset),
    .in_valid   (in_valid),
    .in_stream  (in_stream),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_front   (in_front),
    .in_back    (in_back),
    .out_valid  (out_valid),
    .out_stream (out_stream),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_theta  (out_theta),
    .out_front  (out_front),
    .out_back   (out_back)
  );

  always #0.5 clk = ~clk;

  logic [6:0]  expected_i [VECTORS];
  logic [6:0]  expected_q [VECTORS];
  logic [15:0] expected_theta [VECTORS];
  logic [63:0] expected_back [VECTORS];
  logic [127:0] expected_front [VECTORS];
  logic [11:0] sine_table [1024];
  int          errors = 0;
  int          checked = 0;
  int          sent = 0;

  // TABLE CONTENTS
  task automatic check_table();
    for (int k = 0; k < 256; k++) begin
      if (12'(dut.SINE_RISING[k]) != sine_table[k] || 12'(dut.SINE_FALLING[k]) != sine_table[256 - k]) begin
        $display("BENCH FAIL table entry %0d", k);
        errors++;
      end
    end
  endtask

  // RESULTS
  always @(posedge clk) begin
    if (!reset && out_valid) begin
      if (out_i != expected_i[checked] || out_q != expected_q[checked] || out_theta != expected_theta[checked]) begin
        if (errors < 10) begin
          $display("vector %0d: got %0d %0d %04h, expected %0d %0d %04h", checked, out_i, out_q, out_theta,
                   $signed(expected_i[checked]), $signed(expected_q[checked]), expected_theta[checked]);
        end
        errors++;
      end
      if (out_stream != 6'(checked) || out_back != expected_back[checked] || out_front != expected_front[checked]) begin
        errors++;
      end
      checked++;
    end
  end

  initial begin
    int          file;
    int          items;
    logic [11:0] vector_i;
    logic [11:0] vector_q;
    logic [15:0] theta;
    logic [11:0] frequency;
    logic [7:0]  pending;
    logic [1:0]  mode;
    logic        clear;
    back_le_t    back;

    $readmemh("build/unit_front_end/sine.txt", sine_table);
    check_table();
    file = $fopen("build/unit_front_end/vectors.txt", "r");
    if (file == 0) begin
      $display("BENCH FAIL no vectors");
      $finish;
    end
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    while (sent < VECTORS) begin
      items = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", vector_i, vector_q, theta, frequency, pending, mode,
                      clear, expected_i[sent], expected_q[sent], expected_theta[sent]);
      if (items != 10) begin
        $display("BENCH FAIL short vector file");
        $finish;
      end
      back = back_le_t'(64'(sent) * 64'h9E37_79B9_7F4A_7C15);
      back.mode = mode;
      back.frequency = frequency;
      back.pending = pending;
      back.front_clear = clear;
      @(posedge clk);
      in_valid <= 1'b1;
      in_stream <= 6'(sent);
      in_i <= vector_i;
      in_q <= vector_q;
      in_front <= {{56{1'b1}}, 56'h0, theta};
      in_back <= back;
      expected_back[sent] = back;
      expected_front[sent] = clear ? '0 : {{56{1'b1}}, 56'h0, theta};
      sent++;
      if (sent % 7 == 0) begin
        @(posedge clk);
        in_valid <= 1'b0;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (checked != VECTORS) begin
      $display("checked %0d of %0d", checked, VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS front end, %0d vectors", checked);
    end else begin
      $display("BENCH FAIL front end, %0d errors", errors);
    end
    $finish;
  end

endmodule
