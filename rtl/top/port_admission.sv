// Admission of new frames from the switch core for one port.
module port_admission #(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  // SWITCH CORE
  input  logic          sw_tx_valid,
  output logic          sw_tx_ready,
  input  logic [255:0]  sw_tx_data,
  input  logic          sw_tx_sop,
  input  logic          sw_tx_eop,
  input  logic [12:0]   sw_tx_len,
  input  logic [2:0]    sw_tx_tc,
  output logic [7:0]    sw_tx_tc_ready,
  input  logic          pin_take,         // beat moved at the swN_tx pins
  input  logic          pin_sop,
  input  logic          pin_eop,
  input  logic [2:0]    pin_tc,

  // CREDITS AND RATE
  input  logic [95:0]   limit_full,
  input  logic [95:0]   limit_half,
  input  logic [95:0]   credit_ret,
  input  logic          rows_half,
  input  logic          resize,
  input  logic          rescale_busy,

  // CONTROL
  input  logic          link_up,
  input  logic          hold,             // no new frame may start
  input  logic          restart,
  input  logic [11:0]   oldest_seq,
  input  logic [8:0]    oldest_start,

  // STAGING
  input  logic [3:0]    room,             // staging entries idle this cycle
  input  logic          staging_empty,
  input  logic          flushing,         // staging flush, registered north of the macro row
  output logic          load_open,        // the staging side accepts an offered beat
  output logic [1:0]    load_index,
  output logic [6:0]    load_row,         // row within the port's region
  output logic [255:0]  load_data,
  output logic          load_sop,
  output logic          load_eop,
  output logic [12:0]   load_len,
  output logic [2:0]    load_tc,
  output logic [11:0]   load_seq,

  // FRAME TABLE WRITE
  output logic          table_write,
  output logic [7:0]    table_index,
  output logic [31:0]   table_entry,

  // STATUS
  output logic [11:0]   accepted_seq,     // next sequence number to assign
  output logic [11:0]   end_seq,          // frames before this one have their eop accepted
  output logic [8:0]    fill,             // next beat offset in the region
  output logic          stopped,          // at a frame boundary with ready low
  output logic          idle
);

  localparam logic [1:0] PORT_INDEX = 2'(PORT);

  logic         ready;
  logic         in_frame;
  logic         pin_open;               // frame open at the swN_tx pins
  logic         held_valid;             // sop in the boundary buffer, not yet taken
  logic [2:0]   held_tc;
  logic         drop;                   // tail of a frame cut by a restart
  logic         tail;                   // a beat of that tail has moved

  logic         accept;
  logic         load_valid;
  logic         keep;
  logic         in_frame_next;
  logic         drop_next;
  logic         tail_next;
  logic         abandon;
  logic         drop_ready;
  logic [7:0]   beats_in;
  logic [8:0]   last_beat;              // highest beat offset of the region
  logic [8:0]   fill_step;

  logic [2:0]   table_tc;
  logic [12:0]  table_len;
  logic [8:0]   table_start;

  logic [95:0]  limit;
  logic [11:0]  charged [8];
  logic [11:0]  charged_sum;
  logic [95:0]  returned;
  logic [11:0]  available [8];
  logic [7:0]   class_ok;
  logic [7:0]   class_wide;
  logic         credit_fast;
  logic [7:0]   tc_ready;

  logic [9:0]   region;
  logic [9:0]   distance;
  logic [9:0]   span;
  logic [9:0]   used;
  logic [9:0]   free_beats;
  logic [9:0]   free_q;
  logic         space_fast;

  logic [11:0]  window_count;
  logic [8:0]   window;
  logic         window_ok0;
  logic         window_ok1;
  logic         window_ok;

  logic         capture_valid;
  logic [2:0]   capture_tc;
  logic [7:0]   capture_beats;
  logic [11:0]  capture_available;
  logic         slow_ok;
  logic         admit_ok;
  logic         beat_room;

  // The boundary buffer follows the link state a cycle late, so admission
  // takes nothing from it once core_link_up has fallen.
  assign sw_tx_ready = ready & link_up;

  // The flags leave for the switch core, so they are ANDed with the
  // synchronized reset, which asserts at once. Each flag alone would stay high
  // until the next edge.
  assign sw_tx_tc_ready = tc_ready & {8{rst_n}};

  // ACCEPT
  assign accept        = sw_tx_valid & sw_tx_ready;
  assign keep          = !drop & !flushing;
  assign load_valid    = accept & keep;
  assign load_open     = ready & keep;
  assign in_frame_next = !link_up ? pin_open : accept ? !sw_tx_eop : (in_frame & !abandon);
  assign drop_next     = in_frame_next & (drop | flushing | !link_up);
  assign beats_in      = sw_tx_len[12:5] + {7'd0, (sw_tx_len[4:0] != 5'd0)};

  // TAIL OF A CUT FRAME
  // The switch core may finish a frame that a restart cut, or give it up in
  // its own reset and start again with a sop. Ready is raised only for a
  // waiting beat without sop, and a sop that meets the tail ends it, so the
  // tail is dropped and a new frame goes through admission. The boundary
  // buffer is emptied while the link is down, so the stream then resumes where
  // the pins stand, and a frame open there is the tail.
  assign abandon    = drop & sw_tx_valid & sw_tx_sop & !accept;
  assign tail_next  = drop_next & link_up & (tail | accept);
  assign drop_ready = tail_next | (sw_tx_valid & !sw_tx_sop & !accept);

  // The 100G region of 96 rows is not a power of two, so the offset wraps on
  // a compare. Every region is a whole number of rows, so the low two bits
  // step by one across the wrap as well.
  assign last_beat = rows_half ? 9'd383 : 9'd511;
  assign fill_step = (fill == last_beat) ? 9'd0 : fill + 9'd1;

  assign load_index = fill[1:0];
  assign load_row   = fill[8:2];
  assign load_data  = sw_tx_data;
  assign load_sop   = sw_tx_sop;
  assign load_eop   = sw_tx_eop;
  assign load_len   = sw_tx_len;
  assign load_tc    = sw_tx_tc;
  assign load_seq   = accepted_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_open <= 1'b0;
    end else if (pin_take) begin
      pin_open <= !pin_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      drop         <= 1'b0;
      tail         <= 1'b0;
      accepted_seq <= 12'd0;
      end_seq      <= 12'd0;
      fill         <= 9'd0;
    end else begin
      in_frame <= in_frame_next;
      drop     <= drop_next;
      tail     <= tail_next;

      if (restart) begin
        accepted_seq <= 12'd0;
        end_seq      <= 12'd0;
      end else if (load_valid) begin
        if (sw_tx_sop) begin
          accepted_seq <= accepted_seq + 12'd1;
        end
        if (sw_tx_eop) begin
          end_seq <= end_seq + 12'd1;
        end
      end

      if (restart || resize) begin
        fill <= 9'd0;
      end else if (load_valid) begin
        fill <= fill_step;
      end
    end
  end

  // FRAME TABLE ENTRY
  // The port index and the unused bits of the entry are constants and take no
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= load_valid & sw_tx_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && sw_tx_sop) begin
      table_index <= accepted_seq[7:0];
      table_tc    <= sw_tx_tc;
      table_len   <= sw_tx_len;
      table_start <= fill;
    end
  end

  assign table_entry = {5'd0, table_tc, table_len, PORT_INDEX, table_start};

  // LIMITS IN FORCE
  // Frozen during a rate change and reloaded at the resize, so a limit written
  // meanwhile applies only when its own rate is set.
  // The rows share one enable, so synthesis builds a single 96-bit register.
  // It is declared as one here to keep the RTL's register names in the netlist.
  always_ff @(posedge clk) begin
    if (!rst_n || !rescale_busy || resize) begin
      limit <= rows_half ? limit_half : limit_full;
    end
  end

  // CREDIT PER CLASS
  // A frame is charged at the edge at which admission takes its sop. The sop
  // comes from the boundary buffer's register, so the adder has the cycle.
  assign charged_sum = charged[sw_tx_tc] + {4'd0, beats_in};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n || restart) begin
        charged[c] <= 12'd0;
      end else if (load_valid && sw_tx_sop && sw_tx_tc == 3'(c)) begin
        charged[c] <= charged_sum;
      end
    end
  end

  // Returned credit is registered where it arrives from the partition, so the
  // adders start at a register north of the macro row. A return is then
  // counted one cycle late, which can only hold credit back.
  always_ff @(posedge clk) begin
    returned <= credit_ret;
  end

  // Available credit is signed, because a resize to lower limits can leave it negative.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      available[c]  = limit[12*c +: 12] - charged[c] + returned[12*c +: 12];
      class_ok[c]   = !available[c][11] && available[c][10:0] >= 11'd131;
      class_wide[c] = !available[c][11] && available[c][10:8] != 3'd0;
    end
  end

  // SOP IN THE BOUNDARY BUFFER
  // The buffer holds at most one sop that admission has not taken, since a
  // frame has at least two beats.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      held_valid <= 1'b0;
    end else if (pin_take && pin_sop) begin
      held_valid <= 1'b1;
    end else if (accept && sw_tx_sop) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_take && pin_sop) begin
      held_tc <= pin_tc;
    end
  end

  // tc_ready falls in the cycle after a sop of its class moves at the pins and
  // stays low while the sop waits in the boundary buffer. The frame is charged
  // as it leaves the buffer, so the buffer adds nothing to the flag's latency.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n) begin
        tc_ready[c] <= 1'b0;
      end else begin
        tc_ready[c] <= class_ok[c]
                     & link_up
                     & !(pin_take && pin_sop && pin_tc == 3'(c))
                     & !(held_valid && held_tc == 3'(c));
      end
    end
  end

  // A blind accept needs 256 beats in every class, because one maximum frame
  // may not be charged yet and another may be starting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_fast <= 1'b0;
    end else begin
      credit_fast <= &class_wide;
    end
  end


  // BUFFER SPACE
  assign region     = rows_half ? 10'd384 : 10'd512;
  assign distance   = {1'b0, fill} - {1'b0, oldest_start};
  assign span       = distance[9] ? distance + region : distance;
  assign used       = (oldest_seq == accepted_seq) ? 10'd0 :
                      (span == 10'd0) ? region : span;
  assign free_beats = region - used;

  // The fast check keeps two beats in hand for the beats accepted while the
  // registered figure is computed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q     <= 10'd0;
      space_fast <= 1'b0;
    end else begin
      free_q     <= free_beats;
      space_fast <= free_beats >= 10'd130;
    end
  end

  // WINDOW
  assign window_count = accepted_seq - oldest_seq;
  assign window       = rows_half ? 9'd128 : 9'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ok0 <= 1'b0;
      window_ok1 <= 1'b0;
    end else begin
      window_ok0 <= window_count < {3'd0, window};
      window_ok1 <= window_count < {3'd0, window} - 12'd1;
    end
  end

  // A sop accepted last cycle is not yet in the registered count.
  assign window_ok = table_write ? window_ok1 : window_ok0;

  // EXACT CHECK OF A WAITING SOP
  // When the fast check fails, ready stays low and the sop presented at the
  // boundary is checked against its own length and class.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (accept || !link_up) begin
      capture_valid <= 1'b0;
    end else if (!in_frame && sw_tx_valid && sw_tx_sop) begin
      capture_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_frame && sw_tx_valid && sw_tx_sop && !capture_valid) begin
      capture_tc    <= sw_tx_tc;
      capture_beats <= beats_in;
    end
  end

  // Only the class of the waiting sop is kept, taken from the pins in the
  // cycle of the capture.
  always_ff @(posedge clk) begin
    capture_available <= available[capture_valid ? capture_tc : sw_tx_tc];
  end
  assign slow_ok = capture_valid
                 & (free_q >= {2'd0, capture_beats})
                 & !capture_available[11]
                 & (capture_available[10:0] >= {3'd0, capture_beats});

  // READY
  // The flush and the entry view are the replay engine's registers, loaded from
  // the staging next state. Ready is set from the entries as they stand in this
  // cycle, so an entry freed in this cycle is seen one cycle later. The beats
  // loaded meanwhile never go to the entry that ready asks about.
  assign admit_ok  = !hold & window_ok & ((space_fast & credit_fast) | slow_ok);
  assign beat_room = room[load_valid ? fill[1:0] + 2'd1 : fill[1:0]] | flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= drop_next ? drop_ready : (beat_room & (in_frame_next | admit_ok));
    end
  end

  assign stopped = !in_frame & !ready;
  assign idle    = stopped & staging_empty;

endmodule
