`timescale 1ns/1ps

module llr_partner
  import llr_tb_pkg::*;
#(
  parameter int PORT         = 0,
  parameter int REGION_BEATS = 1024   // replay storage at 200G, halved at 100G
) (
  input  logic         clk_link,
  input  logic         clk_client,
  input  logic         rst_client_n,
  input  logic         rst_link_n,

  // LINK SIDE
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [12:0]  tx_len,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [12:0]  rx_len,

  // RATE CHANGE
  input  logic         rate_req,
  input  logic         rate_half,
  output logic         rate_ack,
  output logic         clk_half,
  input  logic         clk_is_half,

  // CLIENT SIDE
  input  logic         c_tx_valid,
  output logic         c_tx_ready,
  input  logic [255:0] c_tx_data,
  input  logic         c_tx_sop,
  input  logic         c_tx_eop,
  input  logic [12:0]  c_tx_len,
  input  logic [2:0]   c_tx_tc,
  output logic [7:0]   c_tx_tc_ready,
  output logic         c_rx_valid,
  input  logic         c_rx_ready,
  output logic [255:0] c_rx_data,
  output logic         c_rx_sop,
  output logic         c_rx_eop,
  output logic [12:0]  c_rx_len,
  output logic [2:0]   c_rx_tc,
  output logic         c_rx_err,
  input  logic         c_credit_valid,
  input  logic [2:0]   c_credit_tc,
  input  logic [7:0]   c_credit_beats,

  // CONFIGURATION
  input  logic [15:0]  replay_timeout,
  input  logic [95:0]  limit_full,
  input  logic [95:0]  limit_half
);

  typedef enum int {ST_INIT, ST_ANSWER, ST_RUN} link_state_t;
  typedef enum int {RS_IDLE, RS_STOP, RS_SWITCH, RS_ACKED} rate_state_t;

  // LINK STATE
  link_state_t state = ST_INIT;
  bit          link_up = 0;
  bit          in_reset = 1;
  int          restarts = 0;
  int          own_tag = 0;                 // no reset, stepped by every reset of either pin
  int          answer_tag = 0;              // tag of the last INIT taken
  bit          answer_owed = 0;
  bit          answer_turn = 0;

  // TRANSMIT STATE
  link_frame   outstanding[$];
  int          send_index = 0;              // next entry of outstanding to send
  int          high_water = 0;              // entries sent at least once
  int          ack_base = 0;                // sequence number of outstanding[0]
  int          next_seq = 0;
  int          charged[8] = '{default: 0};
  int          credit_in[8] = '{default: 0};
  int          base_in[8] = '{default: 0};
  int          window = 0;
  int          buffer_beats = 0;
  int          limit[8] = '{default: 0};
  int          timer_count = 0;
  bit          timer_clear = 0;

  // RECEIVE STATE
  int          expected = 0;
  bit          ack_due = 0;
  bit          nack_due = 0;
  bit          nack_sent = 0;
  int          since_control = 0;
  int          freed[8] = '{default: 0};
  int          err_beats[8] = '{default: 0};
  int          good_beats[8] = '{default: 0};
  int          returned_max[8] = '{default: 0};
  int          base_out[8] = '{default: 0};
  link_frame   deliver_q[$];
  int          delivering_beat = 0;
  link_frame   rx_frame;
  bit          rx_active = 0;

  // RATE STATE
  rate_state_t rate_state = RS_IDLE;
  bit          rate_stop = 0;
  bit          rate_resize = 0;
  bit          rate_target = 0;
  bit          current_half = 0;

  // COUNTERS
  int          replays = 0;
  int          discards = 0;
  int          crc_errors = 0;
  int          bad_duplicates = 0;
  int          good_duplicates = 0;
  int          nacks_sent = 0;
  int          nacks_taken = 0;      // NACKs received from the block
  bit          nack_seen = 0;
  int          last_nack_in = 0;
  int          last_nack_ack = 0;
  int          nack_restarts = 0;

  // TRANSMIT PRESENTATION
  bit          tx_busy = 0;
  link_frame   tx_frame;
  int          tx_beat = 0;
  bit          tx_is_data = 0;
  bit          tx_is_replay = 0;
  bit          tx_cut = 0;

  function automatic int limit_of(logic [95:0] limits, int tc);
    return int'(limits[12*tc +: 12]);
  endfunction

  function automatic int outstanding_beats();
    int total;
    total = 0;
    foreach (outstanding[i])
      total += outstanding[i].beat.size();
    return total;
  endfunction

  function automatic int unsent_beats();
    int total;
    total = 0;
    for (int i = high_water; i < outstanding.size(); i++)
      total += outstanding[i].beat.size();
    return total;
  endfunction

  function automatic int available(int tc);
    return credit_available(limit[tc], charged[tc], credit_in[tc], base_in[tc]);
  endfunction

  function automatic bit replay_active();
    return (send_index < high_water) || (tx_busy && tx_is_data && tx_is_replay);
  endfunction

  function automatic logic [95:0] credit_field(bit run);
    logic [95:0] field;
    for (int c = 0; c < 8; c++)
      field[12*c +: 12] = run ? 12'(returned_max[c]) : 12'(base_out[c]);
    return field;
  endfunction

  // Bits 31:20 hold the NACK sequence in RUN and the restart tag in INIT and ANSWER
  function automatic int control_field(int op);
    if (op == OP_INIT)
      return own_tag;
    if (op == OP_ANSWER)
      return answer_tag;
    return nack_due ? expected : 0;
  endfunction

  function automatic void update_returned();
    for (int c = 0; c < 8; c++)
      if (freed[c] - err_beats[c] > returned_max[c])
        returned_max[c] = freed[c] - err_beats[c];
  endfunction

  // The rate after reset follows the level of rate_half
  function automatic void reset_rate();
    clk_half     = rate_half;
    current_half = rate_half;
    window       = rate_half ? 128 : 256;
    buffer_beats = rate_half ? REGION_BEATS / 2 : REGION_BEATS;
    for (int c = 0; c < 8; c++)
      limit[c] = rate_half ? limit_of(limit_half, c) : limit_of(limit_full, c);
    rate_state  = RS_IDLE;
    rate_stop   = 0;
    rate_resize = 0;
  endfunction

  // RESTART
  function automatic void restart();
    discards     += outstanding.size();
    outstanding.delete();
    send_index    = 0;
    high_water    = 0;
    ack_base      = 0;
    next_seq      = 0;
    expected      = 0;
    ack_due       = 0;
    nack_due      = 0;
    nack_sent     = 0;
    link_up       = 0;
    timer_clear   = 1;
    for (int c = 0; c < 8; c++) begin
      charged[c]   = 0;
      credit_in[c] = 0;
      base_out[c]  = good_beats[c] & 4095;
    end
    if (tx_busy && tx_is_data)
      tx_cut = 1;
    restarts++;
    port_restarts[PORT]++;
    note($sformatf("partner %0d restart %0d", PORT, restarts));
  endfunction

  // RETIREMENT AND REPLAY
  function automatic void take_ack(int ack);
    int count;
    count = seq_distance(ack, ack_base);
    if (count >= 2048)
      return;
    if (count > high_water) begin
      fail($sformatf("port %0d: ACK %0d covers frames the partner never sent (oldest %0d, sent %0d)",
                     PORT, ack, ack_base, high_water));
      return;
    end
    if (count == 0)
      return;
    repeat (count)
      void'(outstanding.pop_front());
    ack_base    = (ack_base + count) & 4095;
    high_water -= count;
    send_index  = (send_index > count) ? send_index - count : 0;
    timer_clear = 1;
    if (tx_busy && tx_is_data && tx_is_replay && high_water == 0 && send_index == 0)
      tx_cut = 1;
  endfunction

  function automatic void take_nack(int seq);
    int index;
    int current;
    index = seq_distance(seq, ack_base);
    if (index >= high_water)
      return;
    if (replay_active()) begin
      current = (tx_busy && tx_is_data) ? seq_distance(tx_frame.seq, ack_base) : send_index;
      if (current >= 2048 || index > current)
        return;
    end
    send_index  = index;
    timer_clear = 1;
    replays++;
  endfunction

  // RECEIVE
  function automatic void deliver(link_frame frame, bit err);
    link_frame copy;
    copy      = new;
    copy.beat = frame.beat;
    copy.len  = frame.len;
    copy.tc   = frame.tc;
    copy.err  = err;
    deliver_q.push_back(copy);
    if (err)
      err_beats[frame.tc] += frame.beat.size();
    else
      good_beats[frame.tc] += frame.beat.size();
    update_returned();
  endfunction

  function automatic void receive_data(link_frame frame, bit good);
    int distance;
    if (!good)
      crc_errors++;
    if (state == ST_INIT)
      return;
    if (state == ST_ANSWER) begin
      if (!good)
        return;
      state = ST_RUN;
    end
    distance = seq_distance(frame.seq, expected);
    if (distance == 0) begin
      if (good) begin
        deliver(frame, 0);
        expected  = (expected + 1) & 4095;
        ack_due   = 1;
        nack_due  = 0;
        nack_sent = 0;
      end else begin
        deliver(frame, 1);
        if (!nack_sent)
          nack_due = 1;
      end
    end else if (distance >= 2048) begin
      if (good) begin
        ack_due = 1;
        good_duplicates++;
      end else
        bad_duplicates++;
    end else if (good && !nack_sent) begin
      nack_due = 1;
    end
  endfunction

  function automatic void receive_control(link_frame frame);
    logic [255:0] beat;
    int           op;
    beat = frame.beat[0];
    op   = int'(beat[5:4]);
    if (beat[7] || beat[63:32] != 0 || beat[223:160] != 0)
      fail($sformatf("port %0d: control frame with reserved bits set: %h", PORT, beat[63:0]));
    if (op != OP_RUN && (beat[19:8] != 0 || beat[6]))
      fail($sformatf("port %0d: INIT or ANSWER carries an ACK or NACK", PORT));
    if (op == OP_INIT) begin
      restart();
      if (state == ST_RUN)
        state = ST_ANSWER;
      answer_tag    = int'(beat[31:20]);
      answer_owed   = 1;
      answer_turn   = 1;
      since_control = INIT_INTERVAL;
      for (int c = 0; c < 8; c++)
        base_in[c] = int'(beat[64 + 12*c +: 12]);
      return;
    end
    if (op == OP_ANSWER) begin
      // An ANSWER in INIT counts only with our own tag, since older ones can
      // answer an INIT sent before our last link reset.
      if (state == ST_RUN)
        return;
      if (state == ST_INIT && int'(beat[31:20]) != own_tag) begin
        note($sformatf("partner %0d drops an ANSWER with tag %0d, own tag %0d",
                       PORT, int'(beat[31:20]), own_tag));
        return;
      end
      state = ST_RUN;
      for (int c = 0; c < 8; c++)
        base_in[c] = int'(beat[64 + 12*c +: 12]);
      return;
    end
    if (op != OP_RUN) begin
      fail($sformatf("port %0d: control frame with op %0d", PORT, op));
      return;
    end
    if (state == ST_INIT)
      return;
    state = ST_RUN;
    take_ack(int'(beat[19:8]));
    if (beat[6]) begin
      nacks_taken++;
      if (nack_seen && int'(beat[31:20]) == last_nack_in && nack_restarts == restarts)
        fail($sformatf("port %0d: the block sent NACK(%0d) twice", PORT, last_nack_in));
      if (nack_seen && int'(beat[19:8]) == last_nack_ack && nack_restarts == restarts)
        fail($sformatf("port %0d: the block sent a second NACK while expecting %0d", PORT, last_nack_ack));
      nack_seen     = 1;
      last_nack_in  = int'(beat[31:20]);
      last_nack_ack = int'(beat[19:8]);
      nack_restarts = restarts;
      take_nack(int'(beat[31:20]));
    end
    for (int c = 0; c < 8; c++)
      credit_in[c] = int'(beat[64 + 12*c +: 12]);
    link_up = 1;
    for (int c = 0; c < 8; c++) begin
      int owed;
      owed = credit_outstanding(charged[c], credit_in[c], base_in[c]);
      if (owed < 0)
        fail($sformatf("port %0d class %0d: partner credit over-returned by %0d beats",
                       PORT, c, -owed));
      if (owed > 2047)
        fail($sformatf("port %0d class %0d: partner outstanding credit %0d", PORT, c, owed));
    end
  endfunction

  function automatic void receive_frame(link_frame frame);
    logic [63:0] header;
    int          kind;
    bit          good;
    header = frame.beat[0][63:0];
    kind   = int'(header[3:0]);
    good   = fcs_good(frame.beat, frame.len);
    if (kind == TYPE_CONTROL) begin
      if (good && frame.len == BEAT_BYTES)
        receive_control(frame);
      else
        crc_errors++;
    end else if (kind == TYPE_DATA) begin
      good = good && frame.len >= 64 && frame.len <= 4096;
      if (good && (header[7] || header[63:20] != 0))
        fail($sformatf("port %0d: data header with reserved bits set: %h", PORT, header));
      frame.tc  = int'(header[6:4]);
      frame.seq = int'(header[19:8]);
      receive_data(frame, good);
    end else begin
      crc_errors++;
    end
  endfunction

  // LINK CLOCK
  always @(posedge clk_link) begin
    bit in_reset_now;
    in_reset_now = !(rst_link_n && rst_client_n);
    if (in_reset_now) begin
      // The tag has no reset, so the power-up value is taken from the seed
      if (restarts == 0)
        own_tag = partner_tag_start[PORT];
      else if (!in_reset)
        own_tag = (own_tag + 1) & 4095;
      answer_owed = 0;
      in_reset  = 1;
      rx_active = 0;
      tx_busy   = 0;
      tx_cut    = 0;
      state     = ST_INIT;
      reset_rate();
      #(DRIVE_DELAY);
      rx_ready = 0;
      tx_valid = 0;
      tx_sop   = 0;
      tx_eop   = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        restart();
        state         = ST_INIT;
        since_control = INIT_INTERVAL;
      end
      since_control++;
      receive_step();
      rate_step();
      transmit_step();
    end
  end

  task automatic receive_step();
    if (!(rx_valid && rx_ready))
      return;
    if (rx_sop) begin
      if (rx_active)
        crc_errors++;
      rx_frame  = new;
      rx_frame.len = int'(rx_len);
      rx_active = 1;
    end else if (!rx_active) begin
      return;
    end
    rx_frame.beat.push_back(rx_data);
    if (rx_eop) begin
      rx_active = 0;
      receive_frame(rx_frame);
    end else if (rx_frame.beat.size() >= MAX_BEATS) begin
      rx_active = 0;
      crc_errors++;
    end
  endtask

  task automatic rate_step();
    case (rate_state)
      RS_IDLE: begin
        if (rate_req && !rate_ack) begin
          rate_state  = RS_STOP;
          rate_stop   = 1;
          rate_target = rate_half;
        end
      end
      RS_SWITCH: begin
        if (clk_is_half == rate_target) begin
          rate_state   = RS_ACKED;
          current_half = rate_target;
          rate_resize  = 1;
        end
      end
      RS_ACKED: begin
        if (!rate_req)
          rate_state = RS_IDLE;
      end
      default: ;
    endcase
    if (rate_resize && rate_state == RS_IDLE && outstanding.size() == 0 && !tx_busy) begin
      window       = current_half ? 128 : 256;
      buffer_beats = current_half ? REGION_BEATS / 2 : REGION_BEATS;
      for (int c = 0; c < 8; c++)
        limit[c] = current_half ? limit_of(limit_half, c) : limit_of(limit_full, c);
      rate_resize = 0;
      rate_stop   = 0;
      note($sformatf("partner %0d resized for %s", PORT, current_half ? "100G" : "200G"));
    end
  endtask

  task automatic transmit_step();
    bit           moved;
    bit           present;
    logic [255:0] data;
    bit           sop;
    bit           eop;
    int           len;
    moved = tx_valid && tx_ready;
    if (tx_busy && moved) begin
      if (tx_eop) begin
        tx_busy = 0;
        if (tx_cut) begin
          tx_cut = 0;
        end
      end else begin
        tx_beat++;
      end
    end

    // Hold a beat that has not moved
    if (tx_busy && tx_valid && !moved)
      return;

    present = 0;
    if (tx_busy) begin
      present = 1;
      data    = tx_frame.beat[tx_beat];
      eop     = (tx_beat == tx_frame.beat.size() - 1);
      if (tx_cut) begin
        data = ~data;
        eop  = 1;
      end
      sop = 0;
      len = tx_frame.len;
    end else if (rate_state == RS_STOP && send_index >= outstanding.size()) begin
      rate_state = RS_SWITCH;
      clk_half   = rate_target;
    end else if (rate_state != RS_SWITCH) begin
      select_frame();
      if (tx_busy) begin
        present = 1;
        data    = tx_frame.beat[0];
        sop     = 1;
        eop     = (tx_frame.beat.size() == 1);
        len     = tx_frame.len;
      end
    end

    #(DRIVE_DELAY);
    rx_ready = 1;
    rate_ack = (rate_state == RS_ACKED);
    tx_valid = present;
    if (present) begin
      tx_data = data;
      tx_sop  = sop;
      tx_eop  = eop;
      tx_len  = 13'(len);
    end else begin
      tx_sop = 0;
      tx_eop = 0;
    end
  endtask

  // Picks the next frame at a frame boundary: control, then replay, then new.
  task automatic select_frame();
    bit send_control;
    int op;
    send_control = 0;
    op           = OP_RUN;
    if (state != ST_RUN) begin
      if (since_control >= INIT_INTERVAL) begin
        send_control = 1;
        op           = OP_ANSWER;
        if (state == ST_INIT) begin
          if (!(answer_owed && answer_turn))
            op = OP_INIT;
          if (answer_owed)
            answer_turn = !answer_turn;
        end
      end
    end else if (nack_due || (ack_due && since_control >= ACK_INTERVAL) ||
                 since_control >= REFRESH_INTERVAL) begin
      send_control = 1;
    end
    if (send_control) begin
      tx_frame      = new;
      tx_frame.len  = BEAT_BYTES;
      tx_frame.beat.push_back(control_beat(op, (op == OP_RUN) && nack_due,
                                           (op == OP_RUN) ? expected : 0,
                                           control_field(op),
                                           credit_field(op == OP_RUN)));
      if (op == OP_RUN) begin
        if (nack_due)
          nacks_sent++;
        nack_sent = nack_sent || nack_due;
        nack_due  = 0;
        ack_due   = 0;
      end
      since_control = 0;
      tx_busy       = 1;
      tx_beat       = 0;
      tx_is_data    = 0;
      tx_is_replay  = 0;
      tx_cut        = 0;
      return;
    end
    if (state != ST_RUN || send_index >= outstanding.size())
      return;
    tx_frame     = outstanding[send_index];
    tx_is_replay = (send_index < high_water);
    send_index++;
    if (send_index > high_water)
      high_water = send_index;
    tx_busy    = 1;
    tx_beat    = 0;
    tx_is_data = 1;
    tx_cut     = 0;
  endtask

  // CLIENT TRANSMIT
  link_frame accepting;
  bit        client_in_frame = 0;
  bit        client_discard = 0;
  bit        admit_open = 0;

  // admit_open follows a restart only at the next client edge, so link_up
  // closes admission at once.
  assign c_tx_ready = rst_client_n && !in_reset &&
                      (client_in_frame ||
                       (admit_open && link_up && outstanding_beats() + beats_of(int'(c_tx_len)) <= buffer_beats));

  always @(posedge clk_client) begin
    logic [7:0] ready_next;
    if (!rst_client_n) begin
      client_in_frame = 0;
      admit_open      = 0;
      timer_count     = 0;
      for (int c = 0; c < 8; c++) begin
        freed[c]        = 0;
        err_beats[c]    = 0;
        good_beats[c]   = 0;
        returned_max[c] = 0;
      end
      deliver_q.delete();
      outstanding.delete();
      send_index      = 0;
      high_water      = 0;
      replays         = 0;
      discards        = 0;
      crc_errors      = 0;
      #(DRIVE_DELAY);
      c_tx_tc_ready = '0;
    end else begin
      if (c_tx_valid && c_tx_ready) begin
        if (c_tx_sop) begin
          int beats;
          beats            = beats_of(int'(c_tx_len));
          accepting        = new;
          accepting.len    = int'(c_tx_len);
          accepting.tc     = int'(c_tx_tc);
          accepting.seq    = next_seq;
          next_seq         = (next_seq + 1) & 4095;
          client_in_frame  = 1;
          client_discard   = 0;
          if (available(accepting.tc) < beats)
            fail($sformatf("port %0d: far switch core started class %0d with %0d beats and %0d available",
                           PORT, accepting.tc, beats, available(accepting.tc)));
          charged[accepting.tc] = (charged[accepting.tc] + beats) & 4095;
        end
        if (client_in_frame) begin
          accepting.beat.push_back(c_tx_data);
          if (c_tx_eop) begin
            client_in_frame = 0;
            if (client_discard) begin
              discards++;
            end else begin
              accepting.beat[0][63:0] = data_header(accepting.tc, accepting.seq);
              accepting.beat = with_fcs(accepting.beat, accepting.len);
              outstanding.push_back(accepting);
            end
          end
        end
      end

      // Replay timer
      if (timer_clear || high_water == 0) begin
        timer_count = 0;
        timer_clear = 0;
      end else begin
        timer_count++;
        if (timer_count >= int'(replay_timeout)) begin
          timer_count = 0;
          send_index  = 0;
          replays++;
        end
      end

      admit_open = (state == ST_RUN) && link_up && !rate_stop &&
                   (outstanding.size() < window) &&
                   (unsent_beats() < 2 * MAX_BEATS);
      for (int c = 0; c < 8; c++)
        ready_next[c] = link_up && (available(c) >= TC_READY_MARGIN);
      #(DRIVE_DELAY);
      c_tx_tc_ready = ready_next;
    end
  end

  // CLIENT RECEIVE

  always @(posedge clk_client) begin
    bit           present;
    logic [255:0] data;
    bit           sop;
    bit           eop;
    bit           stalled;
    stalled = c_rx_valid && !c_rx_ready;
    if (!rst_client_n) begin
      delivering_beat = 0;
      #(DRIVE_DELAY);
      c_rx_valid     = 0;
    end else begin
      if (c_credit_valid) begin
        freed[c_credit_tc] += int'(c_credit_beats);
        update_returned();
      end
      if (c_rx_valid && c_rx_ready) begin
        if (c_rx_eop) begin
          void'(deliver_q.pop_front());
          delivering_beat = 0;
        end else begin
          delivering_beat++;
        end
      end
      present = 0;
      if (!stalled && deliver_q.size() > 0) begin
        present = 1;
        data    = deliver_q[0].beat[delivering_beat];
        sop     = (delivering_beat == 0);
        eop     = (delivering_beat == deliver_q[0].beat.size() - 1);
      end
      if (stalled)
        present = 1;
      #(DRIVE_DELAY);
      if (present && !stalled) begin
        c_rx_data = data;
        c_rx_sop  = sop;
        c_rx_eop  = eop;
        c_rx_len  = 13'(deliver_q[0].len);
        c_rx_tc   = 3'(deliver_q[0].tc);
        c_rx_err  = eop && deliver_q[0].err;
      end
      c_rx_valid = present;
    end
  end

  initial begin
    clk_half      = 0;
    rate_ack      = 0;
    tx_valid      = 0;
    tx_sop        = 0;
    tx_eop        = 0;
    tx_data       = '0;
    tx_len        = '0;
    rx_ready      = 0;
    c_rx_valid    = 0;
    c_rx_sop      = 0;
    c_rx_eop      = 0;
    c_rx_err      = 0;
    c_rx_data     = '0;
    c_rx_len      = '0;
    c_rx_tc       = '0;
    c_tx_tc_ready = '0;
    state         = ST_INIT;
    rate_state    = RS_IDLE;
  end

endmodule
