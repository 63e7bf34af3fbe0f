`timescale 1ns/1ps

module ahb_master
  import llr_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_ahb_n,
  input  logic        rst_core_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int         MIN_WAIT      = 4;
  localparam int         MAX_WAIT      = 8;
  localparam int         RESET_WAIT    = 12;
  localparam int         RESET_GRACE   = 2;     // hclk edges for rst_ahb_n to reach hreadyout

  int  accesses = 0;
  int  aborted = 0;
  int  max_wait = 0;
  int  min_wait = 1000;
  int  held_accesses = 0;
  int  max_held_wait = 0;
  bit  busy = 0;
  bit  check_wait = 1;
  int  resets_seen = 0;
  int  resets_served = 0;

  // Edges of the last access
  realtime data_phase_time = 0;
  realtime completion_time = 0;
  event    data_phase_begins;

  always @(negedge rst_ahb_n)
    resets_seen++;

  always @(negedge rst_core_n)
    resets_seen++;

  // HREADYOUT IN RESET
  int ahb_reset_edges = 0;
  int release_edges   = 0;

  always @(posedge hclk) begin
    ahb_reset_edges = rst_ahb_n ? 0 : ahb_reset_edges + 1;
    release_edges   = (rst_ahb_n && rst_core_n) ? release_edges + 1 : 0;
    if (pins_valid && hreadyout !== 1'b0 && ahb_reset_edges > RESET_GRACE)
      fail("ahb_hreadyout high while rst_ahb_n holds the register block in reset");
  end

  // Counts the hclk edges with hreadyout low from the address phase on. The
  // count restarts while rst_core_n is low, because the access is then held
  // until the block leaves reset. An access that meets a reset, or whose
  // address phase comes within RESET_WAIT - MIN_WAIT edges after one, may
  // take up to RESET_WAIT cycles, any other 4 to 8.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waits;
    bit after_reset;
    bit held;
    bit met_reset;
    bit early;
    done  = 0;
    rdata = '0;
    while (busy)
      @(posedge hclk);
    busy = 1;
    if (!rst_ahb_n)
      wait (rst_ahb_n);
    after_reset   = (resets_seen != resets_served);
    resets_served = resets_seen;
    @(posedge hclk);

    // Address phase, extended while hreadyout is low
    #(DRIVE_DELAY);
    hsel      = 1;
    htrans    = HTRANS_NONSEQ;
    haddr     = address;
    hwrite    = write;
    hsize     = 3'd2;
    waits     = 0;
    held      = 0;
    met_reset = !rst_core_n;
    early     = after_reset && release_edges <= RESET_WAIT - MIN_WAIT;
    forever begin
      @(posedge hclk);
      if (!rst_ahb_n) begin
        idle();
        aborted++;
        busy = 0;
        return;
      end
      if (!rst_core_n) begin
        met_reset = 1;
        waits     = 0;
      end
      if (hreadyout) begin
        data_phase_time = $realtime;
        -> data_phase_begins;
        break;
      end
      held = 1;
      if (rst_core_n)
        waits++;
      if (waits > 64) begin
        fail($sformatf("AHB address phase to 0x%03h never accepted", address));
        idle();
        busy = 0;
        return;
      end
    end

    // Data phase
    #(DRIVE_DELAY);
    hsel   = 0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    if (write)
      hwdata = wdata;
    forever begin
      @(posedge hclk);
      if (!rst_ahb_n) begin
        idle();
        aborted++;
        busy = 0;
        return;
      end
      if (!rst_core_n) begin
        met_reset = 1;
        waits     = 0;
      end
      if (hreadyout) begin
        completion_time = $realtime;
        break;
      end
      if (rst_core_n)
        waits++;
      if (waits > 64) begin
        fail($sformatf("AHB access to 0x%03h never completed", address));
        busy = 0;
        return;
      end
    end
    rdata = hrdata;
    if (hresp)
      fail($sformatf("AHB access to 0x%03h returned ERROR", address));
    if (held && !after_reset && !met_reset)
      fail($sformatf("AHB access to 0x%03h found ahb_hreadyout low with no reset", address));
    if ((after_reset && held) || met_reset || early) begin
      held_accesses++;
      if (waits > max_held_wait)
        max_held_wait = waits;
      if (check_wait && waits > RESET_WAIT)
        fail($sformatf("AHB access to 0x%03h after a reset took %0d wait cycles, over %0d",
                       address, waits, RESET_WAIT));
      if (check_wait && !held && !met_reset && waits < MIN_WAIT)
        fail($sformatf("AHB access to 0x%03h after a reset took %0d wait cycles, under %0d",
                       address, waits, MIN_WAIT));
    end else begin
      if (waits > max_wait)
        max_wait = waits;
      if (waits < min_wait)
        min_wait = waits;
      if (check_wait && (waits < MIN_WAIT || waits > MAX_WAIT))
        fail($sformatf("AHB access to 0x%03h took %0d wait cycles, outside %0d to %0d",
                       address, waits, MIN_WAIT, MAX_WAIT));
    end
    accesses++;
    done = 1;
    busy = 0;
  endtask

  task automatic idle();
    #(DRIVE_DELAY);
    hsel   = 0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
  endtask

  // Parks the bus on this slave with IDLE transfers until unpark
  task automatic park(input logic [11:0] address);
    while (busy)
      @(posedge hclk);
    busy = 1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1;
    htrans = HTRANS_IDLE;
    haddr  = address;
    hwrite = 0;
  endtask

  task automatic unpark();
    idle();
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    access(1, address, data, unused, done);
    if (!done)
      fail($sformatf("AHB write to 0x%03h did not complete", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    access(0, address, '0, data, done);
    if (!done)
      fail($sformatf("AHB read of 0x%03h did not complete", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("AHB %s (0x%03h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  initial begin
    hsel   = 0;
    haddr  = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize  = 3'd2;
    hwdata = '0;
  end

endmodule
