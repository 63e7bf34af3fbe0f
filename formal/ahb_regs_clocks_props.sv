// Core and bus clocks for the register slave proof, one formal step per half core period.
module ahb_regs_clocks (
  input  logic bus_slow,
  input  logic hrst_n,
  input  logic rst_n,
  output logic hclk,
  output logic clk
);

  logic [2:0] bus_ticks;

  initial begin
    hclk      = 1'b0;
    clk       = 1'b0;
    bus_ticks = 3'd0;
  end

  // The hclk half period is four or five steps, so an hclk period spans
  // 4 to 5 core periods and its edges fall at every phase of the core clock.
  always @($global_clock) begin
    clk <= !clk;
    if (bus_ticks == 3'd4 || (bus_ticks == 3'd3 && !bus_slow)) begin
      hclk      <= !hclk;
      bus_ticks <= 3'd0;
    end else begin
      bus_ticks <= bus_ticks + 3'd1;
    end
  end

  // RESET RELEASE
  // Both resets come from reset synchronizers, so each rises only with an
  // edge of its own clock. They may fall at any step.
  logic hclk_last   = 1'b0;
  logic clk_last    = 1'b0;
  logic hrst_n_last = 1'b0;
  logic rst_n_last  = 1'b0;

  always @($global_clock) begin
    hclk_last   <= hclk;
    clk_last    <= clk;
    hrst_n_last <= hrst_n;
    rst_n_last  <= rst_n;
  end

  always @* begin
    if (hrst_n && !hrst_n_last) begin
      assume (hclk && !hclk_last);
    end
    if (rst_n && !rst_n_last) begin
      assume (clk && !clk_last);
    end
  end

endmodule
