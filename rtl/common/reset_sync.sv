// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_qn;
  logic second_qn;

  // FIRST STAGE
  // Cleared to Q = 0 (QN = 1) in reset; D = 1 shifts in a zero on QN after release.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (rst_n_raw),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // SECOND STAGE
  // Set in reset, so QN = 0 drives the reset out at once.
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (second_qn),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_raw),
    .CLK    (clk)
  );

  // SCAN BYPASS
  assign rst_n = scan_mode ? rst_n_raw : second_qn;

endmodule
