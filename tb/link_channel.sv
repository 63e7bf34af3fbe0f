`timescale 1ns/1ps

module link_channel
  import llr_tb_pkg::*;
#(
  parameter int PORT       = 0,
  parameter bit TOWARD_DUT = 0
) (
  input  logic         clk_in,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [12:0]  in_len,

  input  logic         clk_out,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [12:0]  out_len,
  input  logic         hold_out
);

  typedef struct {
    realtime      due;
    logic [255:0] data;
    bit           sop;
    bit           eop;
    logic [12:0]  len;
  } beat_t;

  localparam int SIDE = TOWARD_DUT ? 1 : 0;
  localparam int HOLD = -2;    // not a fault kind

  bit check_stream = !TOWARD_DUT;
  bit keep_unready = 0;     // a beat not taken stays on the pins

  // STATE
  beat_t   line[$];
  beat_t   held_frame[$];
  beat_t   copy_frame[$];
  bit      release_held = 0;
  bit      in_frame = 0;
  int      in_beats = 0;
  int      in_frame_len = 0;
  int      action = 0;
  int      truncate_keep = 0;
  int      frame_restarts = 0;
  int      faults_applied = 0;
  int      frames_corrupted = 0;
  int      frames_truncated = 0;
  int      stray_beats = 0;
  bit      out_discarding = 0;
  beat_t   held_control;
  bit      control_held = 0;

  function automatic int pick_action(bit is_control, bit is_nack, int seq);
    if (channel_hold_control[PORT][SIDE] && is_control)
      return HOLD;
    if (channel_faults[PORT][SIDE].size() == 0)
      return -1;
    if (channel_faults[PORT][SIDE][0].match == MATCH_NACK && !is_nack)
      return -1;
    if (channel_faults[PORT][SIDE][0].match != MATCH_ANY && channel_faults[PORT][SIDE][0].match != MATCH_NACK &&
        (channel_faults[PORT][SIDE][0].match == MATCH_CONTROL) != is_control)
      return -1;
    if (channel_faults[PORT][SIDE][0].seq >= 0 && (is_control || channel_faults[PORT][SIDE][0].seq != seq))
      return -1;
    if (channel_faults[PORT][SIDE][0].skip > 0) begin
      channel_faults[PORT][SIDE][0].skip--;
      return -1;
    end
    faults_applied++;
    return channel_faults[PORT][SIDE].pop_front().kind;
  endfunction

  function automatic void push_beat(beat_t beat);
    if (action == FAULT_REORDER)
      held_frame.push_back(beat);
    else
      line.push_back(beat);
    if (action == FAULT_DUPLICATE)
      copy_frame.push_back(beat);
  endfunction

  function automatic void end_frame();
    if (action == FAULT_DUPLICATE) begin
      foreach (copy_frame[i]) begin
        copy_frame[i].due = $realtime + channel_delay[PORT][SIDE];
        line.push_back(copy_frame[i]);
      end
      copy_frame.delete();
    end else if (action == FAULT_REORDER) begin
      release_held = 1;
      return;
    end
    if (release_held && held_frame.size() > 0 && action != FAULT_REORDER) begin
      foreach (held_frame[i]) begin
        held_frame[i].due = $realtime + channel_delay[PORT][SIDE];
        line.push_back(held_frame[i]);
      end
      held_frame.delete();
      release_held = 0;
    end
  endfunction

  // INPUT
  // A held control frame keeps only the latest one, which carries every
  // cumulative count, and is dropped when a data frame follows it so that
  // the link keeps its order.
  always @(posedge clk_in) begin
    beat_t beat;
    if (control_held && !channel_hold_control[PORT][SIDE] && !in_frame) begin
      held_control.due = $realtime;
      line.push_back(held_control);
      control_held = 0;
    end
    if (in_valid && in_ready) begin
      beat.due  = $realtime + channel_delay[PORT][SIDE];
      beat.data = in_data;
      beat.sop  = in_sop;
      beat.eop  = in_eop;
      beat.len  = in_len;
      if (check_stream) begin
        if (in_sop && in_frame && frame_restarts == port_restarts[PORT])
          fail($sformatf("pcs%0d_tx: sop inside a frame", PORT));
        if (!in_sop && !in_frame)
          fail($sformatf("pcs%0d_tx: beat outside a frame", PORT));
        if (in_sop && !(int'(in_len) == BEAT_BYTES || (int'(in_len) >= 64 && int'(in_len) <= 4096)))
          fail($sformatf("pcs%0d_tx: len %0d out of range", PORT, in_len));
      end
      if (in_sop) begin
        in_frame     = 1;
        in_beats     = 0;
        in_frame_len = int'(in_len);
        frame_restarts = port_restarts[PORT];
        action = pick_action(in_data[3:0] == 4'(TYPE_CONTROL),
                             in_data[3:0] == 4'(TYPE_CONTROL) && in_data[5:4] == 2'(OP_RUN) && in_data[6],
                             int'(in_data[19:8]));
        if (in_data[3:0] != 4'(TYPE_CONTROL))
          control_held = 0;
        if (verbose > 2)
          $display("FRAME %0.1f port %0d %s: type %0d op %0d seq/ack %0d len %0d nack %b/%0d", $realtime, PORT,
                   TOWARD_DUT ? "to block" : "from block", in_data[3:0], in_data[5:4], in_data[19:8],
                   in_len, in_data[6], in_data[31:20]);
        truncate_keep = beats_of(in_frame_len) > 2 ? 2 : 1;
      end
      if (in_frame) begin
        in_beats++;
        if (check_stream && in_beats > beats_of(in_frame_len))
          fail($sformatf("pcs%0d_tx: frame runs past its len %0d", PORT, in_frame_len));
        case (action)
          FAULT_DROP: ;
          HOLD: begin
            held_control = beat;
            control_held = 1;
          end
          FAULT_CORRUPT: begin
            if (in_beats == 1) begin
              beat.data[70] = ~beat.data[70];
              frames_corrupted++;
            end
            push_beat(beat);
          end
          FAULT_TRUNCATE: begin
            if (in_beats <= truncate_keep) begin
              if (in_beats == truncate_keep) begin
                beat.eop = 1;
                frames_truncated++;
              end
              push_beat(beat);
            end
          end
          FAULT_STRAY: begin
            push_beat(beat);
            if (in_eop) begin
              beat.sop = 0;
              beat.eop = 0;
              line.push_back(beat);
              beat.eop = 1;
              line.push_back(beat);
              stray_beats += 2;
            end
          end
          default: push_beat(beat);
        endcase
        if (in_eop) begin
          in_frame = 0;
          end_frame();
        end
      end
    end
    #(DRIVE_DELAY);
    in_ready = pins_valid && (TOWARD_DUT || channel_pause_percent[PORT] == 0 ||
                              $urandom_range(99) >= channel_pause_percent[PORT]);
  end

  // FRAMES FROM AN EARLIER EPOCH
  // Copies that were still on the line are placed ahead of the next frame.
  // The first is due at once, so that the output takes it from its next
  // edge, and each later one the given spacing after the one before.
  function automatic void insert_frames(beat_queue_t beats, int lengths[$], realtime spacing);
    int position;
    int index;
    position = 0;
    while (position < line.size() && !line[position].sop)
      position++;
    index = 0;
    foreach (lengths[f])
      for (int k = 0; k < beats_of(lengths[f]); k++) begin
        beat_t beat;
        beat.due  = $realtime + f * spacing;
        beat.data = beats[index];
        beat.sop  = (k == 0);
        beat.eop  = (k == beats_of(lengths[f]) - 1);
        beat.len  = 13'(lengths[f]);
        line.insert(position + index, beat);
        index++;
      end
  endfunction

  // OUTPUT
  always @(posedge clk_out) begin
    bit    present;
    bit    waiting;
    beat_t beat;
    waiting = keep_unready && out_valid && !out_ready;
    // A receiver in reset loses the rest of the frame
    if (out_valid && !out_ready && !waiting)
      out_discarding = !out_eop;
    present = waiting;
    if (waiting) begin
      beat.data = out_data;
      beat.sop  = out_sop;
      beat.eop  = out_eop;
      beat.len  = out_len;
    end
    while (!waiting && line.size() > 0 && line[0].due <= $realtime) begin
      if (out_discarding && !line[0].sop) begin
        out_discarding = !line[0].eop;
        void'(line.pop_front());
        continue;
      end
      out_discarding = 0;
      if (line[0].sop && hold_out)
        break;
      if (TOWARD_DUT && !line[0].sop && channel_gap_percent[PORT] > 0 &&
          $urandom_range(99) < channel_gap_percent[PORT])
        break;
      beat    = line.pop_front();
      present = 1;
      break;
    end
    #(DRIVE_DELAY);
    out_valid = present;
    if (present) begin
      out_data = beat.data;
      out_sop  = beat.sop;
      out_eop  = beat.eop;
      out_len  = beat.len;
    end else begin
      out_sop = 0;
      out_eop = 0;
    end
  end

  initial begin
    in_ready  = 0;
    out_valid = 0;
    out_sop   = 0;
    out_eop   = 0;
    out_data  = '0;
    out_len   = '0;
    action    = -1;
  end

endmodule
