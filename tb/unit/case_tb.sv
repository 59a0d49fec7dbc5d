`timescale 1ns / 1ps

module case_tb;

  localparam int MAX_SAMPLES = 1 << 21;
  localparam int DRAIN_CYCLES = 40000;

  // CLOCKS AND PORTS
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        sample_tvalid = 1'b0;
  logic        sample_tready;
  logic [31:0] sample_tdata = '0;
  logic        frame_tvalid;
  logic        frame_tready = 1'b1;
  logic [63:0] frame_tdata;
  logic [7:0]  frame_tkeep;
  logic        frame_tlast;
  logic [5:0]  frame_tid;
  logic [1:0]  frame_tuser;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [9:0]  scan_out;

  always #0.5 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  demod dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sample_tvalid (sample_tvalid),
    .sample_tready (sample_tready),
    .sample_tdata  (sample_tdata),
    .frame_tvalid  (frame_tvalid),
    .frame_tready  (frame_tready),
    .frame_tdata   (frame_tdata),
    .frame_tkeep   (frame_tkeep),
    .frame_tlast   (frame_tlast),
    .frame_tid     (frame_tid),
    .frame_tuser   (frame_tuser),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // AHB
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
    data = ahb_hrdata;
  endtask

  // CASE FILES
  string       case_dir;
  logic [23:0] samples [MAX_SAMPLES];
  int          transfers;
  logic [31:0] seed;
  int          stream_offset [48];
  logic [47:0] stream_enable = '1;
  int          errors = 0;

  // EXPECTED BEATS PER TID
  typedef struct {
    int          epoch;
    logic [1:0]  tuser;
    logic        tlast;
    logic [7:0]  tkeep;
    logic [63:0] tdata;
  } beat_t;

  localparam int MAX_BEATS = 4096;

  beat_t expected [48][MAX_BEATS];
  int    expected_total [48];
  int    expected_next [48];
  int    expected_count [string];
  int    beats_seen = 0;
  int    reset_transfer [$];
  int    epoch = 0;

  task automatic read_case();
    int          file;
    string       word;
    int          tag;
    int          offset;
    int          value;
    logic [63:0] data;
    int          tid;
    int          tuser;
    int          tlast;
    int          tkeep;
    int          file_epoch;
    file_epoch = 0;
    for (int s = 0; s < 48; s++) begin
      stream_offset[s] = -1;
      expected_total[s] = 0;
      expected_next[s] = 0;
    end
    file = $fopen({case_dir, "/streams.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no streams.txt in %s", case_dir);
      $finish;
    end
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "TRANSFERS") begin
        void'($fscanf(file, "%d", transfers));
      end else if (word == "SEED") begin
        void'($fscanf(file, "%h", seed));
      end else if (word == "STREAM") begin
        void'($fscanf(file, "%d %d", tag, offset));
        stream_offset[tag] = offset;
      end
    end
    $fclose(file);
    $readmemh({case_dir, "/samples.hex"}, samples);

    file = $fopen({case_dir, "/expect.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no expect.txt");
      $finish;
    end
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "COUNT") begin
        void'($fscanf(file, "%s %d", word, value));
        expected_count[word] = value;
      end else if (word == "EPOCH") begin
        void'($fscanf(file, "%d", file_epoch));
      end else begin
        void'($sscanf(word, "%h", tid));
        void'($fscanf(file, "%h %h %h %h", tuser, tlast, tkeep, data));
        expected[tid][expected_total[tid]] = '{file_epoch, 2'(tuser), 1'(tlast), 8'(tkeep), data};
        expected_total[tid]++;
      end
    end
    $fclose(file);

    file = $fopen({case_dir, "/events.txt"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%d %s", value, word) == 2) begin
        if (word == "core_reset") begin
          reset_transfer.push_back(value);
        end else begin
          $display("BENCH FAIL event %s is not handled here", word);
          $finish;
        end
      end
      $fclose(file);
    end
  endtask

  // A core reset discards what the model still had to send from the frames of the epoch before.
  task automatic core_reset_event();
    @(posedge core_clk);
    sample_tvalid <= 1'b0;
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    epoch++;
    for (int s = 0; s < 48; s++) begin
      while (expected_next[s] < expected_total[s] && expected[s][expected_next[s]].epoch < epoch) begin
        expected_next[s]++;
      end
    end
    wait_ready();
  endtask

  // The interface allows 200 core cycles from the reset release to sample_tready.
  task automatic wait_ready();
    int cycles;
    cycles = 0;
    @(posedge core_clk);
    while (!sample_tready) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles > 200) begin
      $display("sample_tready rose %0d cycles after the core reset", cycles);
      errors++;
    end
  endtask

  task automatic apply_config();
    int          file;
    logic [11:0] address;
    logic [31:0] data;
    file = $fopen({case_dir, "/config.txt"}, "r");
    if (file == 0) begin
      return;
    end
    while ($fscanf(file, "%h %h", address, data) == 2) begin
      ahb_write(address, data);
      if (address == 12'h004) begin
        stream_enable[31:0] = data;
      end
      if (address == 12'h008) begin
        stream_enable[47:32] = data[15:0];
      end
    end
    $fclose(file);
  endtask

  // FRAME CHECK
  always @(posedge core_clk) begin
    if (frame_tvalid && frame_tready) begin
      beats_seen++;
      if (expected_next[frame_tid] == expected_total[frame_tid]) begin
        $display("unexpected beat tid %0d: %h %h %h %h", frame_tid, frame_tuser, frame_tlast, frame_tkeep, frame_tdata);
        errors++;
      end else begin
        beat_t want;
        want = expected[frame_tid][expected_next[frame_tid]];
        expected_next[frame_tid]++;
        if (want.tuser != frame_tuser || want.tlast != frame_tlast || want.tkeep != frame_tkeep || want.tdata != frame_tdata) begin
          $display("%0t tid %0d: got %h %h %h %h, expected %h %h %h %h", $time, frame_tid, frame_tuser, frame_tlast,
                   frame_tkeep, frame_tdata, want.tuser, want.tlast, want.tkeep, want.tdata);
          errors++;
        end
      end
    end
  end

  // TRAFFIC
  initial begin
    logic [31:0] noise;
    logic [23:0] word;
    logic [31:0] value;
    int          missing;
    logic        inject;
    logic        gaps;
    int          injected_tag;
    int          injected_revisit;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/basic";
    end
    read_case();
    repeat (10) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    apply_config();
    while (!sample_tready) @(posedge core_clk);
    repeat (300) @(posedge core_clk);

    inject = $test$plusargs("inject");
    gaps = $test$plusargs("gaps");
    noise = seed;
    for (int t = 0; t < transfers; t++) begin
      int s;
      s = t % 48;
      if (reset_transfer.size() != 0 && reset_transfer[0] == t) begin
        void'(reset_transfer.pop_front());
        core_reset_event();
        injected_tag = 0;
        injected_revisit = 0;
      end
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      if (stream_offset[s] >= 0) begin
        word = samples[stream_offset[s] + t / 48];
      end else begin
        word = {{8{noise[7]}}, noise[7:4], {8{noise[3]}}, noise[3:0]};
      end
      @(posedge core_clk);
      sample_tvalid <= 1'b1;
      sample_tdata <= {2'b00, 6'(s), word};

      // A copy of the transfer one cycle later finds its context in flight.
      if (inject && t % 97 == 5 && stream_enable[s]) begin
        @(posedge core_clk);
        sample_tdata <= {2'b00, 6'(s), ~word};
        injected_revisit++;
      end
      if (inject && t % 101 == 7) begin
        @(posedge core_clk);
        sample_tdata <= {2'b00, 6'(48 + t % 16), word};
        injected_tag++;
      end
      if (gaps && $urandom_range(7) == 0) begin
        @(posedge core_clk);
        sample_tvalid <= 1'b0;
        repeat ($urandom_range(3)) @(posedge core_clk);
      end
    end
    @(posedge core_clk);
    sample_tvalid <= 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    missing = 0;
    for (int s = 0; s < 48; s++) begin
      if (expected_next[s] != expected_total[s]) begin
        $display("tid %0d: %0d beats missing", s, expected_total[s] - expected_next[s]);
        missing += expected_total[s] - expected_next[s];
      end
    end
    if (missing != 0) begin
      errors++;
    end

    repeat (200) @(posedge fabric_clk);
    ahb_read(12'h038, value);
    if (value != 32'(expected_count["SAMPLES"])) begin
      $display("SAMPLE_COUNT %0d, expected %0d", value, expected_count["SAMPLES"]);
      errors++;
    end
    ahb_read(12'h034, value);
    if (value != 32'(expected_count["FRAMES"])) begin
      $display("FRAMES %0d, expected %0d", value, expected_count["FRAMES"]);
      errors++;
    end
    ahb_read(12'h028, value);
    if (value != 32'(expected_count["TAG"] + injected_tag)) begin
      $display("TAG_ERRORS %0d, expected %0d", value, expected_count["TAG"] + injected_tag);
      errors++;
    end
    ahb_read(12'h02C, value);
    if (value != 32'(expected_count["REVISIT"] + injected_revisit)) begin
      $display("REVISIT_ERRORS %0d, expected %0d", value, expected_count["REVISIT"] + injected_revisit);
      errors++;
    end

    $display("%0d beats received", beats_seen);
    if (errors == 0) begin
      $display("BENCH PASS %s", case_dir);
    end else begin
      $display("BENCH FAIL %s, %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
