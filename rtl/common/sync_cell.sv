// Two-flop synchronizer built from kit flops, without reset.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_qn;

  // Each stage inverts, so the pair passes d through unchanged.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_first (
      .QN  (first_qn[i]),
      .D   (d[i]),
      .CLK (clk)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .QN  (q[i]),
      .D   (first_qn[i]),
      .CLK (clk)
    );
  end

endmodule
