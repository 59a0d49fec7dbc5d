`timescale 1ns/1ps

module config_tb;
  import demod_pkg::*;

  // REGISTER MAP
  localparam int REGISTER_COUNT = 15;
  localparam logic [11:0] STREAM_ENABLE_LO = 12'h004;
  localparam logic [11:0] STREAM_ENABLE_HI = 12'h008;
  localparam logic [11:0] THRESHOLD        = 12'h00C;
  localparam logic [11:0] SCALING          = 12'h010;
  localparam logic [11:0] LOOP_GAIN        = 12'h014;
  localparam logic [11:0] ACCESS_ADDRESS   = 12'h018;
  localparam logic [11:0] CRC_INIT         = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE       = 12'h020;
  localparam logic [11:0] IRQ_STATUS       = 12'h024;
  localparam logic [11:0] TAG_ERRORS       = 12'h028;
  localparam logic [11:0] REVISIT_ERRORS   = 12'h02C;
  localparam logic [11:0] ABORTS           = 12'h030;
  localparam logic [11:0] FRAMES           = 12'h034;
  localparam logic [11:0] SAMPLE_COUNT     = 12'h038;

  localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
    32'h444D_0006, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0070_0070, 32'h0000_0011,
    32'h000C_4723, 32'h8E89_BED6, 32'h0055_5555, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  localparam logic [31:0] WRITE_MASK [REGISTER_COUNT] = '{
    32'h0, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0FFF_0FFF, 32'h0000_0333,
    32'h000F_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_000F, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  localparam logic [11:0] UNLISTED [6] = '{12'h03C, 12'h040, 12'h0FC, 12'h400, 12'h7F8, 12'hFFC};

  localparam realtime SKEW = 0.05;
  localparam int CONFIG_LATENCY = 40;       // fabric cycles from a write to the core
  localparam int SNAPSHOT_LATENCY = 40;     // fabric cycles from a core event to a register

  // CLOCKS AND RESETS
  realtime fabric_period = 2.5;
  realtime core_period = 1.0;
  logic    fabric_clk = 1'b0;
  logic    core_clk = 1'b0;
  logic    fabric_rst_n = 1'b0;
  logic    core_reset = 1'b1;

  // DUT SIGNALS
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        other_slave_wait = 1'b0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  config_t     core_config;
  logic        config_valid;
  status_t     status;
  logic        tag_error = 1'b0;
  logic        revisit_error = 1'b0;
  logic        abort = 1'b0;
  logic        frame_done = 1'b0;
  logic        sample_accept = 1'b0;

  // BENCH STATE
  int          errors = 0;
  logic [31:0] shadow [REGISTER_COUNT];     // expected register contents
  config_t     allowed [$];                 // configurations the core may show
  int unsigned event_count [5];             // tag, revisit, abort, frame, sample since core reset
  int          longest_write_latency = 0;   // fabric cycles
  int          longest_reset_latency = 0;   // core cycles from core reset release to config_valid

  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  demod_config dut (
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
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_config   (core_config),
    .config_valid  (config_valid),
    .status        (status)
  );

  demod_counters u_counters (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .tag_error     (tag_error),
    .revisit_error (revisit_error),
    .abort         (abort),
    .frame_done    (frame_done),
    .sample_accept (sample_accept),
    .status        (status)
  );

  // HELPERS
  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic fabric_cycle();
    @(posedge fabric_clk);
    #SKEW;
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) fabric_cycle();
  endtask

  task automatic core_cycle();
    @(posedge core_clk);
    #SKEW;
  endtask

  function automatic int word_of(logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic config_t expected_config();
    config_t settings;
    settings.stream_enable         = {shadow[2][15:0], shadow[1]};
    settings.le_threshold          = shadow[3][11:0];
    settings.zigbee_threshold      = shadow[3][27:16];
    settings.le_chip_shift         = shadow[4][1:0];
    settings.zigbee_chip_shift     = shadow[4][5:4];
    settings.soft_shift            = shadow[4][9:8];
    settings.phase_shift           = shadow[5][3:0];
    settings.integral_shift        = shadow[5][7:4];
    settings.timing_threshold      = shadow[5][11:8];
    settings.zigbee_frequency_step = shadow[5][15:12];
    settings.preamble_timeout      = shadow[5][19:16];
    settings.access_address        = shadow[6];
    settings.crc_init              = shadow[7][23:0];
    return settings;
  endfunction

  function automatic logic [31:0] counter_value(int word);
    case (word)
      10: return event_count[0] & 32'hFFFF;
      11: return event_count[1] & 32'hFFFF;
      12: return event_count[2] & 32'hFFFF;
      13: return event_count[3] & 32'hFFFF;
      default: return event_count[4];
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      shadow[i] = RESET_VALUE[i];
    end
  endfunction

  function automatic void record_write(logic [11:0] address, logic [31:0] data);
    int word = word_of(address);
    if (word == 9) begin
      shadow[9] = shadow[9] & ~data;
    end else if (word < REGISTER_COUNT) begin
      shadow[word] = (shadow[word] & ~WRITE_MASK[word]) | (data & WRITE_MASK[word]);
    end
    allowed.push_back(expected_config());
  endfunction

  // AHB MASTER
  // Every task starts and ends at the beginning of a fabric cycle.
  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
  endtask

  task automatic drive_address(bit write, logic [11:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
  endtask

  task automatic wait_ready(output int waits);
    waits = 0;
    while (!ahb_hreadyout && waits < 8) begin
      waits++;
      fabric_cycle();
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int expected_waits = 0);
    int waits;
    drive_address(1'b1, address);
    fabric_cycle();
    drive_idle();
    ahb_hwdata = data;
    wait_ready(waits);
    check(waits == expected_waits, $sformatf("write to %03h took %0d wait states, expected %0d", address, waits, expected_waits));
    check(!ahb_hresp, "hresp not OKAY on a write");
    fabric_cycle();
    record_write(address, data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int waits;
    drive_address(1'b0, address);
    fabric_cycle();
    drive_idle();
    check(!ahb_hreadyout, $sformatf("read of %03h did not wait", address));
    wait_ready(waits);
    check(waits == 1, $sformatf("read of %03h took %0d wait states", address, waits));
    check(!ahb_hresp, "hresp not OKAY on a read");
    data = ahb_hrdata;
    fabric_cycle();
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("read %03h gave %08h, expected %08h", address, data, expected));
  endtask

  // The read's address phase lies in the write's data phase.
  task automatic ahb_write_read(logic [11:0] address, logic [31:0] data);
    int waits;
    drive_address(1'b1, address);
    fabric_cycle();
    ahb_hwdata = data;
    drive_address(1'b0, address);
    check(ahb_hreadyout, $sformatf("write to %03h before a read was not zero-wait", address));
    fabric_cycle();
    drive_idle();
    record_write(address, data);
    wait_ready(waits);
    check(waits == 1, $sformatf("read after write of %03h took %0d wait states", address, waits));
    check(ahb_hrdata === shadow[word_of(address)],
          $sformatf("read after write of %03h gave %08h, expected %08h", address, ahb_hrdata, shadow[word_of(address)]));
    fabric_cycle();
  endtask

  task automatic check_all_registers();
    for (int word = 0; word < REGISTER_COUNT; word++) begin
      if (word >= 10) begin
        expect_read(12'(word * 4), counter_value(word));
      end else begin
        expect_read(12'(word * 4), shadow[word]);
      end
    end
  endtask

  // CORE EVENTS
  task automatic core_events(int tags, int revisits, int aborts, int frames, int samples);
    int longest = tags;
    if (revisits > longest) longest = revisits;
    if (aborts > longest) longest = aborts;
    if (frames > longest) longest = frames;
    if (samples > longest) longest = samples;
    core_cycle();
    for (int i = 0; i < longest; i++) begin
      tag_error     = i < tags;
      revisit_error = i < revisits;
      abort         = i < aborts;
      frame_done    = i < frames;
      sample_accept = i < samples;
      core_cycle();
    end
    {tag_error, revisit_error, abort, frame_done, sample_accept} = '0;
    shadow[9] |= {28'b0, frames > 0, aborts > 0, revisits > 0, tags > 0};
    event_count[0] += tags;
    event_count[1] += revisits;
    event_count[2] += aborts;
    event_count[3] += frames;
    event_count[4] += samples;
  endtask

  // CONFIGURATION ARRIVAL
  task automatic expect_config(string what);
    config_t expected = expected_config();
    int cycles = 0;
    allowed.push_back(expected);
    while (!(config_valid && core_config == expected) && cycles <= CONFIG_LATENCY) begin
      fabric_cycle();
      cycles++;
    end
    check(cycles <= CONFIG_LATENCY, $sformatf("%s: configuration not in the core after %0d fabric cycles", what, cycles));
    if (cycles > longest_write_latency) longest_write_latency = cycles;
    allowed = '{expected};
  endtask

  task automatic write_configuration(logic [31:0] values [8]);
    for (int word = 1; word <= 7; word++) begin
      ahb_write(12'(word * 4), values[word]);
    end
  endtask

  // MONITORS
  initial begin
    logic reset_seen;
    forever begin
      @(posedge core_clk);
      reset_seen = core_reset;
      #SKEW;
      if (reset_seen) begin
        check(!config_valid, "config_valid high in core reset");
      end else if (config_valid) begin
        bit found;
        found = 1'b0;
        foreach (allowed[i]) begin
          if (core_config == allowed[i]) found = 1'b1;
        end
        check(found, $sformatf("core configuration %h is not an expected word", core_config));
      end
    end
  end

  initial begin
    logic reset_seen;
    forever begin
      @(posedge fabric_clk);
      reset_seen = !fabric_rst_n;
      #SKEW;
      check(!ahb_hresp, "hresp not OKAY");
      if (reset_seen) begin
        check(!irq, "irq high in fabric reset");
        check(ahb_hreadyout, "hreadyout low in fabric reset");
      end
    end
  end

  // TESTS
  task automatic test_reset_values();
    $display("test reset_values");
    check(config_valid, "config_valid low after reset");
    check(core_config == expected_config(), "core configuration is not the reset value");
    check_all_registers();
    foreach (UNLISTED[i]) begin
      expect_read(UNLISTED[i], 32'h0);
    end
    check(!irq, "irq high after reset");
  endtask

  task automatic test_write_read();
    $display("test write_read");
    for (int word = 1; word <= 8; word++) begin
      ahb_write(12'(word * 4), $urandom);
      expect_read(12'(word * 4), shadow[word]);
      expect_config($sformatf("write of word %0d", word));
    end
    for (int word = 1; word <= 8; word++) begin
      ahb_write_read(12'(word * 4), $urandom);
    end
    expect_config("write followed by a read");
    ahb_write(12'h006, 32'h1234_5678);
    expect_read(12'h007, 32'h1234_5678);
    expect_config("write with ignored address bits");
  endtask

  // IDLE, BUSY, an unselected NONSEQ and a NONSEQ during another slave's wait state are
  // all ignored, and a SEQ write is taken.
  task automatic test_ignored_transfers();
    $display("test ignored_transfers");
    ahb_hwrite = 1'b1;
    ahb_haddr  = THRESHOLD;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    fabric_cycle();
    ahb_hwdata = 32'hFFFF_FFFF;
    ahb_htrans = 2'b01;
    fabric_cycle();
    check(ahb_hreadyout, "hreadyout low after IDLE");
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    fabric_cycle();
    check(ahb_hreadyout, "hreadyout low after BUSY");
    ahb_hsel         = 1'b1;
    other_slave_wait = 1'b1;
    fabric_cycle();
    check(ahb_hreadyout, "hreadyout low after an unselected transfer");
    other_slave_wait = 1'b0;
    drive_idle();
    fabric_cycle();
    check(ahb_hreadyout, "hreadyout low after a transfer during a wait state");
    fabric_cycle();
    expect_read(THRESHOLD, shadow[3]);

    drive_address(1'b1, THRESHOLD);
    ahb_htrans = 2'b11;
    fabric_cycle();
    drive_idle();
    ahb_hwdata = 32'h0555_0AAA;
    check(ahb_hreadyout, "SEQ write was not zero-wait");
    fabric_cycle();
    record_write(THRESHOLD, 32'h0555_0AAA);
    expect_read(THRESHOLD, shadow[3]);
    expect_config("SEQ write");
  endtask

  task automatic test_raz_wi();
    $display("test raz_wi");
    foreach (UNLISTED[i]) begin
      ahb_write(UNLISTED[i], 32'hFFFF_FFFF);
      expect_read(UNLISTED[i], 32'h0);
    end
    ahb_write(12'h000, 32'hFFFF_FFFF);
    for (int word = 10; word < REGISTER_COUNT; word++) begin
      ahb_write(12'(word * 4), 32'hFFFF_FFFF);
    end
    check_all_registers();
  endtask

  task automatic test_counters();
    $display("test counters");
    core_events(3, 5, 7, 9, 1000);
    fabric_cycles(SNAPSHOT_LATENCY);
    check_all_registers();
    core_events(65536 + 2, 0, 0, 0, 0);
    fabric_cycles(SNAPSHOT_LATENCY);
    expect_read(TAG_ERRORS, counter_value(10));
  endtask

  task automatic test_irq();
    $display("test irq");
    ahb_write(IRQ_ENABLE, 32'hF);
    ahb_write(IRQ_STATUS, 32'hF);
    expect_read(IRQ_STATUS, 32'h0);
    check(!irq, "irq high with no cause");
    check(shadow[9] == 32'h0, "bench lost track of IRQ_STATUS");
    for (int cause = 0; cause < 4; cause++) begin
      core_events(cause == 0 ? 1 : 0, cause == 1 ? 1 : 0, cause == 2 ? 1 : 0, cause == 3 ? 1 : 0, 10);
      fabric_cycles(SNAPSHOT_LATENCY);
      expect_read(IRQ_STATUS, 32'(1 << cause));
      check(irq, $sformatf("irq low with cause %0d", cause));
      ahb_write(IRQ_STATUS, 32'(1 << cause));
      fabric_cycle();
      check(!irq, $sformatf("irq still high after clearing cause %0d", cause));
      expect_read(IRQ_STATUS, 32'h0);
    end
    core_events(0, 0, 0, 0, 20);
    fabric_cycles(SNAPSHOT_LATENCY);
    expect_read(IRQ_STATUS, 32'h0);
    core_events(1, 0, 0, 0, 0);
    fabric_cycles(SNAPSHOT_LATENCY);
    check(irq, "irq low with an enabled cause");
    ahb_write(IRQ_ENABLE, 32'hE);
    fabric_cycle();
    check(!irq, "irq high with its cause disabled");
    expect_read(IRQ_STATUS, 32'h1);
    ahb_write(IRQ_STATUS, 32'h1);
    ahb_write(IRQ_ENABLE, 32'hF);
  endtask

  // A clear is written on every cycle until the snapshot carrying a new tag error count
  // lands in the data phase of one of the writes.
  task automatic test_set_wins();
    int unsigned target;
    bit collided = 1'b0;
    $display("test set_wins");
    core_events(1, 0, 0, 0, 0);
    target = counter_value(10);
    drive_address(1'b1, IRQ_STATUS);
    fabric_cycle();
    for (int i = 0; i < 4 * SNAPSHOT_LATENCY && !collided; i++) begin
      ahb_hwdata = 32'h1;
      collided = dut.snapshot_strobe && dut.snapshot.tag_errors == 16'(target);
      if (collided) begin
        drive_idle();
      end else begin
        drive_address(1'b1, IRQ_STATUS);
      end
      check(ahb_hreadyout, "clear burst was not zero-wait");
      fabric_cycle();
    end
    drive_idle();
    check(collided, "snapshot never met a clear");
    fabric_cycles(SNAPSHOT_LATENCY);
    shadow[9] = 32'h1;
    expect_read(IRQ_STATUS, 32'h1);
    check(irq, "irq low after the set won");
    ahb_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h0);
  endtask

  // A fabric reset lands at every phase of the handshake while the core moves from
  // configuration A to B, with the reset lasting one, two or nine cycles.
  task automatic test_fabric_reset(int offset, int length);
    logic [31:0] first [8];
    logic [31:0] second [8];
    logic [31:0] data;
    for (int word = 1; word <= 7; word++) begin
      first[word]  = $urandom & WRITE_MASK[word];
      second[word] = ~first[word] & WRITE_MASK[word];
    end
    core_events(1, 0, 0, 0, 0);
    write_configuration(first);
    expect_config("configuration A");
    fabric_cycles(SNAPSHOT_LATENCY);
    check(irq, "irq low before the fabric reset");
    write_configuration(second);
    fabric_cycles(offset);

    fabric_rst_n = 1'b0;
    fabric_cycles(length);
    check(config_valid, "config_valid fell in fabric reset");
    fabric_rst_n = 1'b1;

    reset_shadow();
    if (offset % 2 == 0) begin
      allowed.push_back(expected_config());
      ahb_write(THRESHOLD, 32'h0ABC_0DEF, 1);
      expect_read(THRESHOLD, 32'h0ABC_0DEF);
    end else begin
      ahb_read(SCALING, data);
      check(data == 32'h0000_0011, $sformatf("first read after fabric reset gave %08h", data));
      expect_read(TAG_ERRORS, 32'h0);
    end
    expect_config("configuration after fabric reset");
    fabric_cycles(SNAPSHOT_LATENCY);
    check(!irq, "irq high after fabric reset");
    expect_read(IRQ_STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h0);
    expect_read(TAG_ERRORS, counter_value(10));
    ahb_write(IRQ_ENABLE, 32'hF);
  endtask

  // A core reset lands at every phase of the handshake, with writes made during the reset.
  task automatic test_core_reset(int offset, int length);
    core_events(2, 1, 1, 1, 5);
    fabric_cycles(SNAPSHOT_LATENCY);
    ahb_write(IRQ_STATUS, 32'hF);
    expect_read(IRQ_STATUS, 32'h0);
    ahb_write(ACCESS_ADDRESS, $urandom);
    fork
      begin
        repeat (offset + 1) core_cycle();
        core_reset = 1'b1;
        repeat (length) core_cycle();
        core_reset = 1'b0;
      end
      if (length > 10) begin
        fabric_cycles(2);
        ahb_write(CRC_INIT, $urandom);
      end
    join
    event_count = '{default: 0};
    shadow[9] = 32'hF;

    fabric_cycle();
    ahb_write(LOOP_GAIN, $urandom);
    expect_read(LOOP_GAIN, shadow[5]);
    allowed = '{expected_config()};
    begin
      int cycles = 0;
      while (!config_valid && cycles < 100) begin
        core_cycle();
        cycles++;
      end
      check(config_valid, "no configuration within 100 core cycles of the core reset");
      if (cycles > longest_reset_latency) longest_reset_latency = cycles;
    end
    check(core_config == expected_config(), "first configuration after core reset is not the programmed one");
    fabric_cycles(SNAPSHOT_LATENCY);
    expect_read(TAG_ERRORS, 32'h0);
    expect_read(SAMPLE_COUNT, 32'h0);
    expect_read(IRQ_STATUS, shadow[9]);
    ahb_write(IRQ_STATUS, 32'hF);
    expect_read(IRQ_STATUS, 32'h0);
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("fabric_ns=%f", fabric_period)) begin end
    if ($value$plusargs("core_ns=%f", core_period)) begin end
    $display("fabric period %0.3f ns, core period %0.3f ns", fabric_period, core_period);
    fork
      forever #(fabric_period / 2.0) fabric_clk = !fabric_clk;
      forever #(core_period / 2.0) core_clk = !core_clk;
    join_none

    reset_shadow();
    allowed = '{expected_config()};
    event_count = '{default: 0};

    // power-on, core released first
    fabric_cycles(6);
    core_reset = 1'b0;
    fabric_cycles(4);
    fabric_rst_n = 1'b1;
    ahb_write(THRESHOLD, 32'h0123_0456, 1);
    expect_read(THRESHOLD, 32'h0123_0456);
    ahb_write(THRESHOLD, RESET_VALUE[3]);
    expect_config("power-on configuration");

    test_reset_values();
    test_write_read();
    test_ignored_transfers();
    test_raz_wi();
    test_counters();
    test_irq();
    test_set_wins();

    $display("test fabric_reset");
    for (int offset = 0; offset < 12; offset++) begin
      test_fabric_reset(offset, 1);
      test_fabric_reset(offset, 2);
      test_fabric_reset(offset, 9);
    end

    $display("test core_reset");
    for (int offset = 0; offset < 27; offset++) begin
      test_core_reset(offset, 1);
      test_core_reset(offset, 4);
      test_core_reset(offset, 30);
    end

    fabric_cycles(10);
    $display("longest write to core %0d fabric cycles, core reset to config_valid %0d core cycles",
             longest_write_latency, longest_reset_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
