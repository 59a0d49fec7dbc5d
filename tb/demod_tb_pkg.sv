package demod_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_STREAM_ENABLE_LO = 12'h004;
  localparam logic [11:0] REG_STREAM_ENABLE_HI = 12'h008;
  localparam logic [11:0] REG_THRESHOLD        = 12'h00C;
  localparam logic [11:0] REG_SCALING          = 12'h010;
  localparam logic [11:0] REG_LOOP_GAIN        = 12'h014;
  localparam logic [11:0] REG_ACCESS_ADDRESS   = 12'h018;
  localparam logic [11:0] REG_CRC_INIT         = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h024;
  localparam logic [11:0] REG_TAG_ERRORS       = 12'h028;
  localparam logic [11:0] REG_REVISIT_ERRORS   = 12'h02C;
  localparam logic [11:0] REG_ABORTS           = 12'h030;
  localparam logic [11:0] REG_FRAMES           = 12'h034;
  localparam logic [11:0] REG_SAMPLE_COUNT     = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h444D_0006;

  // AHB TRANSFER TYPES
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // IRQ CAUSES
  localparam logic [31:0] CAUSE_TAG     = 32'h1;
  localparam logic [31:0] CAUSE_REVISIT = 32'h2;
  localparam logic [31:0] CAUSE_ABORT   = 32'h4;
  localparam logic [31:0] CAUSE_FRAME   = 32'h8;

  // BEAT KINDS
  localparam logic [1:0] KIND_PAYLOAD = 2'b00;
  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_CLOSING = 2'b10;

  localparam logic [1:0] STATUS_FIFO_FULL = 2'd2;
  localparam logic [1:0] STATUS_LOST      = 2'd3;

  localparam int STREAMS = 48;
  localparam int TIDS    = 64;
  // The cause run needs five epochs. Verilator 5.046 mixed up the beat queues of the bench
  // with 5 here, so the count is rounded up to a power of two.
  localparam int EPOCHS  = 8;

  typedef struct packed {
    logic [1:0]  user;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  // FAILURE REPORTING
  int failures = 0;
  int failure_limit = 1;                   // +failures=N keeps a failing run going for diagnosis

  function automatic void fail(string text);
    $display("BENCH FAIL %s", text);
    failures++;
    if (failures >= failure_limit) $finish;
  endfunction

  // SAMPLE SOURCES
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [23:0] noise_word(logic [31:0] state);
    logic [11:0] noise_i;
    logic [11:0] noise_q;
    noise_i = {{8{state[3]}}, state[3:0]};
    noise_q = {{8{state[7]}}, state[7:4]};
    return {noise_q, noise_i};
  endfunction

  // BEAT HELPERS
  function automatic bit keep_contiguous(logic [7:0] keep);
    return keep != 8'h00 && (keep & (keep + 8'h01)) == 8'h00;
  endfunction

  function automatic string beat_text(int tid, beat_t beat);
    return $sformatf("%02h %1h %1h %02h %016h", tid[5:0], beat.user, beat.last, beat.keep, beat.data);
  endfunction

endpackage
