// Bus, clock and reset environment and properties of the register slave.
module ahb_regs_props #(
  parameter bit DATA_CHECKS     = 1'b0,  // read data and register values
  parameter bit RESETS_ANYWHERE = 1'b0   // either reset may assert at any time
) (
  input logic        bus_slow,
  input logic        hrst_n,
  input logic        rst_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic [15:0] status,
  input logic [3:0]  evt_replay,
  input logic [3:0]  evt_crc,
  input logic [3:0]  evt_drop,
  input logic [3:0]  discard_valid,
  input logic [35:0] discard_frames
);

  localparam logic [31:0] BLOCK_ID = 32'h4C4C_5201;
  localparam int WAIT_MIN = 4;
  localparam int WAIT_MAX = 8;

  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [15:0] replay_timeout;
  logic [95:0] limit_full;
  logic [95:0] limit_half;

  // CLOCKS
  logic hclk;
  logic clk;

  ahb_regs_clocks u_clocks (
    .bus_slow (bus_slow),
    .hrst_n   (hrst_n),
    .rst_n    (rst_n),
    .hclk     (hclk),
    .clk      (clk)
  );

  ahb_regs dut (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .replay_timeout (replay_timeout),
    .limit_full     (limit_full),
    .limit_half     (limit_half),
    .status         (status),
    .evt_replay     (evt_replay),
    .evt_crc        (evt_crc),
    .evt_drop       (evt_drop),
    .discard_valid  (discard_valid),
    .discard_frames (discard_frames)
  );

  // RESETS
  // Every reset is held for at least eight cycles of its own clock, and both
  // are asserted at the start. Without RESETS_ANYWHERE they stay released
  // after that, and the core leaves reset no later than the bus side.
  logic [3:0] bus_reset_cycles = 4'd0;
  logic [3:0] core_reset_cycles = 4'd0;
  logic       bus_reset_done = 1'b0;
  logic       core_reset_done = 1'b0;

  always_ff @(posedge hclk) begin
    if (hrst_n) begin
      bus_reset_cycles <= 4'd0;
    end else if (bus_reset_cycles != 4'hF) begin
      bus_reset_cycles <= bus_reset_cycles + 4'd1;
    end
    if (hrst_n && bus_reset_cycles >= 4'd8) begin
      bus_reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      core_reset_cycles <= 4'd0;
    end else if (core_reset_cycles != 4'hF) begin
      core_reset_cycles <= core_reset_cycles + 4'd1;
    end
    if (rst_n && core_reset_cycles >= 4'd8) begin
      core_reset_done <= 1'b1;
    end
  end

  always_comb begin
    if ((!bus_reset_done || bus_reset_cycles != 4'd0) && bus_reset_cycles < 4'd8) begin
      assume (!hrst_n);
    end
    if ((!core_reset_done || core_reset_cycles != 4'd0) && core_reset_cycles < 4'd8) begin
      assume (!rst_n);
    end
    if (!RESETS_ANYWHERE && bus_reset_done) begin
      assume (hrst_n);
    end
    if (!RESETS_ANYWHERE && core_reset_done) begin
      assume (rst_n);
    end
    if (!RESETS_ANYWHERE && hrst_n) begin
      assume (rst_n);
    end
  end

  // BUS MASTER
  logic        data_phase = 1'b0;
  logic        data_write;
  logic        data_full_word;
  logic [9:0]  data_address;
  logic [31:0] data_wdata;
  logic        data_first;
  logic [3:0]  wait_cycles;
  logic        accept;
  logic        complete;

  assign accept   = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign complete = data_phase && ahb_hready;

  // Only this slave is on the bus during its data phase, and the master holds
  // the write data until the phase ends or a bus reset cuts it.
  always_comb begin
    if (data_phase) begin
      assume (ahb_hready == ahb_hreadyout);
    end
    if (data_phase && !data_first && hrst_n) begin
      assume (ahb_hwdata == data_wdata);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_phase <= 1'b0;
    end else if (accept) begin
      data_phase <= 1'b1;
    end else if (complete) begin
      data_phase <= 1'b0;
    end

    if (accept) begin
      data_write     <= ahb_hwrite;
      data_full_word <= ahb_hsize == 3'b010;
      data_address   <= ahb_haddr[11:2];
      data_first     <= 1'b1;
    end else begin
      data_first <= 1'b0;
    end

    if (data_phase && data_first) begin
      data_wdata <= ahb_hwdata;
    end

    if (accept) begin
      wait_cycles <= 4'd0;
    end else if (data_phase && !ahb_hreadyout && wait_cycles != 4'hF) begin
      wait_cycles <= wait_cycles + 4'd1;
    end
  end

  // ACCESS COUNTS
  // Accepted transfers and core accesses since the bus side left reset,
  // modulo 4.
  logic [1:0] transfers;
  logic [1:0] accesses;
  logic [1:0] outstanding;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      transfers <= 2'd0;
    end else if (accept) begin
      transfers <= transfers + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hrst_n) begin
      accesses <= 2'd0;
    end else if (dut.access_valid) begin
      accesses <= accesses + 2'd1;
    end
  end

  assign outstanding = transfers - accesses;

  // EXPECTED READ DATA
  // Counters and status change on their own, so their reads are not compared.
  function automatic logic volatile_at(input logic [9:0] address);
    volatile_at = address[9:5] == 5'h02 && address[2:0] <= 3'd4;
  endfunction

  function automatic logic [31:0] expected_at(input logic [9:0] address);
    expected_at = '0;
    if (address == 10'h000) begin
      expected_at = BLOCK_ID;
    end else if (address == 10'h001) begin
      expected_at = {16'd0, replay_timeout};
    end else if (address[9:3] == 7'h02) begin
      expected_at = {20'd0, limit_full[12*address[2:0] +: 12]};
    end else if (address[9:3] == 7'h03) begin
      expected_at = {20'd0, limit_half[12*address[2:0] +: 12]};
    end
  endfunction

  // ISSUED WRITES
  // What the bus side handed over with its last request toggle.
  logic        issued_write = 1'b0;
  logic [9:0]  issued_address;
  logic [15:0] issued_wdata;
  logic        hand_over;

  assign hand_over = hrst_n && dut.bus_state == 2'd1 && dut.core_ready_sync;

  always_ff @(posedge hclk) begin
    if (hand_over) begin
      issued_write   <= data_write && data_full_word;
      issued_address <= data_address;
      issued_wdata   <= ahb_hwdata[15:0];
    end
  end

  // CORE UP TIME
  // Wait states counted once the core has been out of reset for three hclk
  // cycles, which is when the bus side can see it. The core is out of reset
  // only once its own clock has taken the release, because a release that a
  // new reset follows at once may reach the bus side alone.
  logic [1:0] core_up_cycles;
  logic [3:0] up_wait_cycles;

  always_ff @(posedge hclk) begin
    if (!rst_n || core_reset_cycles != 4'd0) begin
      core_up_cycles <= 2'd0;
    end else if (core_up_cycles != 2'd3) begin
      core_up_cycles <= core_up_cycles + 2'd1;
    end

    if (accept || core_up_cycles != 2'd3) begin
      up_wait_cycles <= 4'd0;
    end else if (data_phase && !ahb_hreadyout && up_wait_cycles != 4'hF) begin
      up_wait_cycles <= up_wait_cycles + 4'd1;
    end
  end

  // ASSERTIONS
  logic checked;
  logic exact;

  assign checked = bus_reset_done && core_reset_done;
  assign exact   = checked && !RESETS_ANYWHERE;

  always_comb begin
    assert (!ahb_hresp);
    if (checked && hrst_n && !data_phase) begin
      assert (ahb_hreadyout);
    end
    if (!hrst_n) begin
      assert (!ahb_hreadyout);
    end
    if (exact && data_phase) begin
      assert (wait_cycles <= 4'(WAIT_MAX));
    end
    if (exact) begin
      assert (outstanding == 2'd0 || (outstanding == 2'd1 && data_phase));
    end
    if (checked && RESETS_ANYWHERE && data_phase) begin
      assert (up_wait_cycles <= 4'(WAIT_MAX));
    end
  end

  // core writes carry exactly the last write handed over
  always_ff @(posedge clk) begin
    if (checked && dut.access_valid && dut.access_write) begin
      assert (issued_write);
      assert (dut.access_address == issued_address);
      assert (dut.access_wdata == issued_wdata);
    end
  end

  always_ff @(posedge clk) begin
    if (exact && DATA_CHECKS && dut.access_valid) begin
      assert (data_phase);
      assert (dut.access_address == data_address);
      assert (dut.access_write == (data_write && data_full_word));
      if (data_write && data_full_word) begin
        assert (dut.access_wdata == data_wdata[15:0]);
      end
    end
  end

  logic        last_request;
  logic        last_acknowledge;
  logic        last_hrst_n;

  always_ff @(posedge hclk) begin
    last_request     <= dut.request_toggle;
    last_acknowledge <= dut.acknowledge_sync;
    last_hrst_n      <= hrst_n;

    if (checked && hrst_n) begin
      // the first data phase cycle is a wait state
      if (data_phase && data_first) begin
        assert (!ahb_hreadyout);
      end

      // one request in flight at a time
      if (last_hrst_n && dut.request_toggle != last_request) begin
        assert (last_acknowledge == last_request);
      end
    end

    if (exact && complete) begin
      assert (wait_cycles >= 4'(WAIT_MIN));
      assert (outstanding == 2'd0);
    end

    if (exact && DATA_CHECKS) begin
      if (complete) begin
        assert (ahb_hrdata == dut.read_hold);
      end

      // the access stays intact on its way through both domains
      if (data_phase && dut.bus_state == 2'd2) begin
        assert (dut.held_address == data_address);
        assert (dut.held_write == (data_write && data_full_word));
      end
      if (data_phase && dut.bus_state == 2'd2 && data_write && data_full_word) begin
        assert (dut.held_wdata == data_wdata[15:0]);
      end
    end
  end

  // CORE STEPS
  // Each core access is checked one cycle after it acts, and every change of
  // the read holding register or the configuration must come from one.
  logic        core_last_valid;
  logic        core_last_write;
  logic [9:0]  core_last_address;
  logic [15:0] core_last_wdata;
  logic [31:0] core_last_read;
  logic [31:0] core_last_hold;
  logic [15:0] core_last_timeout;
  logic [95:0] core_last_limit_full;
  logic [95:0] core_last_limit_half;

  always_ff @(posedge clk) begin
    core_last_valid      <= dut.access_valid;
    core_last_write      <= dut.access_write;
    core_last_address    <= dut.access_address;
    core_last_wdata      <= dut.access_wdata;
    core_last_read       <= expected_at(dut.access_address);
    core_last_hold       <= dut.read_hold;
    core_last_timeout    <= replay_timeout;
    core_last_limit_full <= limit_full;
    core_last_limit_half <= limit_half;

    if (exact && DATA_CHECKS && rst_n) begin
      if (core_last_valid && !volatile_at(core_last_address)) begin
        assert (dut.read_hold == core_last_read);
      end
      if (dut.read_hold != core_last_hold) begin
        assert (core_last_valid);
      end

      if (core_last_valid && core_last_write && core_last_address == 10'h001) begin
        assert (replay_timeout == core_last_wdata);
      end
      if (core_last_valid && core_last_write && core_last_address[9:3] == 7'h02) begin
        assert (limit_full[12*core_last_address[2:0] +: 12] == core_last_wdata[11:0]);
      end
      if (core_last_valid && core_last_write && core_last_address[9:3] == 7'h03) begin
        assert (limit_half[12*core_last_address[2:0] +: 12] == core_last_wdata[11:0]);
      end

      // configuration moves only under a 32-bit write to its address
      if (replay_timeout != core_last_timeout) begin
        assert (core_last_valid && core_last_write && core_last_address == 10'h001);
      end
      if (limit_full != core_last_limit_full) begin
        assert (core_last_valid && core_last_write && core_last_address[9:3] == 7'h02);
      end
      if (limit_half != core_last_limit_half) begin
        assert (core_last_valid && core_last_write && core_last_address[9:3] == 7'h03);
      end
    end
  end

endmodule
