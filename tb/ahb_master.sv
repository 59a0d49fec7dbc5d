module ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output logic        other_wait               // another slave holds hready low
);

  import demod_tb_pkg::*;

  localparam int OPERATIONS = 4;
  localparam int WAIT_LIMIT = 64;

  bit          busy;
  bit          exact_waits;                 // writes take no wait state, reads exactly one
  bit          op_write   [OPERATIONS];
  logic [11:0] op_address [OPERATIONS];
  logic [31:0] op_wdata   [OPERATIONS];
  logic [31:0] op_rdata   [OPERATIONS];
  int          op_waits   [OPERATIONS];

  initial begin
    busy        = 1'b0;
    exact_waits = 1'b1;
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = HTRANS_IDLE;
    hwrite      = 1'b0;
    hsize       = 3'b010;
    hwdata      = '0;
    other_wait  = 1'b0;
  end

  // BUS OWNERSHIP
  task automatic acquire();
    while (busy) @(negedge hclk);
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  // PIPELINED TRANSFERS
  // Entered at a falling edge of hclk. Outputs of the slave come from flops, so hreadyout
  // and hrdata seen here are what the next rising edge samples.
  task automatic execute(input int count);
    int address_index;
    int data_index;
    int stalled;
    address_index = 0;
    data_index    = -1;
    stalled       = 0;
    for (int i = 0; i < count; i++) op_waits[i] = 0;

    forever begin
      if (address_index < count) begin
        hsel   = 1'b1;
        htrans = HTRANS_NONSEQ;
        hwrite = op_write[address_index];
        haddr  = op_address[address_index];
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
      end
      if (data_index >= 0 && op_write[data_index]) hwdata = op_wdata[data_index];

      if (hreadyout) begin
        if (data_index >= 0 && !op_write[data_index]) op_rdata[data_index] = hrdata;
        if (data_index >= 0) check_waits(data_index);
        stalled = 0;
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end else begin
          return;
        end
      end else begin
        if (data_index >= 0) op_waits[data_index]++;
        stalled++;
        if (stalled > WAIT_LIMIT) begin
          fail($sformatf("ahb_hreadyout low for %0d fabric cycles at address %03h", stalled, haddr));
          hsel   = 1'b0;
          htrans = HTRANS_IDLE;
          return;
        end
      end

      @(negedge hclk);
    end
  endtask

  function automatic void check_waits(int index);
    int expected;
    if (!exact_waits) return;
    expected = op_write[index] ? 0 : 1;
    if (op_waits[index] != expected)
      fail($sformatf("AHB %s at %03h took %0d wait states, expected %0d",
                     op_write[index] ? "write" : "read", op_address[index], op_waits[index], expected));
  endfunction

  // SINGLE ACCESSES
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    acquire();
    @(negedge hclk);
    op_write[0]   = 1'b1;
    op_address[0] = address;
    op_wdata[0]   = data;
    execute(1);
    release_bus();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    acquire();
    @(negedge hclk);
    op_write[0]   = 1'b0;
    op_address[0] = address;
    execute(1);
    data = op_rdata[0];
    release_bus();
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected,
                       input logic [31:0] mask, input string name);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s read %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  // TRANSFERS WITH NO EFFECT
  // An address phase that the slave must ignore, then a cycle with data on hwdata. Neither
  // cycle may get a wait state.
  task automatic ignored_write(input logic [11:0] address, input logic [31:0] data,
                               input logic select, input logic [1:0] transfer, input string name);
    acquire();
    @(negedge hclk);
    hsel   = select;
    htrans = transfer;
    hwrite = 1'b1;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = data;
    if (hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout low after %s", name));
    @(negedge hclk);
    if (hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout low after the data phase of %s", name));
    release_bus();
  endtask

  // IDLE writes to changing addresses while another slave holds hready low, then a read whose
  // address phase waits for hready. The slave must take none of the IDLE writes, keep
  // ahb_hreadyout high during the wait, and answer the read as usual once hready rises.
  task automatic ignored_while_waiting(input logic [11:0] address, input logic [31:0] data,
                                       input int cycles, output logic [31:0] value);
    acquire();
    @(negedge hclk);
    other_wait = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      hsel   = 1'b1;
      htrans = cycle < cycles - 2 ? HTRANS_IDLE : HTRANS_NONSEQ;
      hwrite = cycle < cycles - 2;
      haddr  = address + 12'(cycle < cycles - 2 ? 4 * (cycle % 2) : 0);
      hwdata = data ^ 32'(cycle);
      @(negedge hclk);
      if (hreadyout !== 1'b1) fail("ahb_hreadyout low during another slave's wait state");
    end
    other_wait = 1'b0;
    op_write[0]   = 1'b0;
    op_address[0] = address;
    execute(1);
    value = op_rdata[0];
    release_bus();
  endtask

  // Back to back write and read, entered at a falling edge by a caller that owns the bus.
  task automatic write_read_now(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [31:0] value);
    op_write[0]   = 1'b1;
    op_address[0] = write_address;
    op_wdata[0]   = data;
    op_write[1]   = 1'b0;
    op_address[1] = read_address;
    execute(2);
    value = op_rdata[1];
  endtask

endmodule
