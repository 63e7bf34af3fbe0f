`timescale 1ns/1ps

module bench_clock_select (
  input  logic clk_full,
  input  logic clk_half,
  input  logic select_half,
  output logic clk,
  output logic is_half
);

  logic current = 0;

  // The select moves only while both clocks are low, in the second half of a
  // half-rate cycle, so the output never has a short pulse.
  always @(negedge clk_full)
    if (!clk_half)
      current <= select_half;

  assign clk     = current ? clk_half : clk_full;
  assign is_half = current;

endmodule
