// Crossings between the port and core clocks other than the two FIFOs.
module link_sync (
  // PORT DOMAIN
  input  logic        clk_port,
  input  logic        rst_port_n,
  input  logic        restart,
  input  logic        take_base,
  input  logic        run_frame,
  input  logic [11:0] ctrl_ack,
  input  logic        ctrl_nack,
  input  logic [11:0] ctrl_nack_seq,
  input  logic [95:0] ctrl_credit,
  input  logic        link_up,
  input  logic        tx_busy,
  input  logic        evt_crc,
  input  logic        evt_drop,
  input  logic        port_is_half,
  input  logic        pcs_rate_req,
  input  logic        pcs_rate_half,
  output logic        pcs_rate_ack,
  output logic [95:0] credit_returned,
  output logic [95:0] epoch_base,
  output logic        base_valid,
  output logic        credit_settled,
  output logic [11:0] restart_tag,

  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        tx_fifo_empty,
  input  logic        rx_idle,
  input  logic        rx_valid,
  input  logic        rx_ready,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic [2:0]  rx_tc,
  input  logic        core_rx_credit_valid,
  input  logic [2:0]  core_rx_credit_tc,
  input  logic [7:0]  core_rx_credit_beats,
  output logic [11:0] core_ack_seq,
  output logic        core_nack_valid,
  output logic [11:0] core_nack_seq,
  output logic [95:0] core_credit_ret,
  output logic        core_link_init,
  output logic        core_link_up,
  output logic        core_rate_req,
  output logic        core_rate_half,
  input  logic        core_rate_ack,
  output logic        core_clk_is_half,
  output logic        core_tx_idle,
  output logic        core_evt_crc,
  output logic        core_evt_drop
);

  function automatic logic [11:0] gray_to_binary(logic [11:0] gray);
    logic [11:0] binary;
    for (int i = 0; i < 12; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Launched in one domain and read in the other.
  logic [11:0] tag_core;
  logic [95:0] returned_gray;
  logic [95:0] good_beats;
  logic        init_ack_toggle;
  logic        nack_ack_toggle;

  // ---------------------------------------------------------------------------
  // PORT DOMAIN
  // ---------------------------------------------------------------------------

  // PARTNER ACK COUNTER
  // A cumulative ACK jumps, so a local counter steps towards it by one per
  // cycle and only that counter crosses, in Gray code. At a restart the counter
  // is not cleared. Its value is handed over as an offset instead, so the core
  // never sees a multi-bit change.
  logic [11:0] ack_offset;
  logic [11:0] ack_target;
  logic [11:0] ack_count;
  logic [11:0] ack_gray;
  logic [11:0] ack_distance;
  logic [11:0] ack_next;

  assign ack_distance = ack_target - ack_count;
  assign ack_next     = ack_count + 1'b1;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      ack_offset <= '0;
      ack_target <= '0;
      ack_count  <= '0;
      ack_gray   <= '0;
    end else if (restart) begin
      ack_offset <= ack_count;
      ack_target <= ack_count;
    end else begin
      if (run_frame) begin
        ack_target <= ack_offset + ctrl_ack;
      end
      if ((ack_distance != 12'd0) && !ack_distance[11]) begin
        ack_count <= ack_next;
        ack_gray  <= ack_next ^ (ack_next >> 1);
      end
    end
  end

  // PARTNER CREDIT COUNTERS
  // These step both ways, because the first count of an epoch can lie below
  // the partner's base while its switch core still holds beats.
  logic [11:0] partner_base  [8];
  logic [11:0] credit_offset [8];
  logic [11:0] credit_target [8];
  logic [11:0] credit_count  [8];
  logic [95:0] credit_gray;
  logic [7:0]  class_settled;

  for (genvar c = 0; c < 8; c++) begin : g_partner
    logic [11:0] distance;
    logic [11:0] count_up;
    logic [11:0] count_down;
    logic [11:0] count_next;

    assign distance   = credit_target[c] - credit_count[c];
    assign count_up   = credit_count[c] + 1'b1;
    assign count_down = credit_count[c] - 1'b1;
    assign count_next = distance[11] ? count_down : count_up;

    always_ff @(posedge clk_port) begin
      if (!rst_port_n) begin
        partner_base[c]  <= '0;
        credit_offset[c] <= '0;
        credit_target[c] <= '0;
        credit_count[c]  <= '0;
        credit_gray[12*c +: 12] <= '0;
      end else if (restart) begin
        partner_base[c]  <= take_base ? ctrl_credit[12*c +: 12] : 12'd0;
        credit_offset[c] <= credit_count[c];
        credit_target[c] <= credit_count[c];
      end else begin
        if (take_base) begin
          partner_base[c] <= ctrl_credit[12*c +: 12];
        end
        if (run_frame) begin
          credit_target[c] <= credit_offset[c] + ctrl_credit[12*c +: 12] - partner_base[c];
        end
        if (distance != 12'd0) begin
          credit_count[c] <= count_next;
          credit_gray[12*c +: 12] <= count_next ^ (count_next >> 1);
        end
      end
    end

    assign class_settled[c] = (distance == 12'd0);
  end

  assign credit_settled = &class_settled;

  // RESTART HANDSHAKE
  // The offsets are the held data towards the core, and the epoch base comes
  // back with the acknowledge. A restart during a transfer asks again.
  logic        init_want;
  logic        init_pending;
  logic        init_toggle;
  logic        init_ack_port;
  logic        init_ack_seen;
  logic        init_ack_edge;
  logic        init_launch;
  logic [95:0] base_hold;

  sync_cell u_init_ack_sync (
    .clk (clk_port),
    .d   (init_ack_toggle),
    .q   (init_ack_port)
  );

  assign init_ack_edge = (init_ack_port != init_ack_seen);
  assign init_launch   = init_want && !init_pending && !restart;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      init_want     <= 1'b0;
      init_pending  <= 1'b0;
      init_toggle   <= 1'b0;
      init_ack_seen <= 1'b0;
      base_valid    <= 1'b0;
    end else begin
      init_ack_seen <= init_ack_port;

      if (restart) begin
        init_want <= 1'b1;
      end else if (init_launch) begin
        init_want <= 1'b0;
      end

      if (init_launch) begin
        init_toggle  <= !init_toggle;
        init_pending <= 1'b1;
      end else if (init_ack_edge) begin
        init_pending <= 1'b0;
      end

      if (restart) begin
        base_valid <= 1'b0;
      end else if (init_ack_edge && !init_want) begin
        base_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_port) begin
    if (init_ack_edge) begin
      epoch_base <= base_hold;
    end
  end

  // NACK HANDSHAKE
  // A NACK that arrives during a transfer waits in nack_next, and a later one
  // replaces it, since it names a later expected frame.
  logic        nack_toggle;
  logic        nack_pending;
  logic [11:0] nack_hold;
  logic        nack_next_valid;
  logic [11:0] nack_next_seq;
  logic        nack_ack_port;
  logic        nack_ack_seen;
  logic        nack_ack_edge;
  logic        nack_new;
  logic        nack_free;

  sync_cell u_nack_ack_sync (
    .clk (clk_port),
    .d   (nack_ack_toggle),
    .q   (nack_ack_port)
  );

  assign nack_ack_edge = (nack_ack_port != nack_ack_seen);
  assign nack_new      = run_frame && ctrl_nack;
  assign nack_free     = !nack_pending || nack_ack_edge;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      nack_toggle     <= 1'b0;
      nack_pending    <= 1'b0;
      nack_next_valid <= 1'b0;
      nack_ack_seen   <= 1'b0;
    end else begin
      nack_ack_seen <= nack_ack_port;

      if (nack_free && (nack_new || nack_next_valid)) begin
        nack_toggle  <= !nack_toggle;
        nack_pending <= 1'b1;
      end else if (nack_ack_edge) begin
        nack_pending <= 1'b0;
      end

      if (restart) begin
        nack_next_valid <= 1'b0;
      end else if (nack_new && !nack_free) begin
        nack_next_valid <= 1'b1;
      end else if (nack_free) begin
        nack_next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_port) begin
    if (nack_free && nack_new) begin
      nack_hold <= ctrl_nack_seq;
    end else if (nack_free && nack_next_valid) begin
      nack_hold <= nack_next_seq;
    end

    if (nack_new && !nack_free) begin
      nack_next_seq <= ctrl_nack_seq;
    end
  end

  // RATE REQUEST CAPTURE
  // Not reset, because the rescale controller takes the rate from
  // pcs_rate_half while the core is in reset.
  logic rate_req_port;
  logic rate_half_port;

  always_ff @(posedge clk_port) begin
    rate_req_port  <= pcs_rate_req;
    rate_half_port <= pcs_rate_half;
  end

  // EVENT TOGGLES AND LEVELS
  logic crc_toggle;
  logic drop_toggle;
  logic busy_port;
  logic link_up_port;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      crc_toggle     <= 1'b0;
      drop_toggle    <= 1'b0;
      busy_port      <= 1'b0;
      link_up_port   <= 1'b0;
    end else begin
      crc_toggle     <= crc_toggle ^ evt_crc;
      drop_toggle    <= drop_toggle ^ evt_drop;
      busy_port      <= tx_busy;
      link_up_port   <= link_up;
    end
  end

  sync_cell u_rate_ack_sync (
    .clk (clk_port),
    .d   (core_rate_ack),
    .q   (pcs_rate_ack)
  );

  // RESTART TAG
  // The tag changes only within 3 core cycles of a reset pin falling, while
  // the port domain is held in reset for at least 8 port cycles, so every bit
  // has settled through the synchronizer before the port sends its first INIT.
  sync_cell #(.WIDTH(12)) u_tag_sync (
    .clk (clk_port),
    .d   (tag_core),
    .q   (restart_tag)
  );

  // RETURNED CREDIT FROM THE CORE
  logic [95:0] returned_port;

  sync_cell #(.WIDTH(96)) u_returned_sync (
    .clk (clk_port),
    .d   (returned_gray),
    .q   (returned_port)
  );

  always_ff @(posedge clk_port) begin
    for (int c = 0; c < 8; c++) begin
      credit_returned[12*c +: 12] <= gray_to_binary(returned_port[12*c +: 12]);
    end
  end

  // ---------------------------------------------------------------------------
  // CORE DOMAIN
  // ---------------------------------------------------------------------------

  // RESTART TAG
  // The tag has no reset, so its power-up value is arbitrary. It steps once at
  // the start of every reset of the link, whichever reset pins are asserted,
  // and an ANSWER to an INIT of an earlier epoch then carries another tag.
  logic tag_stepped;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      tag_stepped <= 1'b1;
      if (!tag_stepped) begin
        tag_core <= tag_core + 1'b1;
      end
    end else begin
      tag_stepped <= 1'b0;
    end
  end

  // RECEIVE CREDIT ACCOUNTING

  logic credit_counting;

  rx_credit u_rx_credit (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_err       (rx_err),
    .rx_tc        (rx_tc),
    .credit_valid (core_rx_credit_valid),
    .credit_tc    (core_rx_credit_tc),
    .credit_beats (core_rx_credit_beats),
    .returned_gray(returned_gray),
    .good_beats   (good_beats),
    .counting     (credit_counting)
  );

  // RESTART RECEIVER
  // The epoch base is taken only once the RX FIFO has drained, so frames of
  // the old epoch still on their way to the switch core count in it.
  logic        init_core;
  logic        init_seen;
  logic        drained;
  logic        init_edge;
  logic        snapshot_pending;
  logic [11:0] ack_offset_core;
  logic [95:0] credit_offset_core;

  sync_cell u_init_sync (
    .clk (clk_core),
    .d   (init_toggle),
    .q   (init_core)
  );

  assign init_edge = (init_core != init_seen);
  assign drained   = rx_idle && !credit_counting;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      init_seen        <= 1'b0;
      snapshot_pending <= 1'b0;
      init_ack_toggle  <= 1'b0;
      core_link_init   <= 1'b0;
    end else begin
      init_seen      <= init_core;
      core_link_init <= init_edge;
      if (init_edge) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_pending && drained) begin
        snapshot_pending <= 1'b0;
        init_ack_toggle  <= !init_ack_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      ack_offset_core    <= '0;
      credit_offset_core <= '0;
    end else if (init_edge) begin
      ack_offset_core <= ack_offset;
      for (int c = 0; c < 8; c++) begin
        credit_offset_core[12*c +: 12] <= credit_offset[c];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (snapshot_pending && drained && !init_edge) begin
      base_hold <= good_beats;
    end
  end

  // NACK RECEIVER
  logic nack_core;
  logic nack_seen;

  sync_cell u_nack_sync (
    .clk (clk_core),
    .d   (nack_toggle),
    .q   (nack_core)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      nack_seen       <= 1'b0;
      nack_ack_toggle <= 1'b0;
      core_nack_valid <= 1'b0;
    end else begin
      nack_seen       <= nack_core;
      core_nack_valid <= (nack_core != nack_seen);
      if (nack_core != nack_seen) begin
        nack_ack_toggle <= !nack_ack_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (nack_core != nack_seen) begin
      core_nack_seq <= nack_hold;
    end
  end

  // ACK AND CREDIT COUNTERS
  logic [11:0] ack_core_gray;
  logic [11:0] ack_core;
  logic [95:0] credit_core_gray;
  logic [95:0] credit_core;

  sync_cell #(.WIDTH(12)) u_ack_sync (
    .clk (clk_core),
    .d   (ack_gray),
    .q   (ack_core_gray)
  );

  sync_cell #(.WIDTH(96)) u_credit_sync (
    .clk (clk_core),
    .d   (credit_gray),
    .q   (credit_core_gray)
  );

  always_ff @(posedge clk_core) begin
    ack_core <= gray_to_binary(ack_core_gray);
    for (int c = 0; c < 8; c++) begin
      credit_core[12*c +: 12] <= gray_to_binary(credit_core_gray[12*c +: 12]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      core_ack_seq    <= '0;
      core_credit_ret <= '0;
    end else begin
      core_ack_seq <= ack_core - ack_offset_core;
      for (int c = 0; c < 8; c++) begin
        core_credit_ret[12*c +: 12] <= credit_core[12*c +: 12] - credit_offset_core[12*c +: 12];
      end
    end
  end

  // ACK STEP CHECK
  // The core-side ACK may only hold or step by one, apart from the restart
  // jump one cycle after core_link_init; a jump would retire frames that the
  // partner never acknowledged.
  logic [1:0]  ack_watch;
  logic [11:0] ack_previous;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      ack_watch <= 2'd0;
    end else if (core_link_init) begin
      ack_watch <= 2'd1;
    end else if (ack_watch != 2'd0) begin
      ack_watch <= 2'd2;
    end
    ack_previous <= core_ack_seq;
  end

  // The check waits for the first reset. Before it, the registers hold
  // their power-up values, which a gate-level run draws at random. The check
  // and its flag are left out of synthesis, so the netlist is the one that
  // the registers above give alone.
`ifndef SYNTHESIS
  logic ack_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      ack_reset_seen <= 1'b1;
    end
  end

  ack_step : assert property (@(posedge clk_core) disable iff (!rst_link_n || !ack_reset_seen)
                              (ack_watch == 2'd2) |-> (12'(core_ack_seq - ack_previous) <= 12'd1));
`endif

  // EVENTS
  logic crc_core;
  logic crc_seen;
  logic drop_core;
  logic drop_seen;
  logic busy_core;

  sync_cell #(.WIDTH(2)) u_event_sync (
    .clk (clk_core),
    .d   ({drop_toggle, crc_toggle}),
    .q   ({drop_core, crc_core})
  );

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      crc_seen      <= 1'b0;
      drop_seen     <= 1'b0;
      core_evt_crc  <= 1'b0;
      core_evt_drop <= 1'b0;
    end else begin
      crc_seen      <= crc_core;
      drop_seen     <= drop_core;
      core_evt_crc  <= (crc_core != crc_seen);
      core_evt_drop <= (drop_core != drop_seen);
    end
  end

  // LEVELS
  sync_cell #(.WIDTH(5)) u_level_sync (
    .clk (clk_core),
    .d   ({port_is_half, busy_port, link_up_port, rate_half_port, rate_req_port}),
    .q   ({core_clk_is_half, busy_core, core_link_up, core_rate_half, core_rate_req})
  );

  assign core_tx_idle = tx_fifo_empty && !busy_core;

endmodule
