`timescale 1ns/1ps

`ifdef SCAN_TOP
`define CHAINS 43
`else
`define CHAINS 8
`endif

`define SCAN_PINS(k) .scan_in``k (scan_in[k]), .scan_out``k (scan_out[k])

module scan_flush_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MAX_CYCLES = 8192;
  localparam int FILL = 16;
  localparam logic [7:0] MARKER = 8'b1011_0001;
  localparam realtime SCAN_PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks are stopped and resets are inactive, as in scan shift.
  // Every other functional input is left open, since no flop may take it while
  // shifting.
  logic clock_stopped = 1'b0;
  logic reset_off = 1'b1;

  // DUT
`ifdef SCAN_TOP
  llr_top dut (
    .clk_core    (clock_stopped),
    .hclk        (clock_stopped),
    .clk_pf0     (clock_stopped),
    .clk_pf1     (clock_stopped),
    .clk_pf2     (clock_stopped),
    .clk_pf3     (clock_stopped),
    .clk_ph0     (clock_stopped),
    .clk_ph1     (clock_stopped),
    .clk_ph2     (clock_stopped),
    .clk_ph3     (clock_stopped),
    .rst_core_n  (reset_off),
    .rst_ahb_n   (reset_off),
    .rst_port0_n (reset_off),
    .rst_port1_n (reset_off),
    .rst_port2_n (reset_off),
    .rst_port3_n (reset_off),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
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
    `SCAN_PINS(40), `SCAN_PINS(41), `SCAN_PINS(42)
  );
`else
  llr_port dut (
    .clk_core   (clock_stopped),
    .clk_pf     (clock_stopped),
    .clk_ph     (clock_stopped),
    .rst_core_n (reset_off),
    .rst_port_n (reset_off),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    `SCAN_PINS(0), `SCAN_PINS(1), `SCAN_PINS(2), `SCAN_PINS(3),
    `SCAN_PINS(4), `SCAN_PINS(5), `SCAN_PINS(6), `SCAN_PINS(7)
  );
`endif

  // CHAIN TABLE
  int latency [CHAINS];
  logic invert [CHAINS];
  int longest;
  int cycles;

  function automatic logic pattern_bit(int index);
    if (index < FILL) begin
      return 1'b0;
    end
    if (index < FILL + 8) begin
      return MARKER[7 - (index - FILL)];
    end
    return ((index - FILL - 8) % 4) >= 2;
  endfunction

  initial begin
    string table_path;
    int file;
    int count;
    int chain;
    int chain_latency;
    int chain_invert;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", table_path);
    end
    if ($fscanf(file, "%d", count) != 1 || count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the netlist has %0d", table_path, count, CHAINS);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_latency, chain_invert) != 3 || chain != k) begin
        $fatal(1, "line %0d of %s is not chain %0d", k + 2, table_path, k);
      end
      latency[k] = chain_latency;
      invert[k] = chain_invert[0];
      longest = chain_latency > longest ? chain_latency : longest;
    end
    $fclose(file);
    cycles = longest + FILL + 8 + 32;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "a chain of %0d cycles is longer than the testbench holds", longest);
    end
  end

  // SHIFT ENABLE
  // The top's scan-shift constraints leave out the D checks of the scan flops,
  // which holds only while scan_en is high at every shift edge. A cycle given by
  // +scan_en_low_cycle drops it, to show that the check stops the run.
  int scan_en_low_cycle = -1;

  initial begin
    void'($value$plusargs("scan_en_low_cycle=%d", scan_en_low_cycle));
  end

  always @(posedge scan_clk) begin
    if (scan_en !== 1'b1) begin
      $display("SHIFT ENABLE FAIL: scan_en is %b at the scan_clk edge at %0t", scan_en, $time);
      $fatal(1);
    end
  end

  // SHIFT
  // Inputs change 2 ns after the rising edge and outputs are sampled 1 ns before
  // the next one, as the tester does in the scan shift constraints.
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_en = cycle != scan_en_low_cycle;
      scan_clk = 1'b1;
      #2.0;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(cycle) ^ k[0];
      end
      #3.0;
      scan_clk = 1'b0;
      #4.0;
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k] ^ invert[k];
      end
      #1.0;
    end
    check();
    $finish;
  end

  // CHECK
  // Chains with an odd index take the pattern inverted, so that neighbouring
  // chains that were swapped or shorted differ.
  task automatic check();
    string report_path;
    int report;
    int failed = 0;

    if (!$value$plusargs("report=%s", report_path)) begin
      report_path = "scan_flush.rpt";
    end
    report = $fopen(report_path, "a");
    $fdisplay(report, "chain  latency  marker at  mismatches  first mismatch");
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches = 0;
      int first_mismatch = -1;
      int marker_at = -1;
      logic expected;

      for (int cycle = latency[k]; cycle < cycles; cycle++) begin
        expected = pattern_bit(cycle - latency[k]) ^ k[0];
        if (observed[k][cycle] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      // The marker is searched for on its own, so that a chain one flop longer
      // or shorter than traced shows its real length in the report.
      for (int cycle = 0; cycle + 8 <= cycles && marker_at < 0; cycle++) begin
        logic [7:0] window;
        for (int i = 0; i < 8; i++) begin
          window[7 - i] = observed[k][cycle + i] ^ k[0];
        end
        if (window === MARKER) begin
          marker_at = cycle - FILL;
        end
      end

      if (mismatches > 0 || marker_at != latency[k]) begin
        failed++;
      end
      $fdisplay(report, "%5d  %7d  %9d  %10d  %0d", k, latency[k], marker_at, mismatches, first_mismatch);
    end
    $fdisplay(report, "\nchains %0d, shift cycles %0d, chains failed %0d", CHAINS, cycles, failed);
    $fclose(report);
    if (failed > 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains, see %s", failed, CHAINS, report_path);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
  endtask

endmodule
