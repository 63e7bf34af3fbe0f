// Glitch-free mux between the full-rate and half-rate port clocks.
module clock_rate_mux (
  input  logic clk_full,
  input  logic clk_half,
  input  logic rst_n,
  input  logic sel_half,
  output logic clk_out,
  output logic is_half
);

  logic release_first_n;
  logic running;            // out of reset for two edges of clk_full
  logic select_seen;        // sel_half on clk_full
  logic half_seen;          // half_enable on clk_full
  logic switch_done;
  logic select_next;
  logic select_held;        // the select that both sides act on
  logic full_want;
  logic full_hold_n;
  logic full_enable;
  logic half_want;
  logic half_hold_n;
  logic half_enable;
  logic full_gated;
  logic half_gated;

  // Pulse width by construction: each enable flop changes on the falling edge
  // of its own clock, so its AND gate passes only whole high phases. The
  // cross-coupled terms keep one enable low until the other has been seen low
  // for two rising edges of its clock, so the gated clocks never overlap and
  // the gap between them is longer than a whole period. Every output pulse,
  // high or low, is therefore at least the 640 ps high phase of clk_full.

  // The argument holds only while the select stays put. If it returned before
  // a switch had finished, the side being switched on would still carry the
  // old request in its synchronizers while the other side came back on, and
  // both gates would pass a clock. Both sides therefore act on select_held,
  // which takes a new select only once the last switch has turned its new
  // side on.

  // Reset selects clk_full. Because the enables still change only on falling
  // edges, no partial phase appears, but the two sides can overlap briefly at
  // reset assertion, when every register behind the mux is being reset.

  // The reset ends asynchronously to clk_full, and the select may already ask
  // for clk_half then. The held select therefore takes no new value until two
  // edges after the release, so its input equals its set value when SETN
  // rises, and the switch to clk_half runs as an ordinary switch afterwards.

  // RELEASE
  DFFASRHQNx1_ASAP7_75t_R u_release_first (
    .QN     (release_first_n),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk_full)
  );

  DFFASRHQNx1_ASAP7_75t_R u_release_second (
    .QN     (running),
    .D      (release_first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk_full)
  );

  // SELECT
  sync_cell u_select_sync (
    .clk (clk_full),
    .d   (sel_half),
    .q   (select_seen)
  );

  sync_cell u_half_seen_sync (
    .clk (clk_full),
    .d   (half_enable),
    .q   (half_seen)
  );

  assign switch_done = select_held ? half_seen : full_enable;
  assign select_next = (switch_done & running) ? select_seen : select_held;

  DFFASRHQNx1_ASAP7_75t_R u_select_held (
    .QN     (select_held),
    .D      (~select_next),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk_full)
  );

  // FULL-RATE SIDE
  DFFASRHQNx1_ASAP7_75t_R u_full_sync1 (
    .QN     (full_want),
    .D      (select_held | half_enable),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk_full)
  );

  DFFASRHQNx1_ASAP7_75t_R u_full_sync2 (
    .QN     (full_hold_n),
    .D      (full_want),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk_full)
  );

  DFFLQNx1_ASAP7_75t_R u_full_enable (
    .QN  (full_enable),
    .D   (full_hold_n),
    .CLK (clk_full)
  );

  // The gates on the clock path are SLVT, like the clock tree's buffers, to
  // keep the port clock's insertion short.
  AND2x2_ASAP7_75t_SL u_full_gate (
    .Y (full_gated),
    .A (clk_full),
    .B (full_enable)
  );

  // HALF-RATE SIDE
  DFFASRHQNx1_ASAP7_75t_R u_half_sync1 (
    .QN     (half_want),
    .D      (~select_held | full_enable),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk_half)
  );

  DFFASRHQNx1_ASAP7_75t_R u_half_sync2 (
    .QN     (half_hold_n),
    .D      (half_want),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk_half)
  );

  DFFLQNx1_ASAP7_75t_R u_half_enable (
    .QN  (half_enable),
    .D   (half_hold_n),
    .CLK (clk_half)
  );

  AND2x2_ASAP7_75t_SL u_half_gate (
    .Y (half_gated),
    .A (clk_half),
    .B (half_enable)
  );

  // OUTPUT
  OR2x2_ASAP7_75t_SL u_merge (
    .Y (clk_out),
    .A (full_gated),
    .B (half_gated)
  );

  // SWITCH STATUS
  // Sampled by the first rising edge of the merged clock, so is_half changes
  // only once the new clock has actually reached the output.
  DFFHQNx1_ASAP7_75t_R u_status (
    .QN  (is_half),
    .D   (~half_enable),
    .CLK (clk_out)
  );

endmodule
