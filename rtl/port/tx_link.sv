// Transmit link: header stamping, control-frame insertion and FCS generation.
module tx_link (
  input  logic         clk,
  input  logic         rst_n,

  // TX FIFO HEAD
  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  input  logic         fifo_sop,
  input  logic         fifo_eop,
  input  logic [12:0]  fifo_len,
  input  logic [11:0]  fifo_seq,
  input  logic [2:0]   fifo_tc,
  input  logic         fifo_abort,
  output logic         fifo_pop,

  // LINK STATE AND CONTROL FIELDS
  input  logic [1:0]   link_state,
  input  logic         restart,
  input  logic         ack_due,
  input  logic         nack_due,
  input  logic [11:0]  expected_seq,
  input  logic [95:0]  credit_returned,
  input  logic [95:0]  epoch_base,
  input  logic         base_valid,
  input  logic [11:0]  restart_tag,
  input  logic [11:0]  answer_tag,
  input  logic         answer_owed,
  output logic         run_ctrl_sent,
  output logic         run_nack_sent,
  output logic         init_sent,       // an INIT beat leaves at this edge
  output logic         busy,

  // PCS
  output logic         pcs_tx_valid,
  input  logic         pcs_tx_ready,
  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_sop,
  output logic         pcs_tx_eop,
  output logic [12:0]  pcs_tx_len
);

  localparam logic [1:0] STATE_INIT   = 2'd0;
  localparam logic [1:0] STATE_RUN    = 2'd2;

  localparam logic [1:0] OP_INIT      = 2'd0;
  localparam logic [1:0] OP_ANSWER    = 2'd1;

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_SEND    = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  localparam int STAGES = 5;             // T0 to T4, ahead of the output register

  logic        advance;
  logic [1:0]  mode;
  logic [12:0] remaining;                // bytes of the frame from the current beat on
  logic [9:0]  since_ctrl;
  logic        send_now;
  logic [1:0]  last_state;
  logic        answer_turn;              // next control frame in INIT is an ANSWER
  logic [1:0]  ctrl_op;

  logic        run_state;
  logic        ctrl_due;
  logic        at_boundary;
  logic        take_ctrl;
  logic        take_data;
  logic        drop_data;
  logic [12:0] beat_remaining;
  logic [5:0]  crc_bytes_low;
  logic [5:0]  crc_bytes;
  logic        crc_update;
  logic        crc_last;
  logic [31:0] byte_keep;
  logic [255:0] ctrl_beat;
  logic [255:0] data_beat;

  // Pipeline stage registers, index 0 is T0.
  logic         stage_valid      [STAGES];
  logic         stage_data_frame [STAGES];
  logic [255:0] stage_data       [STAGES];
  logic         stage_sop        [STAGES];
  logic         stage_eop        [STAGES];
  logic [12:0]  stage_len        [STAGES];
  logic         stage_abort      [STAGES];
  logic [5:0]   stage_fcs_pos    [STAGES];  // bytes left at this beat when 36 or fewer, else 0
  logic         stage_last       [STAGES];  // last beat that holds CRC bytes
  logic [4:0]   stage_pad        [STAGES];

  logic         t0_update;
  logic [31:0]  t0_keep;
  logic [255:0] t0_masked;
  logic [31:0]  crc_state;
  logic [31:0]  fcs;
  logic [36:1]  fcs_hit;
  logic [31:0]  fcs_out;
  logic [255:0] with_fcs;
  logic         data_in_flight;
  logic         out_data_frame;
  logic         out_init;

  assign advance   = !pcs_tx_valid || pcs_tx_ready;
  assign run_state = (link_state == STATE_RUN);

  // CONTROL FRAME SCHEDULING
  always_comb begin
    if (run_state) begin
      ctrl_due = nack_due || (ack_due && (since_ctrl >= 10'd32)) || (since_ctrl >= 10'd256) || send_now;
    end else begin
      ctrl_due = base_valid && (send_now || (since_ctrl >= 10'd512));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_ctrl <= '0;
      send_now   <= 1'b1;
      last_state <= STATE_INIT;
    end else begin
      last_state <= link_state;

      if (advance && take_ctrl) begin
        since_ctrl <= '0;
      end else if (since_ctrl != 10'd512) begin
        since_ctrl <= since_ctrl + 1'b1;
      end

      // A state change sends its control frame without waiting for the interval.
      if (restart || (link_state != last_state)) begin
        send_now <= 1'b1;
      end else if (advance && take_ctrl) begin
        send_now <= 1'b0;
      end
    end
  end

  // INIT AND ANSWER ALTERNATION
  // Two ends reset together both stay in INIT, so each answers the other from
  // there. After a restart the ANSWER goes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_turn <= 1'b0;
    end else if (restart) begin
      answer_turn <= 1'b1;
    end else if (advance && take_ctrl && answer_owed && (link_state == STATE_INIT)) begin
      answer_turn <= !answer_turn;
    end
  end

  always_comb begin
    ctrl_op = link_state;
    if ((link_state == STATE_INIT) && answer_owed && answer_turn) begin
      ctrl_op = OP_ANSWER;
    end
  end

  // SOURCE SELECT
  assign at_boundary = (mode == MODE_IDLE);
  assign take_ctrl   = at_boundary && ctrl_due;
  assign take_data   = fifo_valid && !take_ctrl && ((mode == MODE_SEND) || (at_boundary && fifo_sop && run_state));
  assign drop_data   = fifo_valid && !take_ctrl && !take_data;
  assign fifo_pop    = advance && (take_data || drop_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
    end else if (advance) begin
      if (take_data) begin
        mode <= fifo_eop ? MODE_IDLE : MODE_SEND;
      end else if (drop_data) begin
        // Frames met outside RUN are dropped whole, so a new epoch starts on a first beat.
        mode <= fifo_eop ? MODE_IDLE : MODE_DISCARD;
      end
    end
  end

  // BEAT CONTENT
  always_comb begin
    ctrl_beat          = '0;
    ctrl_beat[3:0]     = 4'd2;
    ctrl_beat[5:4]     = ctrl_op;
    if (run_state) begin
      ctrl_beat[6]      = nack_due;
      ctrl_beat[19:8]   = expected_seq;
      ctrl_beat[31:20]  = nack_due ? expected_seq : 12'd0;
      ctrl_beat[159:64] = credit_returned;
    end else begin
      ctrl_beat[31:20]  = (ctrl_op == OP_INIT) ? restart_tag : answer_tag;
      ctrl_beat[159:64] = epoch_base;
    end
  end

  always_comb begin
    data_beat = fifo_data;
    if (fifo_sop) begin
      data_beat[63:0] = {44'd0, fifo_seq, 1'b0, fifo_tc, 4'd1};
    end
  end

  // CRC RANGE OF THE BEAT
  // The CRC covers bytes 0 to len-5, so its last beat can be the one before eop.
  always_comb begin
    if (take_ctrl) begin
      beat_remaining = 13'd32;
    end else if (fifo_sop) begin
      beat_remaining = fifo_len;
    end else begin
      beat_remaining = remaining;
    end
    crc_update     = (beat_remaining > 13'd4);
    crc_last       = crc_update && (beat_remaining <= 13'd36);
    crc_bytes_low  = beat_remaining[5:0] - 6'd4;
    crc_bytes      = (beat_remaining >= 13'd36) ? 6'd32 : crc_bytes_low;
    for (int b = 0; b < 32; b++) begin
      byte_keep[b] = (6'(b) < crc_bytes);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (take_ctrl || take_data)) begin
      remaining <= beat_remaining - 13'd32;
    end
  end

  // T0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0]   <= 1'b0;
      stage_data_frame[0] <= 1'b0;
    end else if (advance) begin
      stage_valid[0]   <= take_ctrl || take_data;
      stage_data_frame[0] <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_data[0]    <= take_ctrl ? ctrl_beat : data_beat;
      stage_sop[0]     <= take_ctrl || (take_data && fifo_sop);
      stage_eop[0]     <= take_ctrl || (take_data && fifo_eop);
      stage_len[0]     <= take_ctrl ? 13'd32 : fifo_len;
      stage_abort[0]   <= !take_ctrl && fifo_eop && fifo_abort;
      stage_fcs_pos[0] <= (beat_remaining <= 13'd36) ? beat_remaining[5:0] : 6'd0;
      stage_last[0]    <= (take_ctrl || take_data) && crc_last;
      stage_pad[0]     <= 5'(6'd32 - crc_bytes);
      t0_update        <= (take_ctrl || take_data) && crc_update;
      t0_keep          <= byte_keep;
    end
  end

  // T1 TO T4
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s]   <= 1'b0;
        stage_data_frame[s] <= 1'b0;
      end else if (advance) begin
        stage_valid[s]   <= stage_valid[s-1];
        stage_data_frame[s] <= stage_data_frame[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        stage_data[s]    <= stage_data[s-1];
        stage_sop[s]     <= stage_sop[s-1];
        stage_eop[s]     <= stage_eop[s-1];
        stage_len[s]     <= stage_len[s-1];
        stage_abort[s]   <= stage_abort[s-1];
        stage_fcs_pos[s] <= stage_fcs_pos[s-1];
        stage_last[s]    <= stage_last[s-1];
        stage_pad[s]     <= stage_pad[s-1];
      end
    end
  end

  // CRC
  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign t0_masked[8*b +: 8] = t0_keep[b] ? stage_data[0][8*b +: 8] : 8'd0;
  end

  crc32_accumulate u_crc (
    .clk       (clk),
    .advance   (advance),
    .in_update (t0_update),
    .in_first  (stage_sop[0]),
    .in_data   (t0_masked),
    .state     (crc_state)
  );

  crc32_rewind u_rewind (
    .clk          (clk),
    .advance      (advance),
    .in_last      (stage_last[2]),
    .in_state     (crc_state),
    .in_pad_bytes (stage_pad[2]),
    .fcs          (fcs)
  );

  // FCS INSERTION
  // Byte j of the FCS goes to lane l of the beat when the beat starts with
  // l + 4 - j bytes of the frame left.
  always_comb begin
    for (int v = 1; v <= 36; v++) begin
      fcs_hit[v] = (stage_fcs_pos[4] == 6'(v));
    end
    fcs_out  = stage_abort[4] ? ~fcs : fcs;
    with_fcs = stage_data[4];
    for (int l = 0; l < 32; l++) begin
      for (int j = 0; j < 4; j++) begin
        if (l + 4 - j <= 36) begin
          if (fcs_hit[l + 4 - j]) begin
            with_fcs[8*l +: 8] = fcs_out[8*j +: 8];
          end
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_sop   <= 1'b0;
      pcs_tx_eop   <= 1'b0;
    end else if (advance) begin
      pcs_tx_valid <= stage_valid[4];
      pcs_tx_sop   <= stage_sop[4];
      pcs_tx_eop   <= stage_eop[4];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pcs_tx_data <= with_fcs;
      pcs_tx_len  <= stage_len[4];
    end
  end

  // STATUS
  assign run_ctrl_sent = advance && take_ctrl && run_state;
  assign run_nack_sent = run_ctrl_sent && nack_due;

  always_comb begin
    data_in_flight = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      data_in_flight = data_in_flight || (stage_valid[s] && stage_data_frame[s]);
    end
  end

  // A data beat still waiting in the output register keeps transmit busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_frame <= 1'b0;
    end else if (advance) begin
      out_data_frame <= stage_valid[4] && stage_data_frame[4];
    end
  end

  // INIT LEAVING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_init <= 1'b0;
    end else if (advance) begin
      out_init <= stage_valid[4] && !stage_data_frame[4] && (stage_data[4][5:4] == OP_INIT);
    end
  end

  assign init_sent = pcs_tx_valid && pcs_tx_ready && out_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= fifo_valid || (mode != MODE_IDLE) || data_in_flight || (pcs_tx_valid && out_data_frame);
    end
  end

endmodule
