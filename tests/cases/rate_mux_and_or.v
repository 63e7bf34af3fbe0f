// Rate mux without synchronization, built from kit cells, for the pulse-width check to fail on.
module clock_rate_mux (clk_full, clk_half, rst_n, sel_half, clk_out, is_half);
  input clk_full;
  input clk_half;
  input rst_n;
  input sel_half;
  output clk_out;
  output is_half;
  wire sel_full;
  wire full_gated;
  wire half_gated;

  INVx1_ASAP7_75t_R u_select_inv (.A(sel_half), .Y(sel_full));
  AND2x2_ASAP7_75t_R u_full_gate (.A(clk_full), .B(sel_full), .Y(full_gated));
  AND2x2_ASAP7_75t_R u_half_gate (.A(clk_half), .B(sel_half), .Y(half_gated));
  OR2x2_ASAP7_75t_R u_merge (.A(full_gated), .B(half_gated), .Y(clk_out));
  BUFx2_ASAP7_75t_R u_status (.A(sel_half), .Y(is_half));
endmodule
