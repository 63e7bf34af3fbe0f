// Link state machine of one port: INIT, ANSWER and RUN.
module link_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_valid,
  input  logic [1:0]  ctrl_op,
  input  logic [11:0] ctrl_tag,      // restart tag field of INIT and ANSWER
  input  logic [11:0] own_tag,
  input  logic        data_good,
  input  logic        init_sent,     // an INIT of ours leaves at this edge
  input  logic        credit_settled,
  output logic [1:0]  state,
  output logic        restart,
  output logic        take_base,     // partner epoch base is in the control fields
  output logic        run_frame,     // partner RUN frame to take ack, nack and credit from
  output logic        link_up,
  output logic [11:0] answer_tag,    // tag of the last INIT taken
  output logic        answer_owed    // an INIT was taken since reset
);

  localparam logic [1:0] STATE_INIT   = 2'd0;
  localparam logic [1:0] STATE_ANSWER = 2'd1;
  localparam logic [1:0] STATE_RUN    = 2'd2;

  localparam logic [1:0] OP_INIT   = 2'd0;
  localparam logic [1:0] OP_ANSWER = 2'd1;
  localparam logic [1:0] OP_RUN    = 2'd2;

  logic started;
  logic got_init;
  logic got_answer;
  logic got_run;
  logic run_seen;
  logic link_ready;
  logic own_init_sent;

  // An ANSWER that reaches us in INIT may answer an INIT sent before our last
  // link reset, so it counts there only once an INIT of ours has left since
  // the reset, and only with our own tag.
  assign got_init   = ctrl_valid && (ctrl_op == OP_INIT);
  assign got_answer = ctrl_valid && (ctrl_op == OP_ANSWER) &&
                      ((state == STATE_ANSWER) ||
                       ((state == STATE_INIT) && own_init_sent && (ctrl_tag == own_tag)));
  assign got_run    = ctrl_valid && (ctrl_op == OP_RUN) && (state != STATE_INIT);

  // The first cycle out of reset is a restart.
  assign restart   = !started || got_init;
  assign take_base = got_init || got_answer;
  assign run_frame = got_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      state   <= STATE_INIT;
    end else begin
      started <= 1'b1;
      if (got_init) begin
        // An INIT taken in INIT keeps us there, because the partner has not
        // yet answered the INIT of our own reset.
        if (state == STATE_RUN) begin
          state <= STATE_ANSWER;
        end
      end else if (got_answer || got_run || (data_good && (state == STATE_ANSWER))) begin
        state <= STATE_RUN;
      end
    end
  end

  // ANSWER OWED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_owed <= 1'b0;
    end else if (got_init) begin
      answer_owed <= 1'b1;
    end
  end

  // OWN INIT SENT
  // Kept through a restart on the partner's INIT, which leaves our tag as it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_init_sent <= 1'b0;
    end else if (init_sent) begin
      own_init_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (got_init) begin
      answer_tag <= ctrl_tag;
    end
  end

  // LINK UP
  // Raised a cycle after the credit counters settle, so the core sees their
  // final value before it sees link up.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      run_seen   <= 1'b0;
      link_ready <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      if (got_run) begin
        run_seen <= 1'b1;
      end
      link_ready <= run_seen && credit_settled && (state == STATE_RUN);
      link_up    <= link_up || link_ready;
    end
  end

endmodule
