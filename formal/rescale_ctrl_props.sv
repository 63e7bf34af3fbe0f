// Environment and properties for the rate change sequence of one port.
module rescale_ctrl_props (
  input logic clk,
  input logic rst_n,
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

  logic stop_admission;
  logic clk_half;
  logic rate_ack;
  logic rows_half;
  logic resize;
  logic busy;

  rescale_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
  logic       waiting_for_idle;
  logic       checked;

  assign waiting_for_idle = stop_admission && rate_req && !rate_ack;

  always_ff @(posedge clk) begin
    past_valid        <= 1'b1;
    past_rst_n        <= rst_n;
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
    if (!rst_n || !waiting_for_idle) begin
      idle_wait_count <= '0;
    end else if (idle_wait_count != 8'hFF) begin
      idle_wait_count <= idle_wait_count + 8'd1;
    end
    if (!rst_n || clk_is_half == clk_half) begin
      mux_wait_count <= '0;
    end else if (mux_wait_count != 8'hFF) begin
      mux_wait_count <= mux_wait_count + 8'd1;
    end
    if (!rst_n || !(rate_req && !rate_ack)) begin
      ack_wait_count <= '0;
    end else if (ack_wait_count != 8'hFF) begin
      ack_wait_count <= ack_wait_count + 8'd1;
    end
    if (!rst_n || !(stop_admission && window_empty && !rate_req)) begin
      drain_wait_count <= '0;
    end else if (drain_wait_count != 8'hFF) begin
      drain_wait_count <= drain_wait_count + 8'd1;
    end
  end

  // Checks start once a reset has been seen and the cycle before was out of it.
  assign checked = started && past_valid && rst_n && past_rst_n;

  // ASSUMPTIONS
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid) begin
      // four-phase handshake of the PHY
      if (rate_req && !past_rate_req) begin
        assume (!past_rate_ack);
      end
      if (!rate_req && past_rate_req) begin
        assume (past_rate_ack);
      end
      if (rate_req && past_rate_req) begin
        assume (rate_half == past_rate_half);
      end

      // the rate mux only ever moves to the selected clock
      if (clk_is_half != past_clk_is_half) begin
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
    end
  end

endmodule
