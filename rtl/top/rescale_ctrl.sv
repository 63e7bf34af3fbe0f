// Drain-and-rescale controller for one port.
module rescale_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,          // the port's link reset, synchronized
  input  logic rate_req,
  input  logic rate_half,
  input  logic tx_idle,
  input  logic clk_is_half,
  input  logic admission_idle,
  input  logic window_empty,
  output logic stop_admission,
  output logic clk_half,
  output logic rate_ack,
  output logic rows_half,
  output logic resize,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    SWITCH,
    ACK,
    DRAIN,
    RESIZE
  } state_t;

  // Switch only after admission and the TX path have read idle for 32 cycles
  // in a row, because core_tx_idle answers a TX FIFO write only after a round
  // trip through two synchronizers (about 16 core cycles on clk_ph).
  localparam int SETTLE_CYCLES = 32;
  localparam logic [4:0] SETTLE_LAST = 5'(SETTLE_CYCLES - 1);

  state_t     state;
  logic [4:0] settle_count;
  logic       path_idle;
  logic       settled;

  assign path_idle = admission_idle && tx_idle;
  assign settled   = (settle_count == SETTLE_LAST);

  // IDLE SETTLE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || state != STOP || !path_idle) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // SEQUENCE
  // Either reset ends a rate change in progress and takes the clock from the
  // PHY's rate level. The controller leaves the reset through SWITCH, so a
  // request held through it is acknowledged once the mux shows that rate,
  // with no wait for an idle path. A link reset keeps the rows until its
  // restart has emptied the window.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_port_n) begin
      state          <= SWITCH;
      stop_admission <= 1'b1;
      clk_half       <= rate_half;
      rate_ack       <= 1'b0;
      resize         <= 1'b0;
      if (!rst_n) begin
        rows_half <= rate_half;
      end
    end else begin
      resize <= 1'b0;

      case (state)
        // A request withdrawn before its acknowledge drains without a switch.
        STOP: begin
          if (!rate_req) begin
            state <= DRAIN;
          end else if (path_idle && settled) begin
            state    <= SWITCH;
            clk_half <= rate_half;
          end
        end

        // A request that first arrives while SWITCH waits after a reset may
        // ask for the other rate. It goes on through DRAIN to STOP.
        SWITCH: begin
          if (clk_is_half == clk_half && rate_req && rate_half == clk_half) begin
            state    <= ACK;
            rate_ack <= 1'b1;
          end else if (clk_is_half == clk_half) begin
            state <= DRAIN;
          end
        end

        ACK: begin
          if (!rate_req) begin
            state    <= DRAIN;
            rate_ack <= 1'b0;
          end
        end

        // A request that arrives before the window drains switches the clock
        // again and leaves the old rows in place.
        DRAIN: begin
          if (rate_req) begin
            state <= STOP;
          end else if (window_empty) begin
            state     <= RESIZE;
            rows_half <= clk_half;
            resize    <= 1'b1;
          end
        end

        // Admission is released one cycle after the resize pulse, so the new
        // rows and limits are in place before the first frame is admitted.
        RESIZE: begin
          state          <= IDLE;
          stop_admission <= 1'b0;
        end

        // IDLE and the unused codes
        default: begin
          if (rate_req) begin
            state <= STOP;
          end else begin
            state <= IDLE;
          end
          stop_admission <= rate_req;
          rate_ack       <= 1'b0;
        end
      endcase
    end
  end

  assign busy = stop_admission;

endmodule
