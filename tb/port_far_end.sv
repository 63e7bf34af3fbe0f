`timescale 1ns/1ps

module port_far_end
  import llr_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_pf,
  input  logic         clk_ph,
  input  logic         clk_client,
  input  logic         rst_far_n,

  // PCS PINS OF THE BLOCK
  input  logic         pcs_tx_valid,
  output logic         pcs_tx_ready,
  input  logic [255:0] pcs_tx_data,
  input  logic         pcs_tx_sop,
  input  logic         pcs_tx_eop,
  input  logic [12:0]  pcs_tx_len,
  output logic         pcs_rx_valid,
  input  logic         pcs_rx_ready,
  output logic [255:0] pcs_rx_data,
  output logic         pcs_rx_sop,
  output logic         pcs_rx_eop,
  output logic [12:0]  pcs_rx_len,
  output logic         pcs_rate_req,
  output logic         pcs_rate_half,
  input  logic         pcs_rate_ack,

  // PARTNER CONFIGURATION
  input  logic [15:0]  replay_timeout,
  input  logic [95:0]  limit_full,
  input  logic [95:0]  limit_half
);

  // PHY CLOCKS
  logic near_half = 0;
  logic clk_near;
  logic near_is_half;
  logic clk_far;
  logic far_is_half;
  logic partner_clk_half;

  bench_clock_select u_near_clock (
    .clk_full    (clk_pf),
    .clk_half    (clk_ph),
    .select_half (near_half),
    .clk         (clk_near),
    .is_half     (near_is_half)
  );

  bench_clock_select u_far_clock (
    .clk_full    (clk_pf),
    .clk_half    (clk_ph),
    .select_half (partner_clk_half),
    .clk         (clk_far),
    .is_half     (far_is_half)
  );

  // PARTNER LINK
  logic         far_tx_valid;
  logic         far_tx_ready;
  logic [255:0] far_tx_data;
  logic         far_tx_sop;
  logic         far_tx_eop;
  logic [12:0]  far_tx_len;
  logic         far_rx_valid;
  logic         far_rx_ready;
  logic [255:0] far_rx_data;
  logic         far_rx_sop;
  logic         far_rx_eop;
  logic [12:0]  far_rx_len;
  logic         partner_rate_req = 0;
  logic         partner_rate_half = 0;
  logic         partner_rate_ack;
  logic         rx_pause = 0;

  link_channel #(.PORT(PORT), .TOWARD_DUT(0)) u_to_partner (
    .clk_in    (clk_near),
    .in_valid  (pcs_tx_valid),
    .in_ready  (pcs_tx_ready),
    .in_data   (pcs_tx_data),
    .in_sop    (pcs_tx_sop),
    .in_eop    (pcs_tx_eop),
    .in_len    (pcs_tx_len),
    .clk_out   (clk_far),
    .out_valid (far_rx_valid),
    .out_ready (far_rx_ready),
    .out_data  (far_rx_data),
    .out_sop   (far_rx_sop),
    .out_eop   (far_rx_eop),
    .out_len   (far_rx_len),
    .hold_out  (1'b0)
  );

  link_channel #(.PORT(PORT), .TOWARD_DUT(1)) u_to_dut (
    .clk_in    (clk_far),
    .in_valid  (far_tx_valid),
    .in_ready  (far_tx_ready),
    .in_data   (far_tx_data),
    .in_sop    (far_tx_sop),
    .in_eop    (far_tx_eop),
    .in_len    (far_tx_len),
    .clk_out   (clk_near),
    .out_valid (pcs_rx_valid),
    .out_ready (pcs_rx_ready),
    .out_data  (pcs_rx_data),
    .out_sop   (pcs_rx_sop),
    .out_eop   (pcs_rx_eop),
    .out_len   (pcs_rx_len),
    .hold_out  (rx_pause)
  );

  // FAR SWITCH CORE
  logic         core_tx_valid;
  logic         core_tx_ready;
  logic [255:0] core_tx_data;
  logic         core_tx_sop;
  logic         core_tx_eop;
  logic [12:0]  core_tx_len;
  logic [2:0]   core_tx_tc;
  logic [7:0]   core_tx_tc_ready;
  logic         core_rx_valid;
  logic         core_rx_ready;
  logic [255:0] core_rx_data;
  logic         core_rx_sop;
  logic         core_rx_eop;
  logic [12:0]  core_rx_len;
  logic [2:0]   core_rx_tc;
  logic         core_rx_err;
  logic         core_credit_valid;
  logic [2:0]   core_credit_tc;
  logic [7:0]   core_credit_beats;

  // PARTNER OVERRIDES FOR ONE PORT
  int          timeout_override = 0;
  bit          limit_override_on = 0;
  logic [95:0] limit_override = '0;

  llr_partner #(.PORT(PORT)) u_partner (
    .clk_link       (clk_far),
    .clk_client     (clk_client),
    .rst_client_n   (rst_far_n),
    .rst_link_n     (rst_far_n && !partner_link_reset[PORT]),
    .tx_valid       (far_tx_valid),
    .tx_ready       (far_tx_ready),
    .tx_data        (far_tx_data),
    .tx_sop         (far_tx_sop),
    .tx_eop         (far_tx_eop),
    .tx_len         (far_tx_len),
    .rx_valid       (far_rx_valid),
    .rx_ready       (far_rx_ready),
    .rx_data        (far_rx_data),
    .rx_sop         (far_rx_sop),
    .rx_eop         (far_rx_eop),
    .rx_len         (far_rx_len),
    .rate_req       (partner_rate_req),
    .rate_half      (partner_rate_half),
    .rate_ack       (partner_rate_ack),
    .clk_half       (partner_clk_half),
    .clk_is_half    (far_is_half),
    .c_tx_valid     (core_tx_valid),
    .c_tx_ready     (core_tx_ready),
    .c_tx_data      (core_tx_data),
    .c_tx_sop       (core_tx_sop),
    .c_tx_eop       (core_tx_eop),
    .c_tx_len       (core_tx_len),
    .c_tx_tc        (core_tx_tc),
    .c_tx_tc_ready  (core_tx_tc_ready),
    .c_rx_valid     (core_rx_valid),
    .c_rx_ready     (core_rx_ready),
    .c_rx_data      (core_rx_data),
    .c_rx_sop       (core_rx_sop),
    .c_rx_eop       (core_rx_eop),
    .c_rx_len       (core_rx_len),
    .c_rx_tc        (core_rx_tc),
    .c_rx_err       (core_rx_err),
    .c_credit_valid (core_credit_valid),
    .c_credit_tc    (core_credit_tc),
    .c_credit_beats (core_credit_beats),
    .replay_timeout (timeout_override > 0 ? 16'(timeout_override) : replay_timeout),
    .limit_full     (limit_override_on ? limit_override : limit_full),
    .limit_half     (limit_half)
  );

  sw_core_model #(.PORT(PORT), .FAR(1)) u_far_core (
    .clk          (clk_client),
    .rst_n        (rst_far_n),
    .link_hold_n  (1'b1),
    .tx_valid     (core_tx_valid),
    .tx_ready     (core_tx_ready),
    .tx_data      (core_tx_data),
    .tx_sop       (core_tx_sop),
    .tx_eop       (core_tx_eop),
    .tx_len       (core_tx_len),
    .tx_tc        (core_tx_tc),
    .tx_tc_ready  (core_tx_tc_ready),
    .rx_valid     (core_rx_valid),
    .rx_ready     (core_rx_ready),
    .rx_data      (core_rx_data),
    .rx_sop       (core_rx_sop),
    .rx_eop       (core_rx_eop),
    .rx_len       (core_rx_len),
    .rx_tc        (core_rx_tc),
    .rx_err       (core_rx_err),
    .credit_valid (core_credit_valid),
    .credit_tc    (core_credit_tc),
    .credit_beats (core_credit_beats)
  );

  // PARTNER FRAMES SENT
  int partner_inits_sent = 0;
  int partner_answers_sent = 0;
  int partner_data_sent = 0;
  int dut_data_sent = 0;
  logic [255:0] partner_answer_last = '0;

  always @(posedge clk_far)
    if (far_tx_valid && far_tx_ready && far_tx_sop) begin
      if (far_tx_data[3:0] == 4'(TYPE_DATA))
        partner_data_sent++;
      else if (far_tx_data[3:0] == 4'(TYPE_CONTROL) && far_tx_data[5:4] == 2'(OP_INIT))
        partner_inits_sent++;
      else if (far_tx_data[3:0] == 4'(TYPE_CONTROL) && far_tx_data[5:4] == 2'(OP_ANSWER)) begin
        partner_answers_sent++;
        partner_answer_last = far_tx_data;
      end
    end

  always @(posedge clk_near)
    if (pcs_tx_valid && pcs_tx_ready && pcs_tx_sop && pcs_tx_data[3:0] == 4'(TYPE_DATA))
      dut_data_sent++;

  // LINE RATE WINDOW
  bit     window_open = 0;
  int     window_cycles = 0;
  int     window_tx_beats = 0;
  int     window_rx_beats = 0;
  longint tx_beats_total = 0;
  longint rx_beats_total = 0;

  always @(posedge clk_near) begin
    if (pcs_tx_valid && pcs_tx_ready)
      tx_beats_total++;
    if (pcs_rx_valid && pcs_rx_ready)
      rx_beats_total++;
    if (window_open) begin
      window_cycles++;
      if (pcs_tx_valid && pcs_tx_ready)
        window_tx_beats++;
      if (pcs_rx_valid && pcs_rx_ready)
        window_rx_beats++;
    end
  end

  task automatic measure(input int cycles);
    @(posedge clk_near);
    window_cycles   = 0;
    window_tx_beats = 0;
    window_rx_beats = 0;
    window_open     = 1;
    wait (window_cycles >= cycles);
    window_open = 0;
  endtask

  // SEQUENCE NUMBERS SEEN AT THE PINS
  int      dut_next_seq = 0;
  int      last_ack_in = 0;
  int      last_ack_jump = 0;
  int      max_ack_jump = 0;
  realtime drain_time = 0;       // the ACK that last covered every frame sent
  int      drain_ack_jump = 0;
  bit      drained;
  realtime last_ack_time = 0;
  bit      tx_in_frame = 0;
  int      tx_frame_beats = 0;
  int      tx_frame_len = 0;
  int      cut_frames = 0;
  int      init_frames = 0;
  int      ack_sent = 0;           // ack of the last RUN control frame at pcs_tx
  int      last_sent_op = OP_RUN;
  int      replayed_frames = 0;

  // REPLAY STOP
  // An ACK that names the next sequence number while pcsN_tx is replaying
  // covers every outstanding frame. It must be shown at core_ack_seq within
  // 16 + J port cycles, J counted from the last ACK that must already be
  // shown, which gives the bounds checked here.
  int      port_cycle = 0;
  int      send_cycle = 0;             // port cycles with pcs_tx_ready high
  int      ack_settled = 0;
  int      ack_pending = 0;
  int      ack_pending_due = 0;
  bit      ack_pending_valid = 0;
  bit      last_data_replay = 0;
  bit      tx_frame_replay = 0;
  bit      tx_frame_must_cut = 0;
  int      tx_frame_seq = 0;
  bit      stop_watch = 0;
  int      stop_ack = 0;
  int      stop_cycle = 0;
  int      stop_bound = 0;
  int      stop_watches = 0;
  int      cuts_required = 0;
  int      cuts_made = 0;
  int      latest_replay_start = -1;   // port cycles after the covering ACK

  // RETIRED FRAMES
  // Set by the testbench while it counts the frames whose eop has moved at
  // swN_tx (admitted_end). No other frame can be outstanding, so an ACK that
  // reaches admitted_end covers every outstanding frame when it arrives, and
  // no frame before it may start a replay more than 32 + J port cycles later.
  // After any other ACK the frame table may already have been read for one
  // retired frame beyond the one being sent, so one late start is allowed.
  bit      retire_watch = 0;
  int      admitted_end = 0;
  bit      retire_valid = 0;
  int      retire_ack = 0;
  int      retire_cycle = 0;
  int      retire_bound = 0;
  int      retire_latest = -1;          // port cycles after the covering ACK
  bit      partial_valid = 0;
  int      partial_ack = 0;
  int      partial_cycle = 0;
  int      partial_bound = 0;
  int      partial_late = 0;
  bit      new_cut_watch = 0;           // a new data frame must leave whole
  bit      tx_frame_new = 0;
  int      nacks_in = 0;
  realtime nack_in_time = 0;
  realtime replay_sop_time = 0;

  // NACK TO REPLAY
  // A NACK for an outstanding frame must start its replay long before the
  // replay timer could, unless an ACK passes the frame, the link restarts
  // or a replay already under way is still sending.
  localparam int NACK_LIMIT = 512;

  bit      nack_wait = 0;
  int      nack_target = 0;
  int      nack_deadline = 0;
  int      nack_restarts = 0;

  // CREDIT SEEN AT PCS_RX
  int      credit_epoch = 0;              // counts INIT and ANSWER frames
  int      credit_base[8] = '{default: 0};
  int      credit_latest[8] = '{default: 0};

  function automatic bit covered_by_stop(int seq);
    int distance;
    distance = seq_distance(stop_ack, seq);
    return distance > 0 && distance < 2048;
  endfunction

  function automatic void require_cut(int left);
    if (left > stop_bound) begin
      tx_frame_must_cut = 1;
      cuts_required++;
    end
  endfunction

  function automatic void restart_watch();
    retire_valid      = 0;
    partial_valid     = 0;
    dut_next_seq      = 0;
    last_ack_in       = 0;
    ack_settled       = 0;
    ack_pending_valid = 0;
    last_data_replay  = 0;
    stop_watch        = 0;
    tx_frame_must_cut = 0;
  endfunction

  always @(posedge clk_near) begin
    bit rx_control;
    bit rx_good;
    port_cycle++;
    if (pcs_tx_ready)
      send_cycle++;
    if (ack_pending_valid && port_cycle >= ack_pending_due) begin
      ack_settled       = ack_pending;
      ack_pending_valid = 0;
    end

    // Transmit side
    if (pcs_tx_valid && pcs_tx_ready) begin
      if (pcs_tx_sop) begin
        tx_in_frame       = 1;
        tx_frame_beats    = 0;
        tx_frame_len      = int'(pcs_tx_len);
        tx_frame_replay   = 0;
        tx_frame_must_cut = 0;
        tx_frame_new      = 0;
        if (pcs_tx_data[3:0] == 4'(TYPE_CONTROL) && pcs_tx_data[5:4] == 2'(OP_INIT))
          init_frames++;

        // A block that answers an INIT has restarted, and frames it admitted
        // before that may be lost
        if (pcs_tx_data[3:0] == 4'(TYPE_CONTROL)) begin
          if (pcs_tx_data[5:4] == 2'(OP_ANSWER) && last_sent_op != OP_ANSWER)
            port_restarts[PORT]++;
          last_sent_op = int'(pcs_tx_data[5:4]);
        end
      end
      tx_frame_beats++;
      if (pcs_tx_eop) begin
        tx_in_frame = 0;
        if (tx_frame_beats < beats_of(tx_frame_len)) begin
          cut_frames++;
          if (tx_frame_new && new_cut_watch)
            fail($sformatf("pcs%0d_tx: new frame %0d cut after %0d of its %0d beats",
                           PORT, tx_frame_seq, tx_frame_beats, beats_of(tx_frame_len)));
          if (tx_frame_must_cut)
            cuts_made++;
        end else if (tx_frame_must_cut) begin
          fail($sformatf("pcs%0d_tx: replayed frame %0d went out whole after an ACK covered it with more than %0d beats left",
                         PORT, tx_frame_seq, stop_bound));
        end
      end
    end
    if (pcs_tx_valid && pcs_tx_ready && pcs_tx_sop && pcs_tx_data[3:0] == 4'(TYPE_CONTROL) &&
        pcs_tx_data[5:4] == 2'(OP_RUN)) begin
      ack_sent = int'(pcs_tx_data[19:8]);
    end
    if (pcs_tx_valid && pcs_tx_ready && pcs_tx_sop && pcs_tx_data[3:0] == 4'(TYPE_DATA)) begin
      int seq;
      seq          = int'(pcs_tx_data[19:8]);
      tx_frame_seq = seq;
      if (seq_distance(seq, dut_next_seq) < 2048) begin
        dut_next_seq     = (seq + 1) & 4095;
        tx_frame_new     = 1;
        frame_beats[seq] = beats_of(int'(pcs_tx_len));
        first_sent[seq]  = $realtime;
        last_data_replay = 0;
        stop_watch       = 0;
        check_window();
      end else begin
        tx_frame_replay  = 1;
        last_data_replay = 1;
        replayed_frames++;
        replay_sop_time = $realtime;
        if (retire_valid && seq_distance(retire_ack, seq) > 0 && seq_distance(retire_ack, seq) < 2048) begin
          if (send_cycle - retire_cycle > retire_latest)
            retire_latest = send_cycle - retire_cycle;
          if (send_cycle - retire_cycle > retire_bound)
            fail($sformatf("pcs%0d_tx: replay of frame %0d started %0d port cycles after ACK %0d covered every outstanding frame, over %0d",
                           PORT, seq, send_cycle - retire_cycle, retire_ack, retire_bound));
        end
        if (partial_valid && seq_distance(partial_ack, seq) > 0 && seq_distance(partial_ack, seq) < 2048 &&
            send_cycle - partial_cycle > partial_bound &&
            !(retire_valid && seq_distance(retire_ack, seq) > 0 && seq_distance(retire_ack, seq) < 2048)) begin
          partial_late++;
          if (partial_late > 1)
            fail($sformatf("pcs%0d_tx: replay of frame %0d started %0d port cycles after ACK %0d retired it, the second over %0d",
                           PORT, seq, send_cycle - partial_cycle, partial_ack, partial_bound));
        end
        if (nack_wait && seq == nack_target) begin
          nack_wait = 0;
        end else if (nack_wait) begin
          nack_deadline = send_cycle + NACK_LIMIT;
        end
        if (replay_watch[PORT] && !replay_seen) begin
          replay_seen = 1;
          replay_gap  = $realtime - first_sent[seq];
        end
        if (stop_watch && covered_by_stop(seq)) begin
          if (send_cycle - stop_cycle > latest_replay_start)
            latest_replay_start = send_cycle - stop_cycle;
          if (send_cycle - stop_cycle > stop_bound)
            fail($sformatf("pcs%0d_tx: replay of frame %0d started %0d port cycles after an ACK covered it, over %0d",
                           PORT, seq, send_cycle - stop_cycle, stop_bound));
          require_cut(beats_of(int'(pcs_tx_len)));
        end
      end
    end

    // Receive side, good control frames only
    rx_control = pcs_rx_valid && pcs_rx_ready && pcs_rx_sop && pcs_rx_eop &&
                 pcs_rx_data[3:0] == 4'(TYPE_CONTROL);
    rx_good = 0;
    if (rx_control) begin
      beat_queue_t frame;
      frame   = '{pcs_rx_data};
      rx_good = fcs_good(frame, int'(pcs_rx_len));
    end
    if (rx_good && pcs_rx_data[5:4] == 2'(OP_RUN)) begin
      int ack;
      int jump;
      ack  = int'(pcs_rx_data[19:8]);
      jump = seq_distance(ack, ack_settled);
      if (jump >= 2048)
        jump = 0;
      if (ack == dut_next_seq && !drained) begin
        drain_time     = $realtime;
        drain_ack_jump = seq_distance(ack, last_ack_in);
      end
      if (ack == dut_next_seq && last_data_replay && !stop_watch) begin
        stop_watch = 1;
        stop_ack   = ack;
        stop_cycle = send_cycle;
        stop_bound = 32 + jump;
        stop_watches++;
        if (tx_in_frame && tx_frame_replay && covered_by_stop(tx_frame_seq))
          require_cut(beats_of(tx_frame_len) - tx_frame_beats);
      end
      if (retire_watch && seq_distance(ack, last_ack_in) > 0 && seq_distance(ack, last_ack_in) < 2048) begin
        partial_valid = 1;
        partial_ack   = ack;
        partial_cycle = send_cycle;
        partial_bound = 32 + jump;
        partial_late  = 0;
        if (seq_distance(ack, admitted_end) < 2048) begin
          retire_valid = 1;
          retire_ack   = ack;
          retire_cycle = send_cycle;
          retire_bound = 32 + jump;
        end
      end
      if (pcs_rx_data[6]) begin
        nacks_in++;
        nack_in_time = $realtime;
      end
      if (nack_wait && seq_distance(ack, nack_target) > 0 && seq_distance(ack, nack_target) < 2048)
        nack_wait = 0;
      if (pcs_rx_data[6] && !nack_wait &&
          seq_distance(int'(pcs_rx_data[31:20]), last_ack_in) < seq_distance(dut_next_seq, last_ack_in)) begin
        nack_wait     = 1;
        nack_target   = int'(pcs_rx_data[31:20]);
        nack_deadline = send_cycle + NACK_LIMIT;
      end
      if (jump > 0) begin
        ack_pending       = ack;
        ack_pending_due   = port_cycle + 16 + jump;
        ack_pending_valid = 1;
      end
      if (ack != last_ack_in) begin
        last_ack_jump = seq_distance(ack, last_ack_in);
        if (last_ack_jump < 2048 && last_ack_jump > max_ack_jump)
          max_ack_jump = last_ack_jump;
        last_ack_in   = ack;
        last_ack_time = $realtime;
      end
    end
    if (rx_good && pcs_rx_data[5:4] != 2'(OP_RUN))
      restart_watch();
    if (pcs_rate_req || pcs_rate_ack || nack_restarts != port_restarts[PORT]) begin
      nack_restarts = port_restarts[PORT];
      nack_wait     = 0;
    end
    if (nack_wait && send_cycle > nack_deadline) begin
      fail($sformatf("pcs%0d_tx: no replay of frame %0d within %0d port cycles of NACK(%0d)",
                     PORT, nack_target, NACK_LIMIT, nack_target));
      nack_wait = 0;
    end

    // Returned credit as the block can at best know it
    if (rx_good && pcs_rx_data[5:4] != 2'(OP_RUN)) begin
      credit_epoch++;
      for (int c = 0; c < 8; c++) begin
        credit_base[c]   = int'(pcs_rx_data[64 + 12*c +: 12]);
        credit_latest[c] = credit_base[c];
      end
    end
    if (rx_good && pcs_rx_data[5:4] == 2'(OP_RUN))
      for (int c = 0; c < 8; c++)
        credit_latest[c] = int'(pcs_rx_data[64 + 12*c +: 12]);
  end

  assign drained = (last_ack_in == dut_next_seq);

  // CONTROL REFRESH
  // The block must send a control frame at least every 256 port cycles, late
  // by at most one maximum frame and a few cycles of pipeline. The count
  // waits for a RUN control frame after any restart, and pauses while the
  // rate handshake holds the transmit path.
  localparam int REFRESH_LIMIT = REFRESH_INTERVAL + MAX_BEATS + 32;

  int since_control   = 0;
  int longest_gap     = 0;
  bit sending_run     = 0;
  int refresh_restart = 0;

  always @(posedge clk_near) begin
    if (pcs_tx_valid && pcs_tx_ready && pcs_tx_sop && pcs_tx_data[3:0] == 4'(TYPE_CONTROL)) begin
      since_control = 0;
      sending_run   = (pcs_tx_data[5:4] == 2'(OP_RUN));
    end else if (pcs_tx_ready) begin
      since_control++;
    end
    if (refresh_restart != port_restarts[PORT]) begin
      refresh_restart = port_restarts[PORT];
      sending_run     = 0;
    end
    if (!refresh_watch[PORT] || !sending_run || pcs_rate_req || pcs_rate_ack)
      since_control = 0;
    if (since_control > longest_gap)
      longest_gap = since_control;
    if (since_control == REFRESH_LIMIT)
      fail($sformatf("pcs%0d_tx: no control frame for %0d port cycles", PORT, REFRESH_LIMIT));
  end

  // REPLAY TIMING
  realtime first_sent[4096] = '{default: 0};
  bit      replay_seen  = 0;
  realtime replay_gap   = 0;

  // INIT INTERVAL
  int init_gap    = 0;
  bit init_repeat = 0;

  always @(posedge clk_near) begin
    init_gap++;
    if (pcs_tx_valid && pcs_tx_ready && pcs_tx_sop) begin
      if (pcs_tx_data[3:0] == 4'(TYPE_CONTROL) && pcs_tx_data[5:4] == 2'(OP_INIT)) begin
        if (init_repeat && (init_gap < INIT_INTERVAL || init_gap > INIT_INTERVAL + 16))
          fail($sformatf("pcs%0d_tx: INIT repeated after %0d port cycles", PORT, init_gap));
        init_repeat = 1;
        init_gap    = 0;
      end else begin
        init_repeat = 0;
      end
    end
  end

  // WINDOW AND REGION
  // Frames the block has sent and not yet seen acknowledged at the pins can
  // only undercount its own window, so any excess is the block's.
  int frame_beats[4096] = '{default: 0};
  int window_limit      = 256;
  int region_limit      = 512;

  function automatic void check_window();
    int frames;
    int beats;
    frames = seq_distance(dut_next_seq, last_ack_in);
    if (frames >= 2048)
      return;
    beats = 0;
    for (int k = 0; k < frames; k++)
      beats += frame_beats[(last_ack_in + k) & 4095];
    if (frames > window_limit)
      fail($sformatf("pcs%0d_tx: %0d frames outstanding, over the window of %0d", PORT, frames, window_limit));
    if (beats > region_limit)
      fail($sformatf("pcs%0d_tx: %0d beats outstanding, over the region of %0d", PORT, beats, region_limit));
  endfunction

  // ANSWER TAG
  // An ANSWER returns the tag of the last good INIT that reached the block.
  // An INIT that arrives while an ANSWER is already on its way out may leave
  // that ANSWER with the tag of the INIT before it.
  int tag_last      = -1;
  int tag_before    = -1;
  int tag_last_at   = 0;
  int answers_seen  = 0;

  always @(posedge clk_near) begin
    bit rx_init;
    rx_init = pcs_rx_valid && pcs_rx_ready && pcs_rx_sop && pcs_rx_eop &&
              pcs_rx_data[3:0] == 4'(TYPE_CONTROL) && pcs_rx_data[5:4] == 2'(OP_INIT);
    if (rx_init) begin
      beat_queue_t frame;
      frame = '{pcs_rx_data};
      if (fcs_good(frame, int'(pcs_rx_len))) begin
        tag_before  = tag_last;
        tag_last    = int'(pcs_rx_data[31:20]);
        tag_last_at = port_cycle;
      end
    end
    if (pcs_tx_valid && pcs_tx_ready && pcs_tx_sop && pcs_tx_data[3:0] == 4'(TYPE_CONTROL) &&
        pcs_tx_data[5:4] == 2'(OP_ANSWER)) begin
      int tag;
      tag = int'(pcs_tx_data[31:20]);
      answers_seen++;
      if (tag != tag_last && !(tag == tag_before && port_cycle - tag_last_at < 64))
        fail($sformatf("pcs%0d_tx: ANSWER with tag %0d, the last INIT received carried %0d", PORT, tag, tag_last));
    end
  end

  // RATE HANDSHAKE
  realtime rate_ack_fall = 0;

  always @(posedge pcs_rate_ack) begin
    if (rst_far_n && !pcs_rate_req)
      fail($sformatf("pcs%0d_rate_ack rose without pcs%0d_rate_req", PORT, PORT));
    if (tx_in_frame)
      fail($sformatf("pcs%0d_rate_ack rose with a frame still in transmit", PORT));
  end

  // A positive lead raises the partner's request first, a negative one ours.
  task automatic rate_change_skewed(input bit half, input real partner_lead);
    @(posedge clk_near);
    #(DRIVE_DELAY);
    fork
      begin
        if (partner_lead > 0.0)
          #(partner_lead);
        pcs_rate_half = half;
        pcs_rate_req  = 1;
        rx_pause      = 1;
        wait (pcs_rate_ack);
        near_half = half;
        wait (near_is_half == half);
        @(posedge clk_near);
        #(DRIVE_DELAY);
        rx_pause     = 0;
        pcs_rate_req = 0;
        wait (!pcs_rate_ack);
        rate_ack_fall = $realtime;
      end
      begin
        if (partner_lead < 0.0)
          #(-partner_lead);
        partner_rate_half = half;
        partner_rate_req  = 1;
        wait (partner_rate_ack);
        #(DRIVE_DELAY);
        partner_rate_req = 0;
        wait (!partner_rate_ack);
      end
    join
  endtask

  task automatic rate_change(input bit half);
    rate_change_skewed(half, 0.0);
  endtask

  task automatic set_rate_level(input bit half);
    pcs_rate_half     = half;
    partner_rate_half = half;
    near_half         = half;
  endtask

  // RATE ACROSS A LINK RESET
  // The PHY takes its new level while the block's link is held in reset,
  // and the partner restarts at the same level. A frame that the reset cut
  // at pcs_tx is no longer in transmit.
  task automatic reset_rate_level(input bit half);
    set_rate_level(half);
    window_limit = half ? 128 : 256;
    region_limit = half ? 384 : 512;
    tx_in_frame  = 0;
  endtask

  task automatic rate_request_open(input bit half);
    @(posedge clk_near);
    #(DRIVE_DELAY);
    pcs_rate_half = half;
    pcs_rate_req  = 1;
  endtask

  // The request stays high until the block acknowledges it, and is then
  // lowered as in a plain rate change. It is lowered at the time limit too.
  task automatic rate_request_close(input real timeout_ns, output bit acked, output bit ended);
    realtime limit_time;
    limit_time = $realtime + timeout_ns;
    while (!pcs_rate_ack && $realtime < limit_time)
      @(posedge clk_near);
    acked = pcs_rate_ack;
    @(posedge clk_near);
    #(DRIVE_DELAY);
    pcs_rate_req = 0;
    while (pcs_rate_ack && $realtime < limit_time)
      @(posedge clk_near);
    ended = !pcs_rate_ack;
    if (acked && ended)
      rate_ack_fall = $realtime;
  endtask

  // Frames toward the block held at the far end, or left waiting at pcs_rx
  // while the block's ready is low
  task automatic rx_hold(input bit pause, input bit wait_ready);
    rx_pause              = pause;
    u_to_dut.keep_unready = wait_ready;
  endtask

  initial begin
    near_half         = 0;
    pcs_rate_req      = 0;
    pcs_rate_half     = 0;
    partner_rate_req  = 0;
    partner_rate_half = 0;
    rx_pause          = 0;
    last_ack_in       = 0;
  end

endmodule
