// Replay engine and frame table of one port.
module port_replay #(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    slot,

  // PARTITION
  input  logic [11:0]   ack_seq,
  input  logic          nack_valid,
  input  logic [11:0]   nack_seq,
  input  logic          link_init,
  input  logic          link_up,
  input  logic          port_rst_n,       // rst_portN_n synchronized, for the latency check
  input  logic [3:0]    tx_free,
  input  logic          tx_write,

  // CONFIGURATION
  input  logic [15:0]   replay_timeout,
  input  logic          rows_half,

  // ADMISSION
  input  logic [11:0]   accepted_seq,
  input  logic [11:0]   end_seq,
  input  logic [8:0]    fill,
  input  logic          admission_stopped,
  input  logic          table_write,
  input  logic [7:0]    table_index,
  input  logic [31:0]   table_entry,
  output logic          hold,
  output logic          restart,
  output logic [11:0]   oldest_seq,
  output logic [8:0]    oldest_start,
  output logic          window_empty,

  // STAGING
  input  logic [3:0]    entry_free,       // staging entries idle next cycle
  input  logic          cut_busy_next,
  input  logic          flushing_next,
  input  logic          flush_done,
  output logic          flushing_north,   // copy of the staging flush register
  output logic [3:0]    room,             // staging entries idle this cycle
  output logic          cut_request,
  output logic          read_issue,
  output logic [8:0]    read_row,
  output logic          read_sop,
  output logic          read_eop,
  output logic [12:0]   read_len,
  output logic [2:0]    read_tc,
  output logic [11:0]   read_seq,

  // STATUS
  output logic          replay_active,
  output logic          evt_replay,
  output logic [8:0]    discard_frames
);

  localparam logic [1:0] PORT_INDEX = 2'(PORT);

  logic [1:0]   issue_bank;
  logic [1:0]   issue_bank_next;
  logic [8:0]   last_beat;              // highest beat offset of the region

  // STAGING STATE
  logic         cut_busy;               // copy of the staging cut or flush
  logic         room_own;               // the entry of this cycle's bank is idle
  logic         issued;                 // read issue of the previous cycle
  logic         stopped_before;         // admission stopped in the previous cycle
  logic         staging_empty;
  logic         covered;                // every frame acknowledged in the previous cycle
  logic         fifo_room;              // the TX FIFO had a free entry in the previous cycle
  logic         fifo_written;           // the TX FIFO took a beat in the previous cycle
  logic         cut_any;
  logic         flushed;                // flush done, and no newer cut waiting

  // ACK AND NACK REGISTERS
  logic [11:0]  ack_q;
  logic         nack_q;
  logic [11:0]  nack_seq_q;
  logic [11:0]  ack_ahead;
  logic [11:0]  ack_behind;
  logic         ack_ok;
  logic         all_acked;
  logic [11:0]  ack_end;                // end_seq when the ACK was registered
  logic         ack_covers;             // the ACK retires every frame complete when it came
  logic [11:0]  oldest_next;

  // REPLAY STATE
  logic         active;
  logic         request_pending;
  logic [11:0]  request_seq;
  logic         started;                // this replay has read the frame table
  logic         cutting;
  logic         restart_pending;
  logic         link_wait;
  logic         link_open;
  logic [11:0]  next_read_seq;
  logic [11:0]  replay_seq;             // frame whose beats are being read

  logic [11:0]  nack_from_oldest;
  logic [11:0]  nack_to_end;
  logic [11:0]  nack_to_replay;
  logic [11:0]  nack_to_request;
  logic         nack_outstanding;
  logic         nack_restarts;
  logic         nack_earlier;
  logic         nack_take;

  logic [15:0]  timer;
  logic         timer_fire;
  logic         take_request;
  logic [11:0]  take_seq;
  logic         take_retired;
  logic         replay_end;             // a covering ACK ends a replay that has read nothing

  // ACK AGAINST THE REPLAY
  logic [11:0]  nack_gap;
  logic [11:0]  request_gap;
  logic [11:0]  read_gap;
  logic         nack_retired;
  logic         request_retired;
  logic         read_passed;
  logic         read_ahead;             // the ACK retires the frame read now, or the next one
  logic         read_retired;           // set a cycle later, with the landing dropped
  logic         read_restart;

  // FRAME TABLE PORT
  logic         start_read;
  logic         prefetch_read;
  logic         retire_read;
  logic         table_ce;
  logic [7:0]   table_addr;
  logic [31:0]  table_word;
  logic         replay_landing;
  logic         retire_landing;
  logic [11:0]  landing_seq;
  logic [11:0]  start_seq;
  logic [7:0]   landing_beats;

  // DESCRIPTORS
  logic         cur_valid;
  logic [8:0]   cur_addr;
  logic [7:0]   cur_remain;
  logic         cur_first;
  logic [12:0]  cur_len;
  logic [2:0]   cur_tc;
  logic [11:0]  cur_seq;
  logic         nxt_valid;
  logic [8:0]   nxt_addr;
  logic [7:0]   nxt_beats;
  logic [12:0]  nxt_len;
  logic [2:0]   nxt_tc;
  logic [11:0]  nxt_seq;
  logic         cur_last;
  logic         cur_free;
  logic         landing_keep;

  assign last_beat = rows_half ? 9'd383 : 9'd511;

  // BANK SLOT
  assign issue_bank_next = rst_n ? slot + PORT_INDEX + 2'd1 : PORT_INDEX;

  // Staging holds an equal copy south of the macro row on purpose, so this one
  // carries keep to stop synthesis merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    issue_bank <= issue_bank_next;
  end

  // STAGING COPIES
  // The read issue is formed from these registers alone, so it leaves the north
  // band early enough for the run to the bank's access stage. The
  // entry view leaves out the previous cycle's issue, which is exact for the
  // entry of this cycle's slot because the slot has moved on since.
  // Admission reads the flush and the entry view from here as well. The flush
  // register in staging holds the same value south of the macro row, so this
  // copy carries keep.
  (* keep *)
  always_ff @(posedge clk) begin
    flushing_north <= flushing_next;
  end

  always_ff @(posedge clk) begin
    cut_busy       <= cut_busy_next;
    room           <= entry_free;
    room_own       <= entry_free[issue_bank_next];
    issued         <= read_issue;
    stopped_before <= admission_stopped;
    fifo_room      <= (tx_free != 4'd0);
    fifo_written   <= tx_write;
  end

  // The entries are empty when none was busy at the end of the previous cycle
  // and none took a beat in it. A stopped admission loads nothing.
  assign staging_empty = (room == 4'hF) & !issued & stopped_before;

  // ACK RETIREMENT
  // An ACK is taken only when it lies between the oldest frame and the last
  // complete one, so a stale value from an earlier epoch is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q      <= 12'd0;
      ack_end    <= 12'd0;
      nack_q     <= 1'b0;
      nack_seq_q <= 12'd0;
    end else begin
      ack_q      <= ack_seq;
      ack_end    <= end_seq;
      nack_q     <= nack_valid;
      nack_seq_q <= nack_seq;
    end
  end

  assign ack_ahead  = ack_q - oldest_seq;
  assign ack_behind = end_seq - ack_q;
  assign ack_ok     = !ack_ahead[11] & !ack_behind[11] & (ack_ahead != 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      oldest_seq <= 12'd0;
    end else if (ack_ok) begin
      oldest_seq <= ack_q;
    end
  end

  assign oldest_next  = ack_ok ? ack_q : oldest_seq;
  assign all_acked    = (oldest_seq == end_seq);
  assign window_empty = (oldest_seq == accepted_seq);

  // A replay stops on the registered ACK itself, a cycle before the oldest
  // frame moves. The ACK is judged against the frames that were complete when
  // it came, so an eop accepted in the meantime does not keep the replay going.
  assign ack_covers = ack_ok & (ack_q == ack_end);

  // OLDEST FRAME START
  // Read lazily from the frame table. A stale start belongs to an older frame,
  // so the space it leaves free is never more than the real space.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      oldest_start <= 9'd0;
      start_seq    <= 12'd0;
    end else if (window_empty) begin
      oldest_start <= fill;
      start_seq    <= accepted_seq;
    end else if (retire_landing) begin
      oldest_start <= table_word[8:0];
      start_seq    <= landing_seq;
    end
  end

  // NACK CHECKS
  assign nack_from_oldest = nack_seq_q - oldest_seq;
  assign nack_to_end      = end_seq + ~nack_seq_q;
  assign nack_to_replay   = replay_seq - nack_seq_q;
  assign nack_to_request  = request_seq - nack_seq_q;
  assign nack_outstanding = !nack_from_oldest[11] & !nack_to_end[11];
  assign nack_restarts    = !nack_to_replay[11];
  assign nack_earlier     = !nack_to_request[11] & (nack_to_request != 12'd0);

  assign nack_take = nack_q & nack_outstanding & link_open & !cutting &
                     (!active | (request_pending ? nack_earlier : nack_restarts));

  // REPLAY TIMER
  always_ff @(posedge clk) begin
    if (!rst_n || active || ack_ok || all_acked || !link_open) begin
      timer <= 16'd0;
    end else if (!timer_fire) begin
      timer <= timer + 16'd1;
    end
  end

  assign timer_fire = (timer == replay_timeout);

  assign take_request = nack_take | (timer_fire & !active & !all_acked & link_open);
  assign take_seq     = nack_take ? nack_seq_q : oldest_seq;

  // RETIRED START AND NEXT FRAME
  // The frame a replay starts from, and the next frame it reads, follow the
  // ACK of the same cycle, so the frame table is never read for a frame that
  // the oldest one has passed. Every frame named here lies in the window, so
  // the ACK has retired it when their difference is 1 to 2,047.
  // A table read of a frame that the ACK of the same cycle retires is dropped
  // when it lands, since core_ack_seq showed that ACK a cycle earlier. The
  // replay then starts again from the oldest frame left, as it does when its
  // next frame is retired, because the staging entries must drain before a
  // read that does not follow on in the region.
  assign nack_gap    = ack_q - nack_seq_q;
  assign request_gap = ack_q - request_seq;
  assign read_gap    = ack_q - next_read_seq;

  assign nack_retired     = !nack_gap[11] & (nack_gap != 12'd0);
  assign request_retired  = ack_ok & !request_gap[11] & (request_gap != 12'd0);
  assign read_passed      = ack_ok & !read_gap[11] & (read_gap != 12'd0);

  assign take_retired = ack_ok & (!nack_take | nack_retired);
  assign read_ahead   = start_read ? request_retired : read_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_retired <= 1'b0;
    end else begin
      read_retired <= read_ahead;
    end
  end

  assign read_restart = read_retired & active & !request_pending & !cutting;

  // LINK RESTART
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      link_wait       <= 1'b0;
      link_open       <= 1'b0;
      discard_frames  <= 9'd0;
    end else begin
      if (link_init) begin
        restart_pending <= 1'b1;
      end else if (flushed) begin
        restart_pending <= 1'b0;
      end

      if (link_init) begin
        link_wait <= 1'b1;
      end else if (!link_up) begin
        link_wait <= 1'b0;
      end

      link_open      <= link_up & !link_wait & !restart_pending & !link_init;
      discard_frames <= 9'(accepted_seq - oldest_seq);
    end
  end

  assign restart = restart_pending & flushed;

  // REPLAY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      request_pending <= 1'b0;
      request_seq     <= 12'd0;
      cutting         <= 1'b0;
    end else begin
      if (cut_any) begin
        request_pending <= 1'b0;
        cutting         <= 1'b1;
      end else if (cutting && flushed) begin
        active  <= 1'b0;
        cutting <= 1'b0;
      end else if (replay_end) begin
        active          <= 1'b0;
        request_pending <= 1'b0;
      end else if (take_request) begin
        active          <= 1'b1;
        request_pending <= 1'b1;
        request_seq     <= take_retired ? ack_q : take_seq;
      end else if (read_restart) begin
        request_pending <= 1'b1;
        request_seq     <= oldest_next;
      end else if (start_read) begin
        request_pending <= 1'b0;
      end else if (request_pending && request_retired) begin
        request_seq <= ack_q;
      end else if (active && !cutting && !request_pending && !cur_valid && !nxt_valid &&
                   !replay_landing && next_read_seq == end_seq && staging_empty) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      started <= 1'b0;
    end else if (start_read) begin
      started <= 1'b1;
    end
  end

  // CUT REQUEST
  // Every cut goes through the staging flush, which also clears an idle port.
  // The staging side takes a link restart from the partition itself, and takes
  // either request a cycle late, so a flush that completes in the cycle of a
  // new request belongs to an older one and is not taken as its answer. The
  // ACK compares are registered first, which stops a replay one cycle later
  // and keeps them off the path across the macro row.
  // Only a replay that has read the frame table is cut. Admission was stopped
  // at a frame boundary for that read and stays stopped until the replay
  // ends, so the flush never meets a new frame. A replay still waiting may
  // have a new frame in admission, including a sop taken in the cycle after
  // the request, and it ends without a cut.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      covered <= 1'b0;
    end else begin
      covered <= all_acked | ack_covers;
    end
  end

  assign cut_request = active & covered & !cutting & started;
  assign replay_end  = active & covered & !cutting & !started;
  assign cut_any     = link_init | cut_request;
  assign flushed     = flush_done & !cut_any;

  assign hold          = active | restart_pending | !link_open;
  assign replay_active = active;
  assign evt_replay    = take_request & !(active & request_pending) & !cut_any;

  // FRAME TABLE ACCESS
  // The first read of a replay waits for empty staging entries and a free TX
  // FIFO entry, which bounds the path from this read to the FIFO write. The
  // free count is taken from the previous cycle, when no beat was written in
  // it, because the count can then only have grown.
  assign start_read = active & request_pending & !cutting & !covered & !nack_q & admission_stopped &
                      staging_empty & !cut_busy & fifo_room & !fifo_written & !table_write &
                      !cur_valid & !replay_landing;

  assign prefetch_read = active & !request_pending & !cutting & !nxt_valid & !replay_landing &
                         cur_valid & (next_read_seq != end_seq) & !table_write & !read_retired;

  assign retire_read = !window_empty & (start_seq != oldest_seq) & !table_write &
                       !start_read & !prefetch_read & !retire_landing;

  assign table_ce   = table_write | start_read | prefetch_read | retire_read;
  assign table_addr = table_write ? table_index :
                      start_read ? request_seq[7:0] :
                      prefetch_read ? next_read_seq[7:0] : oldest_seq[7:0];

  sram_256x32 u_frame_table (
    .clk     (clk),
    .ce_in   (table_ce),
    .we_in   (table_write),
    .addr_in (table_addr),
    .wd_in   (table_entry),
    .rd_out  (table_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_landing <= 1'b0;
      retire_landing <= 1'b0;
      next_read_seq  <= 12'd0;
    end else begin
      replay_landing <= start_read | prefetch_read;
      retire_landing <= retire_read;
      if (start_read) begin
        next_read_seq <= request_seq + 12'd1;
      end else if (prefetch_read) begin
        next_read_seq <= next_read_seq + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      landing_seq <= request_seq;
    end else if (prefetch_read) begin
      landing_seq <= next_read_seq;
    end else if (retire_read) begin
      landing_seq <= oldest_seq;
    end
  end

  // READ ISSUE
  // Beats of a frame sit in consecutive banks and the port's slots rotate the
  // same way, so once the first beat has its slot the rest follow every cycle.
  assign read_issue = cur_valid & (cur_addr[1:0] == issue_bank) & room_own & !flushing_north;
  assign read_row   = {PORT_INDEX, cur_addr[8:2]};
  assign read_sop   = cur_first;
  assign read_eop   = (cur_remain == 8'd1);
  assign read_len   = cur_len;
  assign read_tc    = cur_tc;
  assign read_seq   = cur_seq;

  assign cur_last      = read_issue & (cur_remain == 8'd1);
  assign cur_free      = !cur_valid | cur_last;
  assign landing_keep  = replay_landing & !request_pending & !cutting & !flushing_north & !read_retired;
  assign landing_beats = table_word[23:16] + {7'd0, (table_word[15:11] != 5'd0)};

  // DESCRIPTORS
  always_ff @(posedge clk) begin
    if (!rst_n || flushing_north || (request_pending && !cur_valid)) begin
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
    end else begin
      if (cur_free) begin
        cur_valid <= !request_pending & !cutting & (nxt_valid | landing_keep);
      end
      if (request_pending || cutting) begin
        nxt_valid <= 1'b0;
      end else if (cur_free) begin
        nxt_valid <= landing_keep & nxt_valid;
      end else if (landing_keep) begin
        nxt_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_free && nxt_valid) begin
      cur_addr   <= nxt_addr;
      cur_remain <= nxt_beats;
      cur_first  <= 1'b1;
      cur_len    <= nxt_len;
      cur_tc     <= nxt_tc;
      cur_seq    <= nxt_seq;
    end else if (cur_free && landing_keep) begin
      cur_addr   <= table_word[8:0];
      cur_remain <= landing_beats;
      cur_first  <= 1'b1;
      cur_len    <= table_word[23:11];
      cur_tc     <= table_word[26:24];
      cur_seq    <= landing_seq;
    end else if (read_issue) begin
      cur_addr   <= (cur_addr == last_beat) ? 9'd0 : cur_addr + 9'd1;
      cur_remain <= cur_remain - 8'd1;
      cur_first  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (landing_keep && !(cur_free && !nxt_valid)) begin
      nxt_addr  <= table_word[8:0];
      nxt_beats <= landing_beats;
      nxt_len   <= table_word[23:11];
      nxt_tc    <= table_word[26:24];
      nxt_seq   <= landing_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seq <= 12'd0;
    end else if (start_read) begin
      replay_seq <= request_seq;
    end else if (cur_free && (nxt_valid || landing_keep)) begin
      replay_seq <= nxt_valid ? nxt_seq : landing_seq;
    end
  end

  // REPLAY LATENCY
  // From the frame-table read that starts a replay to the first TX FIFO write,
  // at most 8 core cycles, unless an ACK ends the replay first, with or without
  // a cut, or drops the frame read and starts the replay again. A port reset or
  // a link restart between the read and the check exempts it, because the TX
  // FIFO can go into reset before the restart reaches here.
  logic served;
  logic link_reset;

  assign served     = tx_write | !active | cut_request | read_restart;
  assign link_reset = link_init | !port_rst_n;

  property replay_latency;
    @(posedge clk) disable iff (!rst_n)
      $past(start_read, 8) &
      !(link_reset | $past(link_reset, 1) | $past(link_reset, 2) | $past(link_reset, 3) |
        $past(link_reset, 4) | $past(link_reset, 5) | $past(link_reset, 6) | $past(link_reset, 7) |
        $past(link_reset, 8))
      |-> (served | $past(served, 1) | $past(served, 2) | $past(served, 3) |
           $past(served, 4) | $past(served, 5) | $past(served, 6) | $past(served, 7));
  endproperty

  assert property (replay_latency);

  // TABLE READS AND CUTS
  // The frame table is read only for outstanding frames, and a flush other
  // than a link restart never meets a frame in admission.
  logic [11:0] read_from_oldest;

  assign read_from_oldest = (start_read ? request_seq : next_read_seq) - oldest_seq;

  property read_outstanding;
    @(posedge clk) disable iff (!rst_n)
      (start_read | prefetch_read) |-> (read_from_oldest < 12'(end_seq - oldest_seq));
  endproperty

  property flush_outside_frame;
    @(posedge clk) disable iff (!rst_n)
      (flushing_north & !restart_pending) |-> (accepted_seq == end_seq);
  endproperty

  assert property (read_outstanding);
  assert property (flush_outside_frame);

endmodule
