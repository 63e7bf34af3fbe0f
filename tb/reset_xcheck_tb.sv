`timescale 1ns/1ps

// A value is unknown when any of its bits is X or Z, which makes its reduction
// XOR X. $isunknown is not used: in Icarus Verilog 13.0, $isunknown of a
// variable-indexed element of a packed array (pcs_tx_len[p]) returned 1 for a
// known value right after a call that returned 1 (pcs_tx_data[p] with an
// unknown bit), which showed known beats and lengths as unknown.
`define UNKNOWN(value) ((^(value)) === 1'bx)

`define PORT_PINS(n) \
    .clk_pf``n             (clk_pf[n]), \
    .clk_ph``n             (clk_ph[n]), \
    .rst_port``n``_n       (rst_port_n[n]), \
    .pcs``n``_tx_valid     (pcs_tx_valid[n]), \
    .pcs``n``_tx_ready     (1'b1), \
    .pcs``n``_tx_data      (pcs_tx_data[n]), \
    .pcs``n``_tx_sop       (pcs_tx_sop[n]), \
    .pcs``n``_tx_eop       (pcs_tx_eop[n]), \
    .pcs``n``_tx_len       (pcs_tx_len[n]), \
    .pcs``n``_rx_valid     (1'b0), \
    .pcs``n``_rx_ready     (pcs_rx_ready[n]), \
    .pcs``n``_rx_data      (256'd0), \
    .pcs``n``_rx_sop       (1'b0), \
    .pcs``n``_rx_eop       (1'b0), \
    .pcs``n``_rx_len       (13'd0), \
    .pcs``n``_rate_req     (1'b0), \
    .pcs``n``_rate_half    (rate_half[n]), \
    .pcs``n``_rate_ack     (pcs_rate_ack[n]), \
    .sw``n``_tx_valid      (1'b0), \
    .sw``n``_tx_ready      (sw_tx_ready[n]), \
    .sw``n``_tx_data       (256'd0), \
    .sw``n``_tx_sop        (1'b0), \
    .sw``n``_tx_eop        (1'b0), \
    .sw``n``_tx_len        (13'd0), \
    .sw``n``_tx_tc         (3'd0), \
    .sw``n``_tx_tc_ready   (sw_tx_tc_ready[n]), \
    .sw``n``_rx_valid      (sw_rx_valid[n]), \
    .sw``n``_rx_ready      (1'b1), \
    .sw``n``_rx_data       (sw_rx_data[n]), \
    .sw``n``_rx_sop        (sw_rx_sop[n]), \
    .sw``n``_rx_eop        (sw_rx_eop[n]), \
    .sw``n``_rx_len        (sw_rx_len[n]), \
    .sw``n``_rx_tc         (sw_rx_tc[n]), \
    .sw``n``_rx_err        (sw_rx_err[n]), \
    .sw``n``_rx_credit_valid (1'b0), \
    .sw``n``_rx_credit_tc  (3'd0), \
    .sw``n``_rx_credit_beats (8'd0)

`define SCAN_PINS(k) .scan_in``k (1'b0), .scan_out``k ()

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime FULL_PERIOD = 1.28;
  localparam realtime HALF_PERIOD = 2.56;
  localparam realtime AHB_PERIOD = 4.0;
  localparam realtime RUN_AFTER_RESET = 700.0;

  // Minimum reset lengths from the Interface note (Clocks and resets): 8 cycles
  // of every clock that the reset must clear, and clk_ph is the slowest port clock.
  localparam realtime CORE_RESET = 8 * HALF_PERIOD;
  localparam realtime PORT_RESET = 8 * HALF_PERIOD;
  localparam realtime AHB_RESET = 8 * AHB_PERIOD;

  // Ports 1 and 3 come out of reset at 100G, so their rate muxes switch once.
  localparam logic [3:0] RATE_HALF = 4'b1010;

  // CLOCKS
  // Port clocks are placed at unrelated phases, each clk_ph rising with its clk_pf.
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] clk_pf = '0;
  logic [3:0] clk_ph = '0;
  logic [3:0] rate_half = RATE_HALF;

  // The core clock keeps its exact mean period although each edge is rounded
  // to the picosecond.
  initial begin
    realtime next;
    next = 0.1;
    forever begin
      #(next - $realtime);
      clk_core = ~clk_core;
      next = next + CORE_PERIOD / 2;
    end
  end

  initial begin
    #0.7;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_clock
    localparam realtime PHASE = 0.31 + 0.27 * p;

    initial begin
      #(PHASE);
      fork
        forever #(FULL_PERIOD / 2) clk_pf[p] = ~clk_pf[p];
        begin
          #(FULL_PERIOD / 2);
          forever begin
            clk_ph[p] = ~clk_ph[p];
            #(HALF_PERIOD / 2);
          end
        end
      join
    end
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic [3:0] rst_port_n = '0;

  initial begin
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(PORT_RESET) rst_port_n = '1;
      #(AHB_RESET) rst_ahb_n = 1'b1;
    join
  end

  // AHB-LITE MASTER
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  // OUTPUTS
  wire [3:0]        pcs_tx_valid;
  wire [3:0][255:0] pcs_tx_data;
  wire [3:0]        pcs_tx_sop;
  wire [3:0]        pcs_tx_eop;
  wire [3:0][12:0]  pcs_tx_len;
  wire [3:0]        pcs_rx_ready;
  wire [3:0]        pcs_rate_ack;
  wire [3:0]        sw_tx_ready;
  wire [3:0][7:0]   sw_tx_tc_ready;
  wire [3:0]        sw_rx_valid;
  wire [3:0][255:0] sw_rx_data;
  wire [3:0]        sw_rx_sop;
  wire [3:0]        sw_rx_eop;
  wire [3:0][12:0]  sw_rx_len;
  wire [3:0][2:0]   sw_rx_tc;
  wire [3:0]        sw_rx_err;

  // DUT
  llr_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .rst_ahb_n     (rst_ahb_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    `SCAN_PINS(0), `SCAN_PINS(1), `SCAN_PINS(2), `SCAN_PINS(3),
    `SCAN_PINS(4), `SCAN_PINS(5), `SCAN_PINS(6), `SCAN_PINS(7),
    `SCAN_PINS(8), `SCAN_PINS(9), `SCAN_PINS(10), `SCAN_PINS(11),
    `SCAN_PINS(12), `SCAN_PINS(13), `SCAN_PINS(14), `SCAN_PINS(15),
    `SCAN_PINS(16), `SCAN_PINS(17), `SCAN_PINS(18), `SCAN_PINS(19),
    `SCAN_PINS(20), `SCAN_PINS(21), `SCAN_PINS(22), `SCAN_PINS(23),
    `SCAN_PINS(24), `SCAN_PINS(25), `SCAN_PINS(26), `SCAN_PINS(27),
    `SCAN_PINS(28), `SCAN_PINS(29), `SCAN_PINS(30), `SCAN_PINS(31),
    `SCAN_PINS(32), `SCAN_PINS(33), `SCAN_PINS(34), `SCAN_PINS(35),
    `SCAN_PINS(36), `SCAN_PINS(37), `SCAN_PINS(38), `SCAN_PINS(39),
    `SCAN_PINS(40), `SCAN_PINS(41), `SCAN_PINS(42),
    `PORT_PINS(0),
    `PORT_PINS(1),
    `PORT_PINS(2),
    `PORT_PINS(3),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // CONTROL OUTPUTS
  // Every output is sampled each 25 ps from the release of the resets behind it.
  // Valid, ready, sop, eop and err count as control and must always be known.
  // Data, len and tc are judged only where the Interface note makes them valid.
  // Each watched signal keeps its own count of unknown samples.
  localparam realtime SAMPLE_STEP = 0.025;
  localparam int SIGNALS = 4 * 24 + 2;
  string signal_name [SIGNALS];
  int unknown_samples [SIGNALS];
  realtime first_unknown [SIGNALS];
  realtime last_unknown [SIGNALS];
  int samples = 0;
  int faults = 0;

  task automatic judge(int index, logic unknown);
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("%t: %s unknown", $realtime, signal_name[index]);
      end
      unknown_samples[index]++;
      last_unknown[index] = $realtime;
    end
  endtask

  task automatic fault(string message);
    faults++;
    $display("%t: %s", $realtime, message);
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      signal_name[24 * p + 0] = $sformatf("pcs%0d_tx_valid", p);
      signal_name[24 * p + 1] = $sformatf("pcs%0d_tx_sop, pcs%0d_tx_eop", p, p);
      signal_name[24 * p + 2] = $sformatf("pcs%0d_tx_data under valid", p);
      signal_name[24 * p + 3] = $sformatf("pcs%0d_tx_len under sop", p);
      signal_name[24 * p + 4] = $sformatf("pcs%0d_rx_ready", p);
      signal_name[24 * p + 5] = $sformatf("pcs%0d_rate_ack", p);
      signal_name[24 * p + 6] = $sformatf("sw%0d_tx_ready, sw%0d_tx_tc_ready", p, p);
      signal_name[24 * p + 7] = $sformatf("sw%0d_rx_valid", p);
      signal_name[24 * p + 8] = $sformatf("sw%0d_rx_sop, sw%0d_rx_eop", p, p);
      signal_name[24 * p + 9] = $sformatf("sw%0d_rx_data under valid", p);
      signal_name[24 * p + 10] = $sformatf("sw%0d_rx_len, sw%0d_rx_tc under sop", p, p);
      signal_name[24 * p + 11] = $sformatf("sw%0d_rx_err", p);
      signal_name[24 * p + 12] = $sformatf("u_port%0d.core_tx_free", p);
      signal_name[24 * p + 13] = $sformatf("u_port%0d.core_tx_idle", p);
      signal_name[24 * p + 14] = $sformatf("u_port%0d.core_rx_valid", p);
      signal_name[24 * p + 15] = $sformatf("u_port%0d.core_ack_seq", p);
      signal_name[24 * p + 16] = $sformatf("u_port%0d.core_nack_valid", p);
      signal_name[24 * p + 17] = $sformatf("u_port%0d.core_nack_seq under valid", p);
      signal_name[24 * p + 18] = $sformatf("u_port%0d.core_credit_ret", p);
      signal_name[24 * p + 19] = $sformatf("u_port%0d.core_link_init, core_link_up", p);
      signal_name[24 * p + 20] = $sformatf("u_port%0d.core_rate_req, core_rate_half", p);
      signal_name[24 * p + 21] = $sformatf("u_port%0d.core_clk_is_half", p);
      signal_name[24 * p + 22] = $sformatf("u_port%0d.core_evt_crc, core_evt_drop", p);
      signal_name[24 * p + 23] = $sformatf("u_port%0d.core_rx_sop, core_rx_eop, core_rx_err", p);
    end
    signal_name[96] = "ahb_hreadyout";
    signal_name[97] = "ahb_hresp";
  end

  // The restart tag has no reset, so after power-up an INIT carries an unknown
  // tag (bits 31:20) and FCS here. Every other bit of the beat is judged.
  // The two fields are masked to 0 and the rest judged.
  localparam logic [255:0] INIT_KEPT_BITS = ~({32'hFFFF_FFFF, 224'd0} | (256'hFFF << 20));

  function automatic logic beat_unknown(logic [255:0] data);
    logic [255:0] kept;
    kept = (data[5:0] === 6'h02) ? (data & INIT_KEPT_BITS) : data;
    return `UNKNOWN(kept);
  endfunction

  task automatic check_port_pins(int p);
    int base;
    base = 24 * p;
    judge(base + 0, `UNKNOWN(pcs_tx_valid[p]));
    judge(base + 1, `UNKNOWN({pcs_tx_sop[p], pcs_tx_eop[p]}));
    judge(base + 2, pcs_tx_valid[p] === 1'b1 && beat_unknown(pcs_tx_data[p]));
    judge(base + 3, pcs_tx_valid[p] === 1'b1 && pcs_tx_sop[p] === 1'b1 && `UNKNOWN(pcs_tx_len[p]));
    judge(base + 4, `UNKNOWN(pcs_rx_ready[p]));
    judge(base + 5, `UNKNOWN(pcs_rate_ack[p]));
    judge(base + 6, `UNKNOWN({sw_tx_ready[p], sw_tx_tc_ready[p]}));
    judge(base + 7, `UNKNOWN(sw_rx_valid[p]));
    judge(base + 8, `UNKNOWN({sw_rx_sop[p], sw_rx_eop[p]}));
    judge(base + 9, sw_rx_valid[p] === 1'b1 && `UNKNOWN(sw_rx_data[p]));
    judge(base + 10, sw_rx_valid[p] === 1'b1 && sw_rx_sop[p] === 1'b1 && `UNKNOWN({sw_rx_len[p], sw_rx_tc[p]}));
    judge(base + 11, `UNKNOWN(sw_rx_err[p]));
  endtask

  // Partition pins inside the top, named as in the RTL and in both netlists.
  `define CHECK_PARTITION(n) \
    judge(24 * n + 12, `UNKNOWN(dut.u_port``n.core_tx_free)); \
    judge(24 * n + 13, `UNKNOWN(dut.u_port``n.core_tx_idle)); \
    judge(24 * n + 14, `UNKNOWN(dut.u_port``n.core_rx_valid)); \
    judge(24 * n + 15, `UNKNOWN(dut.u_port``n.core_ack_seq)); \
    judge(24 * n + 16, `UNKNOWN(dut.u_port``n.core_nack_valid)); \
    judge(24 * n + 17, dut.u_port``n.core_nack_valid === 1'b1 && `UNKNOWN(dut.u_port``n.core_nack_seq)); \
    judge(24 * n + 18, `UNKNOWN(dut.u_port``n.core_credit_ret)); \
    judge(24 * n + 19, `UNKNOWN({dut.u_port``n.core_link_init, dut.u_port``n.core_link_up})); \
    judge(24 * n + 20, `UNKNOWN({dut.u_port``n.core_rate_req, dut.u_port``n.core_rate_half})); \
    judge(24 * n + 21, `UNKNOWN(dut.u_port``n.core_clk_is_half)); \
    judge(24 * n + 22, `UNKNOWN({dut.u_port``n.core_evt_crc, dut.u_port``n.core_evt_drop})); \
    judge(24 * n + 23, `UNKNOWN({dut.u_port``n.core_rx_sop, dut.u_port``n.core_rx_eop, dut.u_port``n.core_rx_err}));

  initial begin
    #(CORE_RESET - 0.01);
    if (pcs_rx_ready !== 4'b0000 || sw_tx_ready !== 4'b0000) begin
      fault($sformatf("ready outputs in reset: pcs_rx_ready %b, sw_tx_ready %b", pcs_rx_ready, sw_tx_ready));
    end
    #0.01;
    forever begin
      for (int p = 0; p < 4; p++) begin
        check_port_pins(p);
      end
      `CHECK_PARTITION(0)
      `CHECK_PARTITION(1)
      `CHECK_PARTITION(2)
      `CHECK_PARTITION(3)
      if ($realtime >= AHB_RESET) begin
        judge(96, `UNKNOWN(ahb_hreadyout));
        judge(97, `UNKNOWN(ahb_hresp));
      end
      samples++;
      #(SAMPLE_STEP);
    end
  end

  initial begin
    #(AHB_RESET - 0.01);
    if (ahb_hreadyout !== 1'b0) begin
      fault($sformatf("ahb_hreadyout %b in reset", ahb_hreadyout));
    end
  end

  // ACTIVITY
  // The run must show every port sending INIT frames and the 100G ports
  // switching their clock, or a check on stuck outputs would pass unseen.
  int init_beats [4] = '{0, 0, 0, 0};
  realtime first_init [4];

  for (genvar p = 0; p < 4; p++) begin : g_activity
    always @(posedge clk_pf[p]) begin
      if (pcs_tx_valid[p] === 1'b1) begin
        if (init_beats[p] == 0) begin
          first_init[p] = $realtime;
        end
        init_beats[p]++;
      end
    end
  end

  // REGISTER READS
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] identifier;
    logic [31:0] status [4];
    string report_path;
    int report;
    int other_faults;

    #(AHB_RESET);
    ahb_read(12'h000, identifier);
    if (identifier !== 32'h4C4C_5201) fault($sformatf("ID reads %h", identifier));
    #(RUN_AFTER_RESET);
    for (int p = 0; p < 4; p++) begin
      ahb_read(12'h100 + 12'(p * 32), status[p]);
      if (`UNKNOWN(status[p])) fault($sformatf("STATUS[%0d] reads %b", p, status[p]));
      if (status[p][1] !== RATE_HALF[p]) fault($sformatf("STATUS[%0d] rate bit %b after reset", p, status[p][1]));
      if (init_beats[p] == 0) fault($sformatf("port %0d sent nothing after reset", p));
    end

    other_faults = faults;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] > 0) begin
        faults++;
      end
    end

    if (!$value$plusargs("report=%s", report_path)) begin
      report_path = "reset_xcheck.rpt";
    end
    report = $fopen(report_path, "a");
    $fdisplay(report, "reset lengths: rst_core_n %0.2f ns, rst_portN_n %0.2f ns, rst_ahb_n %0.2f ns",
              CORE_RESET, PORT_RESET, AHB_RESET);
    $fdisplay(report, "watched every %0.0f ps until %0.0f ns, %0d samples", SAMPLE_STEP * 1000, $realtime, samples);
    $fdisplay(report, "ID %h", identifier);
    for (int p = 0; p < 4; p++) begin
      $fwrite(report, "port %0d  rate_half %b  STATUS %h  clk_pf cycles with pcs%0d_tx_valid %0d",
              p, RATE_HALF[p], status[p], p, init_beats[p]);
      if (init_beats[p] > 0) begin
        $fwrite(report, ", the first at %0.1f ns", first_init[p]);
      end
      $fdisplay(report);
    end
    $fdisplay(report, "\n%-44s  %13s  %13s  %15s", "signal", "first unknown", "last unknown", "unknown samples");
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] > 0) begin
        $fdisplay(report, "%-44s  %10.2f ns  %10.2f ns  %15d", signal_name[index], first_unknown[index],
                  last_unknown[index], unknown_samples[index]);
      end
    end
    $fdisplay(report, "\n%0d of %0d watched signals never unknown, faults %0d", SIGNALS - faults + other_faults,
              SIGNALS, faults);
    $fclose(report);
    if (faults > 0) begin
      $display("RESET XCHECK FAIL: %0d faults, see %s", faults, report_path);
      $fatal(1);
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
