`timescale 1ns/1ps

module ahb_master
  import llr_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_ahb_n,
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
  // The first access after rst_ahb_n may also wait out the slave's reset synchronizer
  localparam int         RESET_EXTRA_WAIT = 4;

  int  accesses = 0;
  int  aborted = 0;
  int  max_wait = 0;
  int  min_wait = 1000;
  bit  busy = 0;
  bit  check_wait = 1;
  int  resets_seen = 0;
  int  resets_served = 0;
  bit  after_reset = 0;

  always @(negedge rst_ahb_n)
    resets_seen++;

  // Returns 0 when rst_ahb_n cut the access short.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waits;
    done  = 0;
    rdata = '0;
    while (busy)
      @(posedge hclk);
    busy = 1;
    if (!rst_ahb_n)
      wait (rst_ahb_n);
    after_reset = (resets_seen != resets_served);
    resets_served = resets_seen;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);

    // Address phase
    #(DRIVE_DELAY);
    hsel   = 1;
    htrans = HTRANS_NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    @(posedge hclk);
    if (!rst_ahb_n) begin
      idle();
      aborted++;
      busy = 0;
      return;
    end

    // Data phase
    #(DRIVE_DELAY);
    hsel   = 0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    if (write)
      hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!rst_ahb_n) begin
        idle();
        aborted++;
        busy = 0;
        return;
      end
      if (hreadyout)
        break;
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
    if (check_wait && (waits < MIN_WAIT || waits > MAX_WAIT + (after_reset ? RESET_EXTRA_WAIT : 0)))
      fail($sformatf("AHB access to 0x%03h took %0d wait cycles, outside %0d to %0d",
                     address, waits, MIN_WAIT, MAX_WAIT));
    if (waits > max_wait)
      max_wait = waits;
    if (waits < min_wait)
      min_wait = waits;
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
