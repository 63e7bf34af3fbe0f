// Receive link: CRC check, header parse, sequence tracking and ACK/NACK scheduling.
module rx_link #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // PCS
  input  logic         pcs_rx_valid,
  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_sop,
  input  logic         pcs_rx_eop,
  input  logic [12:0]  pcs_rx_len,

  // RX FIFO
  output logic         write_valid,
  output logic [255:0] write_data,
  output logic         write_sop,
  output logic         write_eop,
  output logic [12:0]  write_len,
  output logic         write_err,
  input  logic [3:0]   write_used,

  // LINK STATE
  input  logic [1:0]   link_state,
  input  logic         restart,
  input  logic         run_ctrl_sent,
  input  logic         run_nack_sent,
  output logic [11:0]  expected_seq,
  output logic         ack_due,
  output logic         nack_due,

  // CONTROL FRAME FIELDS
  output logic         ctrl_valid,
  output logic [1:0]   ctrl_op,
  output logic         ctrl_nack,
  output logic [11:0]  ctrl_nack_seq,
  output logic [11:0]  ctrl_ack,
  output logic [95:0]  ctrl_credit,
  output logic         data_good,

  // EVENTS
  output logic         evt_crc,
  output logic         evt_drop
);

  localparam logic [1:0] STATE_INIT = 2'd0;
  localparam logic [31:0] POLY    = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;   // state after a good FCS, before inversion

  function automatic logic [31:0] zero_bit_step(logic [31:0] value);
    return value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
  endfunction

  // The last beat is zero-padded to 32 bytes, so a good frame ends on the
  // residue advanced over the padding.
  function automatic logic [32*32-1:0] padded_residue();
    logic [32*32-1:0] table_value;
    logic [31:0]       value;
    value = RESIDUE;
    for (int pad = 0; pad < 32; pad++) begin
      table_value[32*pad +: 32] = value;
      for (int step = 0; step < 8; step++) begin
        value = zero_bit_step(value);
      end
    end
    return table_value;
  endfunction

  localparam logic [32*32-1:0] PADDED_RESIDUE = padded_residue();

  // R0 INPUT REGISTER
  logic         r0_valid;
  logic [255:0] r0_data;
  logic         r0_sop;
  logic         r0_eop;
  logic [12:0]  r0_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= pcs_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_data <= pcs_rx_data;
    r0_sop  <= pcs_rx_sop;
    r0_eop  <= pcs_rx_eop;
    r0_len  <= pcs_rx_len;
  end

  // FRAME SHAPE
  logic         shape_in_frame;
  logic [12:0]  shape_len;
  logic [3:0]   shape_type;
  logic [6:0]   shape_beat;
  logic         shape_long;               // more beats than 128

  logic [12:0]  current_len;
  logic [3:0]   current_type;
  logic [6:0]   current_beat;
  logic         current_long;
  logic [12:0]  last_byte;
  logic [4:0]   pad_bytes;
  logic [31:0]  byte_keep;
  logic [255:0] r0_masked;
  logic         length_ok;
  logic         stray;

  always_comb begin
    current_len  = r0_sop ? r0_len : shape_len;
    current_type = r0_sop ? r0_data[3:0] : shape_type;
    current_beat = r0_sop ? 7'd0 : shape_beat;
    current_long = !r0_sop && shape_long;
    last_byte    = current_len - 1'b1;
    pad_bytes    = ~last_byte[4:0];
    stray        = !r0_sop && !shape_in_frame;

    for (int b = 0; b < 32; b++) begin
      byte_keep[b] = !r0_eop || (5'(b) <= last_byte[4:0]);
    end

    // last_byte bit 12 is set only when len is 0.
    length_ok = !current_long && (current_beat == last_byte[11:5]) && !last_byte[12];
    if (current_type == 4'd1) begin
      length_ok = length_ok && (current_len >= 13'd64) && (current_len <= 13'd4096);
    end else begin
      length_ok = length_ok && (current_len == 13'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_in_frame <= 1'b0;
    end else if (r0_valid) begin
      shape_in_frame <= (r0_sop || shape_in_frame) && !r0_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      shape_len  <= current_len;
      shape_type <= current_type;
      shape_long <= current_long || (current_beat == 7'd127);
      shape_beat <= current_beat + 1'b1;
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign r0_masked[8*b +: 8] = byte_keep[b] ? r0_data[8*b +: 8] : 8'd0;
  end

  // CRC
  logic [31:0] crc_state;

  crc32_accumulate u_crc (
    .clk       (clk),
    .advance   (1'b1),
    .in_update (r0_valid),
    .in_first  (r0_sop),
    .in_data   (r0_masked),
    .state     (crc_state)
  );

  // R1 AND R2
  logic         r1_valid;
  logic [255:0] r1_data;
  logic         r1_sop;
  logic         r1_eop;
  logic [12:0]  r1_len;
  logic         r1_length_ok;
  logic         r1_stray;
  logic [31:0]  r1_residue;
  logic         r2_valid;
  logic [255:0] r2_data;
  logic         r2_sop;
  logic         r2_eop;
  logic [12:0]  r2_len;
  logic         r2_length_ok;
  logic         r2_stray;
  logic [31:0]  r2_residue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_data      <= r0_data;
    r1_sop       <= r0_sop;
    r1_eop       <= r0_eop;
    r1_len       <= r0_len;
    r1_length_ok <= length_ok;
    r1_stray     <= stray;
    r1_residue   <= PADDED_RESIDUE[32*pad_bytes +: 32];
    r2_data      <= r1_data;
    r2_sop       <= r1_sop;
    r2_eop       <= r1_eop;
    r2_len       <= r1_len;
    r2_length_ok <= r1_length_ok;
    r2_stray     <= r1_stray;
    r2_residue   <= r1_residue;
  end

  // EVALUATION
  // Frame state of the beat in R2, where its CRC is complete.
  logic        frame_open;
  logic        frame_data;
  logic        frame_ctrl;
  logic        frame_expected;          // data, sequence equal to expected, outside INIT
  logic        frame_behind;
  logic        frame_ahead;
  logic        frame_deliver;           // beats are going to the RX FIFO
  logic        frame_cut;               // dropped at a full RX FIFO
  logic        term_pending;
  logic        nack_sent;

  logic        beat;
  logic        space;
  logic        abandon;
  logic        term_now;
  logic        write_term;
  logic [11:0] header_seq;
  logic [11:0] seq_distance;
  logic        new_data;
  logic        new_ctrl;
  logic        new_expected;
  logic        new_behind;
  logic        new_ahead;
  logic        cur_data;
  logic        cur_ctrl;
  logic        cur_expected;
  logic        cur_behind;
  logic        cur_ahead;
  logic        cur_deliver;
  logic        cur_cut;
  logic        crc_ok;
  logic        good;
  logic        write_beat;
  logic        cut_now;
  logic        frame_end;
  logic        advance_expected;
  logic        nack_event;
  logic        ack_event;
  logic        crc_event;
  logic        drop_event;

  assign beat         = r2_valid && !r2_stray;
  assign space        = ({1'b0, write_used} + {4'd0, write_valid}) < 5'(DEPTH);
  assign header_seq   = r2_data[19:8];
  assign seq_distance = header_seq - expected_seq;
  assign crc_ok       = (crc_state == r2_residue);

  always_comb begin
    // A first beat inside an open frame ends that frame as bad.
    abandon    = beat && r2_sop && frame_open;
    term_now   = term_pending || (abandon && frame_deliver);
    write_term = term_now && space;

    new_data     = (r2_data[3:0] == 4'd1);
    new_ctrl     = (r2_data[3:0] == 4'd2);
    new_expected = new_data && (link_state != STATE_INIT) && (seq_distance == 12'd0);
    new_behind   = new_data && (link_state != STATE_INIT) && seq_distance[11];
    new_ahead    = new_data && (link_state != STATE_INIT) && !seq_distance[11] && (seq_distance != 12'd0);

    if (r2_sop) begin
      cur_data     = new_data;
      cur_ctrl     = new_ctrl;
      cur_expected = new_expected;
      cur_behind   = new_behind;
      cur_ahead    = new_ahead;
      cur_deliver  = new_expected;
      cur_cut      = 1'b0;
    end else begin
      cur_data     = frame_data;
      cur_ctrl     = frame_ctrl;
      cur_expected = frame_expected;
      cur_behind   = frame_behind;
      cur_ahead    = frame_ahead;
      cur_deliver  = frame_deliver;
      cur_cut      = frame_cut;
    end

    // The terminator of an earlier frame takes the write slot first.
    cut_now    = beat && cur_deliver && (term_now || !space);
    write_beat = beat && cur_deliver && !cut_now;
    frame_end  = beat && r2_eop;
    good       = crc_ok && r2_length_ok && (cur_data || cur_ctrl);

    advance_expected = frame_end && good && cur_expected && !cur_cut && !cut_now;
    ack_event        = advance_expected || (frame_end && good && cur_behind);
    crc_event        = (frame_end && !good) || abandon;
    drop_event       = cut_now;
    nack_event       = cut_now
                    || (frame_end && !good && cur_expected)
                    || (frame_end && good && cur_ahead)
                    || (abandon && frame_expected);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      frame_deliver <= 1'b0;
      term_pending <= 1'b0;
    end else begin
      if (beat) begin
        frame_open    <= !r2_eop;
        frame_deliver <= write_beat && !r2_eop;
      end

      if (write_term) begin
        term_pending <= 1'b0;
      end else if (term_now || (cut_now && !r2_sop)) begin
        term_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      frame_data     <= cur_data;
      frame_ctrl     <= cur_ctrl;
      frame_expected <= cur_expected;
      frame_behind   <= cur_behind;
      frame_ahead    <= cur_ahead;
      frame_cut      <= cur_cut || cut_now;
    end
  end

  // FIFO WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_term || write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_term) begin
      write_data <= '0;
      write_sop  <= 1'b0;
      write_eop  <= 1'b1;
      write_len  <= '0;
      write_err  <= 1'b1;
    end else begin
      write_data <= r2_data;
      write_sop  <= r2_sop;
      write_eop  <= r2_eop;
      write_len  <= r2_len;
      write_err  <= r2_eop && !good;
    end
  end

  // SEQUENCE AND ACK/NACK STATE
  // A NACK goes out at most once for each expected value. A NACK sent in the
  // same cycle as expected moves names the old value, so it does not count.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      expected_seq <= '0;
      ack_due      <= 1'b0;
      nack_due     <= 1'b0;
      nack_sent    <= 1'b0;
    end else if (advance_expected) begin
      expected_seq <= expected_seq + 1'b1;
      ack_due      <= 1'b1;
      nack_due     <= 1'b0;
      nack_sent    <= 1'b0;
    end else begin
      if (ack_event) begin
        ack_due <= 1'b1;
      end else if (run_ctrl_sent) begin
        ack_due <= 1'b0;
      end

      if (run_nack_sent) begin
        nack_due  <= 1'b0;
        nack_sent <= 1'b1;
      end else if (nack_event && !nack_sent) begin
        nack_due <= 1'b1;
      end
    end
  end

  // CONTROL FIELDS AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      data_good  <= 1'b0;
      evt_crc    <= 1'b0;
      evt_drop   <= 1'b0;
    end else begin
      ctrl_valid <= frame_end && good && cur_ctrl;
      data_good  <= frame_end && good && cur_data;
      evt_crc    <= crc_event;
      evt_drop   <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end && cur_ctrl) begin
      ctrl_op       <= r2_data[5:4];
      ctrl_nack     <= r2_data[6];
      ctrl_ack      <= r2_data[19:8];
      ctrl_nack_seq <= r2_data[31:20];
      ctrl_credit   <= r2_data[159:64];
    end
  end

endmodule
