`timescale 1ns/1ps

module demod_tb;

  import demod_tb_pkg::*;

  localparam int  SAMPLE_WORDS        = 1 << 21;
  localparam int  PERIOD_CYCLES       = 125;      // workload pattern: 96 transfers in 125 cycles
  localparam int  PERIOD_TRANSFERS    = 96;
  localparam int  CORE_RESET_CYCLES   = 4;
  localparam int  FABRIC_RESET_CYCLES = 6;
  localparam int  READY_DEADLINE      = 200;      // core cycles from core reset release to sample_tready
  localparam int  SNAPSHOT_CYCLES     = 120;      // fabric cycles for a counter snapshot to settle
  localparam int  REVISIT_DISTANCE    = 4;
  localparam int  CAUSE_RESET_CYCLES  = 40;       // core reset of the cause run, long enough for a read within it
  localparam int  CAUSE_RESETS        = 4;

  typedef enum {GAPS_NONE, GAPS_WORKLOAD, GAPS_RANDOM} gap_mode_t;
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_BURSTS} ready_mode_t;

  // CLOCKS AND RESETS
  real  core_period_ns = 1.0;
  real  fabric_period_ns = 2.5;
  real  fabric_offset_ns = 0.37;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // PORTS
  logic        sample_tvalid = 1'b0;
  logic        sample_tready;
  logic [31:0] sample_tdata = '0;
  logic        frame_tvalid;
  logic        frame_tready = 1'b0;
  logic [63:0] frame_tdata;
  logic [7:0]  frame_tkeep;
  logic        frame_tlast;
  logic [5:0]  frame_tid;
  logic [1:0]  frame_tuser;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench stands for the only other slave, so hready is hreadyout unless that slave waits.
  logic other_wait;
  assign ahb_hready = ahb_hreadyout && !other_wait;

  ahb_master u_ahb (
    .hclk      (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .other_wait (other_wait)
  );

  // RUN SETTINGS
  bit          run_selected = 1'b0;
  string       test_name;
  string       case_name;
  string       case_dir;
  gap_mode_t   gap_mode;
  int          gap_load_percent;
  ready_mode_t ready_mode;
  int          ready_percent;
  bit          rules_only;                      // backpressure: aborts are judged by rule, not by the model
  bit          truncated;
  bit          random_spare_bits;               // drive sample_tdata[31:30], which the block ignores
  logic [31:0] random_state;

  // CASE DATA
  int          transfers_total;
  int          transfers_run;
  logic [31:0] noise_seed;
  bit          stream_active [STREAMS];
  int          stream_offset [STREAMS];
  logic [23:0] sample_words [SAMPLE_WORDS];
  logic [11:0] config_address [$];
  logic [31:0] config_data [$];
  int          event_transfer [$];
  string       event_name [$];
  beat_t       expected_beats [EPOCHS][TIDS][$];
  int          expected_epochs;
  bit          counts_present;
  int          count_frames;
  int          count_aborts;
  int          count_samples;
  int          count_tag;
  int          count_revisit;
  logic [31:0] shadow [16];                     // register values written by the bench

  // SHARED STATE
  bit          armed;
  bit          traffic_done;
  bit          frame_hold;
  bit          sample_pause;
  bit          core_reset_seen;
  bit          fabric_reset_seen;
  int          accepted_samples;                // file transfers of enabled streams since core reset
  int          injected_tags;
  int          injected_revisits;
  int          tags_wanted;
  int          revisits_wanted;
  int          hold_before_reset;               // transfers with frame_tready low ahead of a core reset
  bit          error_sequence_done;
  bit          traffic_stop;                    // ends run_traffic ahead of the case's end
  int          backpressure_aborts;
  event        core_reset_released;

  // FRAME MONITOR STATE
  int          epoch;
  bit          reset_episode;
  bit          beat_held;
  beat_t       held_beat;
  logic [5:0]  held_tid;
  bit          frame_open [TIDS];
  bit          short_beat_seen [TIDS];
  beat_t       observed_beats [EPOCHS][TIDS][$];
  int          closings_good;
  int          closings_aborted;
  int          beats_in_epoch;
  logic [31:0] ready_state;
  int          ready_cycle;

  initial begin
    armed             = 1'b0;
    traffic_done      = 1'b0;
    frame_hold        = 1'b0;
    sample_pause      = 1'b0;
    core_reset_seen   = 1'b0;
    fabric_reset_seen = 1'b0;
    accepted_samples  = 0;
    injected_tags     = 0;
    injected_revisits = 0;
    tags_wanted       = 0;
    revisits_wanted   = 0;
    hold_before_reset = 0;
    error_sequence_done = 1'b0;
    traffic_stop      = 1'b0;
    backpressure_aborts = 0;
    epoch             = -1;
    reset_episode     = 1'b0;
    beat_held         = 1'b0;
    held_beat         = '0;
    held_tid          = '0;
    closings_good     = 0;
    closings_aborted  = 0;
    beats_in_epoch    = 0;
    ready_cycle       = 0;
    for (int tid = 0; tid < TIDS; tid++) begin
      frame_open[tid]      = 1'b0;
      short_beat_seen[tid] = 1'b0;
    end
  end

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("fabric_offset_ns=%f", fabric_offset_ns)) fabric_offset_ns = 0.37;
    wait (run_selected);
    #(fabric_offset_ns);
    forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  // Inputs change only at falling edges, so these copies show the reset each rising edge saw.
  always @(posedge core_clk) core_reset_seen <= !core_rst_n;
  always @(posedge fabric_clk) fabric_reset_seen <= !fabric_rst_n;

  // RANDOM NUMBERS
  function automatic int next_random(int range);
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  // REGISTER RESET VALUES
  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      REG_ID:               return ID_VALUE;
      REG_STREAM_ENABLE_LO: return 32'hFFFF_FFFF;
      REG_STREAM_ENABLE_HI: return 32'h0000_FFFF;
      REG_THRESHOLD:        return 32'h0070_0070;
      REG_SCALING:          return 32'h0000_0011;
      REG_LOOP_GAIN:        return 32'h000C_4723;
      REG_ACCESS_ADDRESS:   return 32'h8E89_BED6;
      REG_CRC_INIT:         return 32'h0055_5555;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address)
      REG_STREAM_ENABLE_LO: return 32'hFFFF_FFFF;
      REG_STREAM_ENABLE_HI: return 32'h0000_FFFF;
      REG_THRESHOLD:        return 32'h0FFF_0FFF;
      REG_SCALING:          return 32'h0000_0333;
      REG_LOOP_GAIN:        return 32'h000F_FFFF;
      REG_ACCESS_ADDRESS:   return 32'hFFFF_FFFF;
      REG_CRC_INIT:         return 32'h00FF_FFFF;
      REG_IRQ_ENABLE:       return 32'h0000_000F;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit stream_enabled(int stream);
    if (stream < 32) return shadow[REG_STREAM_ENABLE_LO[5:2]][stream];
    return shadow[REG_STREAM_ENABLE_HI[5:2]][stream - 32];
  endfunction

  task automatic shadow_reset();
    for (int index = 0; index < 16; index++) shadow[index] = reset_value(12'(index * 4));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    u_ahb.write(address, data);
    if (address < 12'h040 && address != REG_IRQ_STATUS) shadow[address[5:2]] = data;
  endtask

  // REGISTER WALK
  // Each value carries its register's index in every byte, so a write to a wrong address shows.
  task automatic register_walk();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    foreach (patterns[index]) begin
      for (int word = 1; word <= 8; word++)
        register_write(12'(word * 4), patterns[index] ^ (32'h0101_0101 * 32'(word)));
      for (int word = 1; word <= 8; word++)
        u_ahb.check(12'(word * 4), shadow[word] & writable_bits(12'(word * 4)), '1,
                    $sformatf("register %03h in the walk", word * 4));
    end
    for (int word = 1; word <= 8; word++) register_write(12'(word * 4), reset_value(12'(word * 4)));
  endtask

  // TRANSFERS WITH NO EFFECT
  task automatic ignored_transfers();
    logic [31:0] data;
    logic [31:0] value;
    data = ~shadow[REG_ACCESS_ADDRESS[5:2]];
    u_ahb.ignored_write(REG_ACCESS_ADDRESS, data, 1'b1, HTRANS_IDLE, "an IDLE write");
    u_ahb.ignored_write(REG_ACCESS_ADDRESS, data, 1'b1, HTRANS_BUSY, "a BUSY write");
    u_ahb.ignored_write(REG_ACCESS_ADDRESS, data, 1'b0, HTRANS_NONSEQ, "a write to another slave");
    u_ahb.ignored_while_waiting(REG_ACCESS_ADDRESS, data, 6, value);
    if (value !== shadow[REG_ACCESS_ADDRESS[5:2]])
      fail($sformatf("ACCESS_ADDRESS read %08h after another slave's wait state, expected %08h",
                     value, shadow[REG_ACCESS_ADDRESS[5:2]]));
    u_ahb.check(REG_CRC_INIT, shadow[REG_CRC_INIT[5:2]], '1, "CRC_INIT after ignored writes");
  endtask

  // RUN SELECTION
  task automatic select_run();
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("failures=%d", failure_limit));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    ready_state  = 32'h2545_F491 ^ 32'(seed);
    gap_mode          = GAPS_NONE;
    gap_load_percent  = 100;
    ready_mode        = READY_ALWAYS;
    ready_percent     = 100;
    rules_only        = 1'b0;
    random_spare_bits = 1'b0;

    case (test_name)
      "workload": begin
        case_name  = "workload";
        gap_mode   = GAPS_WORKLOAD;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
      end
      "le_coding": case_name = "le_coding";
      "strong_weak": begin
        case_name  = "strong_weak";
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end
      "le_strong": case_name = "le_strong";
      "le_addresses": case_name = "le_addresses";
      "zigbee": begin
        case_name  = "zigbee";
        ready_mode = READY_BURSTS;
      end
      "aligned": begin
        case_name = "aligned";
        fabric_period_ns = 3.0;
      end
      "core_reset": begin
        case_name  = "reset_core";
        gap_mode   = GAPS_RANDOM;
        gap_load_percent = 90;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        hold_before_reset = 400;
      end
      "fabric_reset": case_name = "basic";
      "errors": begin
        case_name  = "basic";
        gap_mode   = GAPS_RANDOM;
        gap_load_percent = 90;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        random_spare_bits = 1'b1;
      end
      "backpressure": begin
        case_name  = "backpressure";
        rules_only = 1'b1;
      end
      "core_reset_causes": begin
        case_name  = "zigbee";
        rules_only = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    void'($value$plusargs("case_dir=%s", case_dir));
    run_selected = 1'b1;
  endtask

  // CASE LOADING
  function automatic int open_case_file(string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, name));
      $finish;
    end
    return handle;
  endfunction

  task automatic load_case();
    int          handle;
    string       line;
    string       word;
    string       name;
    int          value;
    int          tid;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  user;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] beat_data;
    int          section;

    handle = open_case_file("config.txt");
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", word) != 1) continue;
      if ($sscanf(line, "%h %h", address, data) != 2) begin
        fail($sformatf("bad line in config.txt: %s", line));
        continue;
      end
      config_address.push_back(address);
      config_data.push_back(data);
    end
    $fclose(handle);

    transfers_total = -1;
    noise_seed      = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_active[stream] = 1'b0;
      stream_offset[stream] = 0;
    end
    handle = open_case_file("streams.txt");
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", word) != 1) continue;
      if (word == "TRANSFERS") void'($sscanf(line, "%s %d", word, transfers_total));
      else if (word == "SEED") void'($sscanf(line, "%s %h", word, noise_seed));
      else if (word == "STREAM") begin
        if ($sscanf(line, "%s %d %d", word, tid, value) != 3 || tid < 0 || tid >= STREAMS) begin
          fail($sformatf("bad line in streams.txt: %s", line));
          continue;
        end
        stream_active[tid] = 1'b1;
        stream_offset[tid] = value;
      end
    end
    $fclose(handle);
    if (transfers_total <= 0 || transfers_total % STREAMS != 0 || noise_seed == 0) begin
      fail($sformatf("streams.txt gives %0d transfers and seed %08h", transfers_total, noise_seed));
      $finish;
    end
    for (int stream = 0; stream < STREAMS; stream++)
      if (stream_active[stream] && stream_offset[stream] + transfers_total / STREAMS > SAMPLE_WORDS) begin
        fail($sformatf("stream %0d reaches past the sample memory", stream));
        $finish;
      end

    handle = open_case_file("samples.hex");
    $fclose(handle);
    $readmemh({case_dir, "/samples.hex"}, sample_words);

    handle = open_case_file("events.txt");
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %s", value, word) != 2) continue;
      if (word != "core_reset" && word != "fabric_reset" && word.substr(0, 5) != "write:") begin
        fail($sformatf("unknown event %s", word));
        continue;
      end
      event_transfer.push_back(value);
      event_name.push_back(word);
    end
    $fclose(handle);

    section        = 0;
    counts_present = 1'b0;
    count_frames   = 0;
    count_aborts   = 0;
    count_samples  = 0;
    count_tag      = 0;
    count_revisit  = 0;
    handle = open_case_file("expect.txt");
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", word) != 1) continue;
      if (word == "EPOCH") begin
        void'($sscanf(line, "%s %d", word, section));
        if (section < 0 || section >= EPOCHS) begin
          fail($sformatf("expect.txt has epoch %0d, the bench keeps %0d", section, EPOCHS));
          $finish;
        end
      end else if (word == "COUNT") begin
        void'($sscanf(line, "%s %s %d", word, name, value));
        counts_present = 1'b1;
        case (name)
          "FRAMES":  count_frames  = value;
          "ABORTS":  count_aborts  = value;
          "SAMPLES": count_samples = value;
          "TAG":     count_tag     = value;
          "REVISIT": count_revisit = value;
          default:   fail($sformatf("unknown count %s in expect.txt", name));
        endcase
      end else if ($sscanf(line, "%h %h %h %h %h", tid, user, last, keep, beat_data) == 5) begin
        expected_beats[section][tid[5:0]].push_back('{user: user, last: last, keep: keep, data: beat_data});
      end else begin
        fail($sformatf("bad line in expect.txt: %s", line));
      end
    end
    $fclose(handle);
    expected_epochs = section + 1;

    transfers_run = transfers_total;
    if ($value$plusargs("transfers=%d", value)) transfers_run = value - value % STREAMS;
    if (transfers_run <= 0 || transfers_run > transfers_total) transfers_run = transfers_total;
    truncated = transfers_run < transfers_total;

    $display("case %s: %0d of %0d transfers, %0d events, %0d epochs", case_name, transfers_run,
             transfers_total, event_transfer.size(), expected_epochs);
  endtask

  // RESETS
  task automatic initial_reset();
    shadow_reset();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(negedge fabric_clk);
    armed        = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Entered at a falling edge of core_clk with the next transfer already presented.
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    accepted_samples = 0;
    -> core_reset_released;
  endtask

  // IRQ_ENABLE takes the first write after a reset because it changes nothing the case
  // predicts, and a new value shows whether the write was taken.
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    @(core_reset_released);
    data = shadow[REG_IRQ_ENABLE[5:2]] ^ CAUSE_FRAME;
    u_ahb.acquire();
    @(negedge fabric_clk);
    u_ahb.write_read_now(REG_IRQ_ENABLE, data, REG_IRQ_ENABLE, value);
    u_ahb.release_bus();
    shadow[REG_IRQ_ENABLE[5:2]] = data;
    if (value !== data)
      fail($sformatf("IRQ_ENABLE read %08h in the first access after core reset, expected %08h", value, data));
  endtask

  task automatic fabric_reset_sequence();
    logic [31:0] value;
    bit          differs;

    u_ahb.acquire();
    @(negedge fabric_clk);
    if (irq !== 1'b1) fail("irq not raised by the tag error before the fabric reset");
    u_ahb.exact_waits = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;

    // The core takes the reset values until the configuration is written again, so no
    // sample is offered meanwhile where the case programs other values.
    differs = 1'b0;
    foreach (config_address[index]) differs |= config_data[index] != reset_value(config_address[index]);
    sample_pause = differs;
    shadow_reset();

    // The address phase meets the first rising edge that sees the reset released.
    u_ahb.write_read_now(REG_IRQ_ENABLE, CAUSE_FRAME, REG_IRQ_ENABLE, value);
    u_ahb.release_bus();
    shadow[REG_IRQ_ENABLE[5:2]] = CAUSE_FRAME;
    if (value !== CAUSE_FRAME)
      fail($sformatf("IRQ_ENABLE read %08h in the first access after fabric reset, expected %08h", value, CAUSE_FRAME));

    for (int index = 0; index < 8; index++)
      u_ahb.check(12'(index * 4), reset_value(12'(index * 4)), '1, $sformatf("register %03h after fabric reset", index * 4));
    foreach (config_address[index]) register_write(config_address[index], config_data[index]);
    repeat (64) @(negedge fabric_clk);
    sample_pause      = 1'b0;
    u_ahb.exact_waits = 1'b1;
  endtask

  // A case's configuration write ("write:ADDRESS:DATA", hexadecimal) reaches the core while no
  // sample is offered: the samples already taken leave the pipeline first, and the next is
  // offered once the configuration has crossed.
  task automatic configuration_write(string event_text);
    logic [11:0] address;
    logic [31:0] data;
    bit          known;

    if ($sscanf(event_text, "write:%h:%h", address, data) != 2) begin
      fail($sformatf("unreadable event %s", event_text));
      sample_pause = 1'b0;
      return;
    end
    repeat (16) @(negedge fabric_clk);
    register_write(address, data);
    known = 1'b0;
    foreach (config_address[index])
      if (config_address[index] == address) begin
        config_data[index] = data;
        known = 1'b1;
      end
    if (!known) begin
      config_address.push_back(address);
      config_data.push_back(data);
    end
    u_ahb.check(address, data, '1, $sformatf("register %03h after the case's write", address));
    repeat (64) @(negedge fabric_clk);
    sample_pause = 1'b0;
  endtask

  // SAMPLE PORT CHECKS
  int  cycles_since_release;
  bit  ready_late_reported;
  initial begin
    cycles_since_release = 0;
    ready_late_reported  = 1'b0;
  end

  always @(negedge core_clk) begin
    if (armed) begin
      // The RTL ties scan_out low, but a stitched netlist drives it from the last flop of each
      // chain, so in functional mode only a known level is required.
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %03h in functional mode", scan_out));
      if (core_reset_seen) begin
        if (sample_tready !== 1'b0) fail("sample_tready high during core reset");
        cycles_since_release = 0;
        ready_late_reported  = 1'b0;
      end else begin
        cycles_since_release++;
        if (sample_tready !== 1'b1 && cycles_since_release > READY_DEADLINE && !ready_late_reported) begin
          fail($sformatf("sample_tready low %0d cycles after core reset release", cycles_since_release));
          ready_late_reported = 1'b1;
        end
      end
    end
  end

  // FABRIC PORT CHECKS
  int fabric_reset_edges;
  initial fabric_reset_edges = 0;

  always @(negedge fabric_clk) begin
    if (armed) begin
      if (ahb_hresp !== 1'b0) fail("ahb_hresp not OKAY");
      if (fabric_reset_seen) begin
        fabric_reset_edges++;
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during fabric reset");
        if (fabric_reset_edges >= 2 && irq !== 1'b0) fail("irq high during fabric reset");
      end else begin
        fabric_reset_edges = 0;
      end
    end
  end

  // FRAME MONITOR
  function automatic bit ready_choice();
    ready_cycle++;
    if (frame_hold) return 1'b0;
    case (ready_mode)
      READY_RANDOM: begin
        ready_state = xorshift(ready_state);
        return (ready_state % 100) < ready_percent;
      end
      READY_BURSTS: return (ready_cycle % 256) >= 24;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void check_header(int tid, beat_t beat);
    int channel;
    bit zigbee;
    channel = int'(beat.data[55:48]);
    zigbee  = beat.data[40];
    if (beat.data[47:42] != 0 || beat.data[63:56] != 0)
      fail($sformatf("header of tid %0d has reserved bits set: %016h", tid, beat.data));
    if (!zigbee && (tid >= 40 || channel != tid))
      fail($sformatf("LE header of tid %0d names channel %0d", tid, channel));
    if (zigbee) begin
      if (beat.data[41] != 1'b0) fail($sformatf("802.15.4 header of tid %0d has a coding bit", tid));
      if (tid >= 40 && channel != 11 + 2 * (tid - 40))
        fail($sformatf("802.15.4 header of tid %0d names channel %0d", tid, channel));
      else if (tid < 40 && (tid % 5 != 4 || channel != 12 + 2 * ((tid - 4) / 5)))
        fail($sformatf("802.15.4 header of tid %0d names channel %0d", tid, channel));
    end
  endfunction

  function automatic void check_beat_rules(int tid, beat_t beat);
    case (beat.user)
      KIND_HEADER: begin
        if (beat.last || beat.keep != 0) fail($sformatf("header of tid %0d with tlast %0d tkeep %02h", tid, beat.last, beat.keep));
        if (frame_open[tid]) fail($sformatf("header on tid %0d whose frame is open, with no core reset between", tid));
        check_header(tid, beat);
        frame_open[tid]      = 1'b1;
        short_beat_seen[tid] = 1'b0;
      end
      KIND_PAYLOAD: begin
        if (beat.last) fail($sformatf("payload beat of tid %0d with tlast", tid));
        if (!keep_contiguous(beat.keep)) fail($sformatf("payload beat of tid %0d with tkeep %02h", tid, beat.keep));
        if (!frame_open[tid]) fail($sformatf("payload beat of tid %0d outside a frame", tid));
        if (short_beat_seen[tid]) fail($sformatf("payload beat of tid %0d after a short beat", tid));
        short_beat_seen[tid] = beat.keep != 8'hFF;
      end
      KIND_CLOSING: begin
        if (!beat.last || beat.keep != 0) fail($sformatf("closing beat of tid %0d with tlast %0d tkeep %02h", tid, beat.last, beat.keep));
        if (beat.data[63:2] != 0) fail($sformatf("closing beat of tid %0d carries %016h", tid, beat.data));
        if (!frame_open[tid]) fail($sformatf("closing beat of tid %0d outside a frame", tid));
        frame_open[tid] = 1'b0;
        if (beat.data[1:0] == STATUS_FIFO_FULL) closings_aborted++;
        else if (beat.data[1:0] != STATUS_LOST) closings_good++;
      end
      default: fail($sformatf("beat of tid %0d with tuser %b", tid, beat.user));
    endcase
  endfunction

  function automatic void accept_beat(int tid, beat_t beat);
    int index;
    if (epoch < 0 || epoch >= EPOCHS) begin
      fail($sformatf("beat outside any epoch: %s", beat_text(tid, beat)));
      return;
    end
    check_beat_rules(tid, beat);
    observed_beats[epoch][tid].push_back(beat);
    beats_in_epoch++;
    if (rules_only) return;

    index = observed_beats[epoch][tid].size() - 1;
    if (index >= expected_beats[epoch][tid].size())
      fail($sformatf("epoch %0d tid %0d beat %0d not expected: %s", epoch, tid, index, beat_text(tid, beat)));
    else if (beat !== expected_beats[epoch][tid][index])
      fail($sformatf("epoch %0d tid %0d beat %0d is %s, expected %s", epoch, tid, index,
                     beat_text(tid, beat), beat_text(tid, expected_beats[epoch][tid][index])));
  endfunction

  always @(negedge core_clk) begin
    beat_t beat;
    beat = '{user: frame_tuser, last: frame_tlast, keep: frame_tkeep, data: frame_tdata};

    if (!armed) begin
      frame_tready = 1'b0;
    end else if (core_reset_seen) begin
      if (!reset_episode) begin
        epoch++;
        reset_episode    = 1'b1;
        closings_good    = 0;
        closings_aborted = 0;
        beats_in_epoch   = 0;
        for (int tid = 0; tid < TIDS; tid++) begin
          frame_open[tid]      = 1'b0;
          short_beat_seen[tid] = 1'b0;
        end
      end
      if (frame_tvalid !== 1'b0) fail("frame_tvalid high during core reset");
      beat_held    = 1'b0;
      frame_tready = 1'b0;
    end else begin
      reset_episode = 1'b0;
      if (beat_held) begin
        if (frame_tvalid !== 1'b1)
          fail($sformatf("frame_tvalid fell without a transfer, tid %0d", held_tid));
        else if (frame_tid !== held_tid || beat !== held_beat)
          fail($sformatf("stalled beat changed from %s to %s", beat_text(held_tid, held_beat), beat_text(frame_tid, beat)));
      end
      frame_tready = ready_choice();
      if (frame_tvalid === 1'b1 && frame_tready) accept_beat(int'(frame_tid), beat);
      beat_held = frame_tvalid === 1'b1 && !frame_tready;
      held_beat = beat;
      held_tid  = frame_tid;
    end
  end

  // SAMPLE DRIVER
  int  traffic_cycles;
  int  first_accept_cycle;
  int  accept_cycle [$];
  int  last_file_stream;
  int  last_file_cycle;

  function automatic bit slot_open(int cycle);
    int phase;
    case (gap_mode)
      GAPS_WORKLOAD: begin
        phase = cycle % PERIOD_CYCLES;
        return ((phase + 1) * PERIOD_TRANSFERS) / PERIOD_CYCLES != (phase * PERIOD_TRANSFERS) / PERIOD_CYCLES;
      end
      GAPS_RANDOM: return next_random(100) < gap_load_percent;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [1:0] spare_bits();
    return random_spare_bits ? 2'(next_random(4)) : 2'b00;
  endfunction

  task automatic run_traffic();
    int          transfer;
    int          event_index;
    bit          offering;
    bit          offer_is_file;
    bit          offer_is_revisit;
    logic [31:0] noise_state;
    int          stream;
    bit          open_slot;
    bit          spare;

    transfer           = 0;
    event_index        = 0;
    offering           = 1'b0;
    offer_is_file      = 1'b0;
    offer_is_revisit   = 1'b0;
    noise_state        = noise_seed;
    traffic_cycles     = 0;
    first_accept_cycle = -1;
    last_file_stream   = -1;
    last_file_cycle    = -1000;

    while (transfer < transfers_run && !traffic_stop) begin
      if (!offering) begin
        while (event_index < event_transfer.size() && event_transfer[event_index] < transfer) event_index++;
        if (hold_before_reset > 0 && event_index < event_transfer.size() && event_name[event_index] == "core_reset")
          frame_hold = event_transfer[event_index] - transfer <= hold_before_reset;
        if (event_index < event_transfer.size() && event_transfer[event_index] == transfer) begin
          if (event_name[event_index] == "fabric_reset") fork fabric_reset_sequence(); join_none
          if (event_name[event_index].substr(0, 5) == "write:") begin
            sample_pause = 1'b1;
            fork configuration_write(event_name[event_index]); join_none
          end
          event_index++;
          if (event_name[event_index - 1] == "core_reset") begin
            prepare_file_transfer(transfer, noise_state, offer_is_file, offer_is_revisit);
            offering = 1'b1;
            if (beat_held) $display("core reset withdraws a stalled beat of tid %0d", held_tid);
            fork first_access_after_core_reset(); join_none
            core_reset_pulse();
            frame_hold = 1'b0;
          end
          continue;
        end
      end

      if (!offering && !sample_pause) begin
        open_slot = slot_open(traffic_cycles);

        // Errors go into idle cycles, or displace a transfer where the run leaves none.
        spare = !open_slot || gap_mode == GAPS_NONE;
        if (spare && revisits_wanted > 0 && last_file_stream >= 0
            && traffic_cycles - last_file_cycle <= REVISIT_DISTANCE && stream_enabled(last_file_stream)) begin
          sample_tdata     = {spare_bits(), 6'(last_file_stream), 24'(next_random(1 << 24))};
          sample_tvalid    = 1'b1;
          offer_is_file    = 1'b0;
          offer_is_revisit = 1'b1;
          offering         = 1'b1;
        end else if (spare && tags_wanted > 0) begin
          sample_tdata     = {spare_bits(), 6'(48 + injected_tags % 16), 24'(next_random(1 << 24))};
          sample_tvalid    = 1'b1;
          offer_is_file    = 1'b0;
          offer_is_revisit = 1'b0;
          offering         = 1'b1;
        end else if (open_slot) begin
          prepare_file_transfer(transfer, noise_state, offer_is_file, offer_is_revisit);
          offering = 1'b1;
        end
      end

      if (offering && sample_tready === 1'b1 && core_rst_n) begin
        if (offer_is_file) begin
          stream = transfer % STREAMS;
          if (stream_enabled(stream)) accepted_samples++;
          if (first_accept_cycle < 0) first_accept_cycle = traffic_cycles;
          accept_cycle.push_back(traffic_cycles);
          last_file_stream = stream;
          last_file_cycle  = traffic_cycles;
          transfer++;
        end else if (offer_is_revisit) begin
          injected_revisits++;
          revisits_wanted--;
          last_file_stream = -1;
        end else begin
          injected_tags++;
          tags_wanted--;
        end
        offering = 1'b0;
      end

      @(negedge core_clk);
      traffic_cycles++;
      if (!offering) sample_tvalid = 1'b0;
    end
    sample_tvalid = 1'b0;
  endtask

  task automatic prepare_file_transfer(input int transfer, inout logic [31:0] noise_state,
                                       output bit is_file, output bit is_revisit);
    int          stream;
    logic [23:0] word;
    stream      = transfer % STREAMS;
    noise_state = xorshift(noise_state);
    if (stream_active[stream]) word = sample_words[stream_offset[stream] + transfer / STREAMS];
    else word = noise_word(noise_state);
    sample_tdata  = {spare_bits(), 6'(stream), word};
    sample_tvalid = 1'b1;
    is_file       = 1'b1;
    is_revisit    = 1'b0;
  endtask

  task automatic report_throughput();
    int  periods;
    int  counted;
    real rate;
    if (first_accept_cycle < 0 || accept_cycle.size() == 0) begin
      fail("no sample accepted");
      return;
    end
    periods = (accept_cycle[$] - first_accept_cycle + 1) / PERIOD_CYCLES;
    if (periods == 0) begin
      fail("traffic too short for one 125-cycle period");
      return;
    end
    counted = 0;
    foreach (accept_cycle[index])
      if (accept_cycle[index] - first_accept_cycle < periods * PERIOD_CYCLES) counted++;
    rate = real'(counted) * 1000.0 / (real'(periods * PERIOD_CYCLES) * core_period_ns);
    $display("FIGURE sample_msps %0d", int'($floor(rate + 1.0e-6)));
  endtask

  // TRAFFIC-TIME REGISTER ACTIVITY
  task automatic poll_sample_count();
    logic [31:0] value;
    logic [31:0] previous;
    int          count_before;
    previous = '0;
    while (!traffic_done) begin
      repeat (1500) @(negedge fabric_clk);
      if (traffic_done) break;
      count_before = accepted_samples;
      u_ahb.read(REG_SAMPLE_COUNT, value);
      if (value < previous || int'(value) > accepted_samples || int'(value) + 160 < count_before)
        fail($sformatf("SAMPLE_COUNT read %0d during traffic, previous %0d, bench count %0d to %0d",
                       value, previous, count_before, accepted_samples));
      previous = value;
    end
  endtask

  task automatic wait_for_cause(logic [31:0] cause, string name);
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      repeat (8) @(negedge fabric_clk);
      u_ahb.read(REG_IRQ_STATUS, value);
      if ((value & cause) != 0) return;
    end
    fail($sformatf("IRQ_STATUS never showed the %s cause", name));
  endtask

  task automatic expect_irq(logic level, string when);
    repeat (3) @(negedge fabric_clk);
    if (irq !== level) fail($sformatf("irq is %b %s", irq, when));
  endtask

  task automatic error_sequence();
    logic [31:0] value;

    // Tag error cause
    tags_wanted = 1;
    wait (tags_wanted == 0);
    wait_for_cause(CAUSE_TAG, "tag error");
    expect_irq(1'b0, "with IRQ_ENABLE clear");
    register_write(REG_IRQ_ENABLE, CAUSE_TAG);
    expect_irq(1'b1, "after enabling the tag error cause");
    u_ahb.write(REG_IRQ_STATUS, CAUSE_TAG);
    expect_irq(1'b0, "after clearing the tag error cause");
    u_ahb.check(REG_IRQ_STATUS, 32'h0, CAUSE_TAG | CAUSE_REVISIT, "IRQ_STATUS after clearing the tag cause");

    // Revisit error cause
    revisits_wanted = 1;
    wait (revisits_wanted == 0);
    wait_for_cause(CAUSE_REVISIT, "revisit error");
    expect_irq(1'b0, "with only the tag error cause enabled");
    register_write(REG_IRQ_ENABLE, CAUSE_TAG | CAUSE_REVISIT);
    expect_irq(1'b1, "after enabling the revisit error cause");
    u_ahb.write(REG_IRQ_STATUS, CAUSE_REVISIT);
    expect_irq(1'b0, "after clearing the revisit error cause");

    // Every bad tag and more revisits
    tags_wanted         = 16;
    revisits_wanted     = 12;
    error_sequence_done = 1'b1;
  endtask

  task automatic error_checks_at_end();
    logic [31:0] expected;

    // Unlisted addresses and fields read zero
    u_ahb.write(12'h100, 32'hFFFF_FFFF);
    u_ahb.check(12'h100, 32'h0, '1, "unlisted address 100");
    u_ahb.check(12'h03C, 32'h0, '1, "unlisted address 03C");
    if (shadow[REG_STREAM_ENABLE_HI[5:2]] == 32'h0000_FFFF) begin
      u_ahb.write(REG_STREAM_ENABLE_HI, 32'hFFFF_FFFF);
      u_ahb.check(REG_STREAM_ENABLE_HI, 32'h0000_FFFF, '1, "STREAM_ENABLE_HI upper half");
    end

    expected = CAUSE_TAG | CAUSE_REVISIT;
    if (closings_good > 0) expected |= CAUSE_FRAME;
    if (closings_aborted > 0) expected |= CAUSE_ABORT;
    u_ahb.check(REG_IRQ_STATUS, expected, 32'hF, "IRQ_STATUS at the end");
    expect_irq(1'b1, "with tag and revisit causes pending");
    u_ahb.write(REG_IRQ_STATUS, 32'hF);
    expect_irq(1'b0, "after clearing every cause");
    u_ahb.check(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing every cause");
  endtask

  // INTERRUPT CAUSES ACROSS A CORE RESET
  task automatic stop_at_causes();
    logic [31:0] value;
    while (!traffic_stop) begin
      repeat (400) @(negedge fabric_clk);
      if (traffic_stop) break;
      u_ahb.read(REG_IRQ_STATUS, value);
      if ((value & 32'hF) == 32'hF) traffic_stop = 1'b1;
    end
  endtask

  task automatic check_counts_nonzero(string when);
    logic [31:0] value;
    logic [11:0] addresses [4] = '{REG_TAG_ERRORS, REG_REVISIT_ERRORS, REG_ABORTS, REG_FRAMES};
    string       names [4] = '{"TAG_ERRORS", "REVISIT_ERRORS", "ABORTS", "FRAMES"};
    foreach (addresses[index]) begin
      u_ahb.read(addresses[index], value);
      if (value[15:0] == 16'h0) fail($sformatf("%s read zero %s", names[index], when));
    end
  endtask

  // Each phase holds frame_tready low so that the output FIFO fills and aborts frames,
  // injects one tag error and one revisit, and runs the case until every cause is set.
  task automatic cause_phase(string when);
    logic [31:0] value;
    logic [31:0] causes [4] = '{CAUSE_TAG, CAUSE_REVISIT, CAUSE_ABORT, CAUSE_FRAME};
    string       names [4] = '{"tag error", "revisit error", "abort", "frame done"};

    frame_hold      = 1'b1;
    tags_wanted     = 1;
    revisits_wanted = 1;
    traffic_stop    = 1'b0;
    fork stop_at_causes(); join_none
    @(negedge core_clk);
    run_traffic();
    traffic_stop = 1'b1;
    frame_hold   = 1'b0;
    repeat (SNAPSHOT_CYCLES) @(negedge fabric_clk);

    u_ahb.read(REG_IRQ_STATUS, value);
    $display("causes %s: IRQ_STATUS %08h after %0d samples", when, value, accepted_samples);
    foreach (causes[index])
      if ((value & causes[index]) == 0) fail($sformatf("IRQ_STATUS %08h lacks the %s cause %s", value, names[index], when));
    check_counts_nonzero(when);
    expect_irq(1'b1, $sformatf("with every cause enabled and set %s", when));
  endtask

  // Noise on the streams that the case leaves idle keeps SAMPLE_COUNT moving up to a reset
  // without touching the streams that carry frames.
  task automatic offer_idle_noise(int samples);
    int          taken;
    int          stream;
    logic [31:0] state;
    taken  = 0;
    stream = 0;
    state  = noise_seed;
    @(negedge core_clk);
    while (taken < samples) begin
      if (sample_tvalid !== 1'b1 || sample_tready === 1'b1) begin
        if (sample_tvalid === 1'b1) taken++;
        do stream = (stream + 1) % STREAMS; while (stream_active[stream]);
        state         = xorshift(state);
        sample_tdata  = {2'b00, 6'(stream), noise_word(state)};
        sample_tvalid = taken < samples;
      end
      @(negedge core_clk);
    end
    sample_tvalid = 1'b0;
  endtask

  // Counter reads return the last snapshot before the reset while it is held, and zero from
  // the first snapshot after the release, with no other value between.
  task automatic core_reset_with_count_check();
    logic [31:0] held;
    logic [31:0] value;
    fork
      begin
        core_rst_n = 1'b0;
        repeat (CAUSE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        accepted_samples = 0;
      end
      begin
        repeat (8) @(negedge fabric_clk);
        u_ahb.read(REG_SAMPLE_COUNT, held);
        for (int poll = 0; poll < SNAPSHOT_CYCLES; poll++) begin
          u_ahb.read(REG_SAMPLE_COUNT, value);
          if (value == 0) break;
          if (value != held)
            fail($sformatf("SAMPLE_COUNT read %0d after the core reset, neither zero nor the %0d held during it",
                           value, held));
        end
        if (value != 0) fail("SAMPLE_COUNT never read zero after the core reset");
      end
    join
  endtask

  task automatic core_reset_causes();
    int irq_cycle;
    bit resets_done;

    register_write(REG_IRQ_ENABLE, 32'hF);
    cause_phase("before the core reset");
    u_ahb.write(REG_IRQ_STATUS, 32'hF);
    u_ahb.check(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing every cause");
    expect_irq(1'b0, "after clearing every cause");

    // The fabric side runs on through the resets and the snapshots after them. The status
    // handshake repeats every 20 core cycles, and noise runs 5 samples apart place the four
    // resets a quarter of it apart.
    irq_cycle   = -1;
    resets_done = 1'b0;
    fork
      begin
        for (int cycle = 0; !resets_done; cycle++) begin
          @(negedge fabric_clk);
          if (irq !== 1'b0 && irq_cycle < 0) irq_cycle = cycle;
        end
      end
      begin
        for (int pulse = 0; pulse < CAUSE_RESETS; pulse++) begin
          offer_idle_noise(66 + 5 * pulse);
          core_reset_with_count_check();
        end
        repeat (SNAPSHOT_CYCLES) @(negedge fabric_clk);
        resets_done = 1'b1;
      end
    join
    u_ahb.check(REG_TAG_ERRORS,     32'h0, 32'h0000_FFFF, "TAG_ERRORS after the core reset");
    u_ahb.check(REG_REVISIT_ERRORS, 32'h0, 32'h0000_FFFF, "REVISIT_ERRORS after the core reset");
    u_ahb.check(REG_ABORTS,         32'h0, 32'h0000_FFFF, "ABORTS after the core reset");
    u_ahb.check(REG_FRAMES,         32'h0, 32'h0000_FFFF, "FRAMES after the core reset");
    u_ahb.check(REG_IRQ_STATUS,     32'h0, 32'hF,         "IRQ_STATUS after the core reset");
    if (irq_cycle >= 0) fail($sformatf("irq rose %0d fabric cycles after the first core reset began", irq_cycle));
    expect_irq(1'b0, "after the core reset");

    // The case starts again from its first transfer, so its frames are received again.
    cause_phase("after the core reset");
    u_ahb.check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  // END OF RUN CHECKS
  function automatic int expected_total(int section);
    int total = 0;
    for (int tid = 0; tid < TIDS; tid++) total += expected_beats[section][tid].size();
    return total;
  endfunction

  task automatic drain();
    int quiet;
    int waited;
    frame_hold = 1'b0;
    quiet  = 0;
    waited = 0;
    while (waited < 100000) begin
      @(negedge core_clk);
      waited++;
      quiet = frame_tvalid === 1'b1 ? 0 : quiet + 1;
      if (!rules_only && !truncated && epoch == expected_epochs - 1
          && beats_in_epoch >= expected_total(epoch) && quiet >= 2000) break;
      if (quiet >= 5000) break;
    end
  endtask

  function automatic int headers_in(int section, int tid, int from);
    int count = 0;
    for (int index = from; index < expected_beats[section][tid].size(); index++)
      if (expected_beats[section][tid][index].user == KIND_HEADER) count++;
    return count;
  endfunction

  function automatic void check_epochs();
    int seen;
    int wanted;
    bit cut;
    if (epoch != expected_epochs - 1)
      fail($sformatf("run ended in epoch %0d, expect.txt has %0d epochs", epoch, expected_epochs));
    for (int section = 0; section < expected_epochs && section <= epoch; section++) begin
      for (int tid = 0; tid < TIDS; tid++) begin
        seen   = observed_beats[section][tid].size();
        wanted = expected_beats[section][tid].size();
        if (seen >= wanted) continue;
        if (section < epoch) begin
          // A core reset may cut the one frame in progress on each tid.
          cut = seen > 0 && observed_beats[section][tid][seen - 1].user != KIND_CLOSING;
          if (headers_in(section, tid, seen) + (cut ? 1 : 0) > 1)
            fail($sformatf("epoch %0d tid %0d lost more than the frame open at the core reset: %0d of %0d beats",
                           section, tid, seen, wanted));
        end else if (!truncated) begin
          fail($sformatf("epoch %0d tid %0d ended after %0d of %0d beats, next expected %s", section, tid,
                         seen, wanted, beat_text(tid, expected_beats[section][tid][seen])));
        end
      end
    end
  endfunction

  // Splits a beat list into frames, giving each frame's first beat and its beat count.
  function automatic void split_frames(ref beat_t beats [$], ref int first [$], ref int length [$]);
    first.delete();
    length.delete();
    foreach (beats[index]) begin
      if (beats[index].user == KIND_HEADER) begin
        first.push_back(index);
        length.push_back(0);
      end
      if (length.size() > 0) length[length.size() - 1]++;
    end
  endfunction

  function automatic void check_backpressure();
    int expected_first [$];
    int expected_length [$];
    int seen_first [$];
    int seen_length [$];
    int next;
    int refused;
    int aborted;
    int tids;
    beat_t closing;

    refused = 0;
    aborted = 0;
    tids    = 0;
    for (int tid = 0; tid < TIDS; tid++) begin
      split_frames(expected_beats[0][tid], expected_first, expected_length);
      split_frames(observed_beats[0][tid], seen_first, seen_length);
      if (seen_first.size() > 0) tids++;
      next = 0;
      foreach (seen_first[frame]) begin
        while (next < expected_first.size()
               && expected_beats[0][tid][expected_first[next]] !== observed_beats[0][tid][seen_first[frame]]) begin
          refused++;
          next++;
        end
        if (next == expected_first.size()) begin
          fail($sformatf("tid %0d frame %0d has a header the model does not give: %s", tid, frame,
                         beat_text(tid, observed_beats[0][tid][seen_first[frame]])));
          break;
        end
        closing = observed_beats[0][tid][seen_first[frame] + seen_length[frame] - 1];
        if (closing.user != KIND_CLOSING) begin
          // Only a frame that the case itself leaves open may stay open.
          if (expected_beats[0][tid][expected_first[next] + expected_length[next] - 1].user == KIND_CLOSING)
            fail($sformatf("tid %0d frame %0d was never closed", tid, frame));
          else if (seen_length[frame] > expected_length[next])
            fail($sformatf("tid %0d open frame %0d is longer than the model's", tid, frame));
          else
            for (int index = 0; index < seen_length[frame]; index++)
              if (observed_beats[0][tid][seen_first[frame] + index] !== expected_beats[0][tid][expected_first[next] + index])
                fail($sformatf("tid %0d open frame %0d beat %0d differs from the model", tid, frame, index));
        end else if (closing.data[1:0] == STATUS_FIFO_FULL) begin
          aborted++;
          if (seen_length[frame] >= expected_length[next])
            fail($sformatf("tid %0d aborted frame %0d is no shorter than the model's", tid, frame));
          for (int index = 1; index < seen_length[frame] - 1; index++)
            if (observed_beats[0][tid][seen_first[frame] + index] !== expected_beats[0][tid][expected_first[next] + index])
              fail($sformatf("tid %0d aborted frame %0d beat %0d is %s, expected %s", tid, frame, index,
                             beat_text(tid, observed_beats[0][tid][seen_first[frame] + index]),
                             beat_text(tid, expected_beats[0][tid][expected_first[next] + index])));
        end else begin
          if (seen_length[frame] != expected_length[next])
            fail($sformatf("tid %0d frame %0d has %0d beats, expected %0d", tid, frame,
                           seen_length[frame], expected_length[next]));
          else
            for (int index = 0; index < seen_length[frame]; index++)
              if (observed_beats[0][tid][seen_first[frame] + index] !== expected_beats[0][tid][expected_first[next] + index])
                fail($sformatf("tid %0d frame %0d beat %0d is %s, expected %s", tid, frame, index,
                               beat_text(tid, observed_beats[0][tid][seen_first[frame] + index]),
                               beat_text(tid, expected_beats[0][tid][expected_first[next] + index])));
        end
        next++;
      end
      refused += expected_first.size() - next;
    end
    backpressure_aborts = aborted + refused;
    $display("backpressure: frames on %0d tids, %0d aborted, %0d not opened", tids, aborted, refused);
    if (backpressure_aborts == 0) fail("frame_tready held low without any frame aborted");
  endfunction

  function automatic int closings_listed(int section, bit aborted);
    int count = 0;
    for (int tid = 0; tid < TIDS; tid++)
      foreach (expected_beats[section][tid][index])
        if (expected_beats[section][tid][index].user == KIND_CLOSING)
          if ((expected_beats[section][tid][index].data[1:0] == STATUS_FIFO_FULL) == aborted
              && (aborted || expected_beats[section][tid][index].data[1:0] != STATUS_LOST))
            count++;
    return count;
  endfunction

  task automatic check_counters();
    int frames;
    int aborts;
    int samples;
    int tags;
    int revisits;

    frames   = closings_good;
    aborts   = rules_only ? backpressure_aborts : closings_aborted;
    samples  = accepted_samples;
    tags     = injected_tags;
    revisits = injected_revisits;
    if (counts_present && !truncated) begin
      if (!rules_only && (count_frames != closings_listed(expected_epochs - 1, 1'b0)
                          || count_aborts != closings_listed(expected_epochs - 1, 1'b1)))
        fail($sformatf("expect.txt counts %0d frames and %0d aborts, its closing beats give %0d and %0d",
                       count_frames, count_aborts, closings_listed(expected_epochs - 1, 1'b0),
                       closings_listed(expected_epochs - 1, 1'b1)));
      if (count_samples != samples)
        fail($sformatf("expect.txt counts %0d samples, the schedule gives %0d", count_samples, samples));
      tags     += count_tag;
      revisits += count_revisit;
    end

    repeat (SNAPSHOT_CYCLES) @(negedge fabric_clk);
    u_ahb.check(REG_FRAMES,         32'(frames),   32'h0000_FFFF, "FRAMES");
    u_ahb.check(REG_ABORTS,         32'(aborts),   32'h0000_FFFF, "ABORTS");
    u_ahb.check(REG_SAMPLE_COUNT,   32'(samples),  32'hFFFF_FFFF, "SAMPLE_COUNT");
    u_ahb.check(REG_TAG_ERRORS,     32'(tags),     32'h0000_FFFF, "TAG_ERRORS");
    u_ahb.check(REG_REVISIT_ERRORS, 32'(revisits), 32'h0000_FFFF, "REVISIT_ERRORS");
    u_ahb.check(REG_ID,             ID_VALUE,      32'hFFFF_FFFF, "ID");
    $display("counters: %0d frames, %0d aborts, %0d samples, %0d tag errors, %0d revisit errors",
             frames, aborts, samples, tags, revisits);
  endtask

  // WATCHDOG
  task automatic start_watchdog();
    real limit_ns;
    limit_ns = (real'(transfers_run) * 2.0 + 400000.0) * core_period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
        $finish;
      end
    join_none
  endtask

  // Headers come first in a frame and carry the sample count, so holding frame_tready low until
  // three quarters of the way from the first header to the end fills the FIFO with open frames.
  function automatic int default_release();
    int first;
    first = transfers_run;
    for (int tid = 0; tid < TIDS; tid++)
      foreach (expected_beats[0][tid][index])
        if (expected_beats[0][tid][index].user == KIND_HEADER && int'(expected_beats[0][tid][index].data[31:0]) < first)
          first = int'(expected_beats[0][tid][index].data[31:0]);
    return first + (transfers_run - first) * 3 / 4;
  endfunction

  // MAIN SEQUENCE
  int release_transfer;

  initial begin
    select_run();
    load_case();
    start_watchdog();
    initial_reset();

    // The cause run reads ID at its end, so that on a block of another revision it still
    // reaches its own checks.
    for (int index = test_name == "core_reset_causes" ? 1 : 0; index < 15; index++)
      u_ahb.check(12'(index * 4), reset_value(12'(index * 4)), '1, $sformatf("register %03h after reset", index * 4));
    register_walk();
    ignored_transfers();
    foreach (config_address[index]) register_write(config_address[index], config_data[index]);
    foreach (config_address[index])
      u_ahb.check(config_address[index], shadow[config_address[index][5:2]], '1,
                  $sformatf("register %03h after configuration", config_address[index]));
    if (test_name == "fabric_reset") begin
      register_write(REG_IRQ_ENABLE, CAUSE_TAG);
      tags_wanted = 1;
      if (event_transfer.size() == 0) begin
        event_transfer.push_back(transfers_run / 2);
        event_name.push_back("fabric_reset");
      end
    end
    if (test_name == "backpressure") begin
      frame_hold = 1'b1;
      if (!$value$plusargs("release=%d", release_transfer)) release_transfer = default_release();
    end

    release_core_reset();
    if (test_name == "core_reset_causes") begin
      core_reset_causes();
      if (failures == 0) $display("BENCH PASS");
      $finish;
    end
    fork
      if (test_name == "workload") poll_sample_count();
      if (test_name == "errors") error_sequence();
      if (test_name == "backpressure") begin
        wait (accepted_samples >= release_transfer);
        frame_hold = 1'b0;
      end
    join_none
    run_traffic();
    traffic_done = 1'b1;
    if (test_name == "workload") report_throughput();
    if (tags_wanted != 0 || revisits_wanted != 0)
      fail($sformatf("traffic ended with %0d tag errors and %0d revisits still to inject", tags_wanted, revisits_wanted));
    if (test_name == "errors" && !error_sequence_done) fail("traffic ended before the interrupt sequence");

    drain();
    if (rules_only) check_backpressure();
    else check_epochs();
    check_counters();
    if (test_name == "errors") error_checks_at_end();

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
