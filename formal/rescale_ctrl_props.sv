// Environment and properties for the rate change sequence of one port.
module rescale_ctrl_props (
  input logic clk,
  input logic rst_n,
  input logic rst_port_n,
  input logic rate_req,
  input logic rate_half,
  input logic tx_idle,
  input logic clk_is_half,
  input logic admission_idle,
  input logic window_empty
);

  // ENVIRONMENT BOUNDS
  localparam int IDLE_WAIT   = 8;   // TX path idle after admission stops
  localparam int MUX_WAIT    = 8;   // rate mux switch
  localparam int SETTLE      = 32;  // settle count of the controller
  localparam int ACK_BOUND   = IDLE_WAIT + SETTLE + MUX_WAIT + 3;  // rate_req to rate_ack
  localparam int DRAIN_BOUND = 3;   // window drained to admission released
  localparam int RESET_BOUND = MUX_WAIT + 2;  // reset release to rate_ack, no idle path needed

  logic stop_admission;
  logic clk_half;
  logic rate_ack;
  logic rows_half;
  logic resize;
  logic busy;

  rescale_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_port_n     (rst_port_n),
    .rate_req       (rate_req),
    .rate_half      (rate_half),
    .tx_idle        (tx_idle),
    .clk_is_half    (clk_is_half),
    .admission_idle (admission_idle),
    .window_empty   (window_empty),
    .stop_admission (stop_admission),
    .clk_half       (clk_half),
    .rate_ack       (rate_ack),
    .rows_half      (rows_half),
    .resize         (resize),
    .busy           (busy)
  );

  // HISTORY
  logic       in_reset;
  logic       started = 1'b0;
  logic       past_valid = 1'b0;
  logic       past_rst_n;
  logic       past_rate_req;
  logic       past_rate_ack;
  logic       past_rate_half;
  logic       past_clk_half;
  logic       past_clk_is_half;
  logic       past_rows_half;
  logic       past_resize;
  logic       past_stop;
  logic       past_path_idle;
  logic       past_window_empty;
  logic [7:0] idle_wait_count;
  logic [7:0] mux_wait_count;
  logic [7:0] ack_wait_count;
  logic [7:0] drain_wait_count;
  logic [7:0] reset_wait_count;
  logic       after_reset;        // from a reset until the mux first shows clk_half
  logic       held_request;       // a request held through the last reset, not yet acknowledged
  logic       port_reset_seen;    // a link reset alone, not yet followed by a resize
  logic       waiting_for_idle;
  logic       checked;

  assign in_reset = !rst_n || !rst_port_n;

  // A request held through a reset must be acknowledged without an idle path,
  // so the environment's promise of one leaves it out.
  assign waiting_for_idle = stop_admission && rate_req && !rate_ack && !held_request;

  always_ff @(posedge clk) begin
    past_valid        <= 1'b1;
    past_rst_n        <= !in_reset;
    past_rate_req     <= rate_req;
    past_rate_ack     <= rate_ack;
    past_rate_half    <= rate_half;
    past_clk_half     <= clk_half;
    past_clk_is_half  <= clk_is_half;
    past_rows_half    <= rows_half;
    past_resize       <= resize;
    past_stop         <= stop_admission;
    past_path_idle    <= admission_idle && tx_idle;
    past_window_empty <= window_empty;
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_reset_seen <= 1'b0;
    end else if (!rst_port_n) begin
      port_reset_seen <= 1'b1;
    end else if (resize) begin
      port_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      after_reset  <= 1'b1;
      held_request <= rate_req;
    end else begin
      if (clk_is_half == clk_half) begin
        after_reset <= 1'b0;
      end
      if (rate_ack || !rate_req) begin
        held_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset || !waiting_for_idle) begin
      idle_wait_count <= '0;
    end else if (idle_wait_count != 8'hFF) begin
      idle_wait_count <= idle_wait_count + 8'd1;
    end
    if (in_reset || clk_is_half == clk_half) begin
      mux_wait_count <= '0;
    end else if (mux_wait_count != 8'hFF) begin
      mux_wait_count <= mux_wait_count + 8'd1;
    end
    if (in_reset || !(rate_req && !rate_ack)) begin
      ack_wait_count <= '0;
    end else if (ack_wait_count != 8'hFF) begin
      ack_wait_count <= ack_wait_count + 8'd1;
    end
    if (in_reset || after_reset || !(stop_admission && window_empty && !rate_req)) begin
      drain_wait_count <= '0;
    end else if (drain_wait_count != 8'hFF) begin
      drain_wait_count <= drain_wait_count + 8'd1;
    end
    if (in_reset || !held_request) begin
      reset_wait_count <= '0;
    end else if (reset_wait_count != 8'hFF) begin
      reset_wait_count <= reset_wait_count + 8'd1;
    end
  end

  // Checks start once a core reset has been seen and the cycle before was out
  // of every reset.
  assign checked = started && past_valid && !in_reset && past_rst_n;

  // ASSUMPTIONS
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid) begin
      // four-phase handshake of the PHY, which may withdraw a request in a reset
      if (rate_req && !past_rate_req) begin
        assume (!past_rate_ack);
      end
      if (!rate_req && past_rate_req && !in_reset && past_rst_n) begin
        assume (past_rate_ack);
      end
      if (rate_req && past_rate_req) begin
        assume (rate_half == past_rate_half);
      end

      // the rate mux only ever moves to the selected clock, except that the
      // core reset returns it to clk_pf
      if (clk_is_half != past_clk_is_half && !(in_reset && !clk_is_half)) begin
        assume (clk_is_half == past_clk_half);
      end

      // no frame is admitted while admission is stopped
      if (past_stop && past_window_empty) begin
        assume (window_empty);
      end
    end
  end

  // fairness: the environment answers within its bound
  always_comb begin
    if (idle_wait_count >= 8'(IDLE_WAIT)) begin
      assume (admission_idle && tx_idle);
    end
    assume (mux_wait_count <= 8'(MUX_WAIT));
  end

  // ASSERTIONS
  always_comb begin
    if (checked) begin
      assert (ack_wait_count <= 8'(ACK_BOUND));
      assert (drain_wait_count <= 8'(DRAIN_BOUND));
      assert (reset_wait_count <= 8'(RESET_BOUND));
      if (rate_ack) begin
        assert (clk_is_half == clk_half);
      end
      if (!stop_admission) begin
        assert (rows_half == clk_half);
      end
      assert (busy == stop_admission);
    end
  end

  always_ff @(posedge clk) begin
    if (checked) begin
      if (resize) begin
        assert (past_window_empty && past_stop);
        assert (!past_resize);
        assert (stop_admission);
      end
      if (rows_half != past_rows_half) begin
        assert (resize);
      end
      if (clk_half != past_clk_half) begin
        assert (past_path_idle && past_stop && past_rate_req);
      end
      if (rate_ack && !past_rate_ack) begin
        assert (past_rate_req);
        assert (clk_half == past_rate_half);
      end
      if (past_rate_ack && !past_rate_req) begin
        assert (!rate_ack);
      end
    end
  end

  // COVERS
  always_ff @(posedge clk) begin
    if (checked) begin
      cover (resize && rows_half != past_rows_half);
      cover (rate_req && !past_rate_req && past_stop);
      cover (past_stop && !stop_admission);
      cover (rate_ack && held_request);
      cover (resize && port_reset_seen);
    end
  end

endmodule
