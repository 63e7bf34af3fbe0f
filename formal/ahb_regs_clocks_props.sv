// Core and bus clocks for the register slave proof, one formal step per half core period.
module ahb_regs_clocks (
  input  logic bus_slow,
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

endmodule
