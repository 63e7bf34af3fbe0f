// Test clock mux at a clock root, selecting scan_clk in scan mode.
module clock_test_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx2_ASAP7_75t_R u_mode_inv (
    .Y (scan_mode_n),
    .A (scan_mode)
  );

  // The kit has no clock mux cell. scan_mode is static in every mode, so a
  // single AO22 is glitch-free here. It is SLVT, like the clock tree.
  AO22x2_ASAP7_75t_SL u_mux (
    .Y  (clk_out),
    .A1 (clk_func),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode)
  );

endmodule
