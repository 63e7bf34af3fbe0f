// Staging entries of one port, used for new frames and as the replay reorder buffer.
module port_staging #(
  parameter int PORT = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      slot,

  // NEW BEATS
  input  logic            load_valid,       // switch-core beat offered
  input  logic            load_open,        // admission takes the offered beat
  input  logic            link_up,
  input  logic [1:0]      load_index,
  input  logic [6:0]      load_row,
  input  logic [255:0]    load_data,
  input  logic            load_sop,
  input  logic            load_eop,
  input  logic [12:0]     load_len,
  input  logic [2:0]      load_tc,
  input  logic [11:0]     load_seq,

  // REPLAY READS
  input  logic            read_issue,       // entry (PORT + slot) mod 4, data lands two cycles later
  input  logic            read_sop,
  input  logic            read_eop,
  input  logic [12:0]     read_len,
  input  logic [2:0]      read_tc,
  input  logic [11:0]     read_seq,
  input  logic [1023:0]   bank_data,        // bank k at 256k

  // BANK WRITES
  output logic [3:0]      write_pending,
  output logic [35:0]     write_row,
  output logic [255:0]    write_data,       // entry of the bank owned in this cycle

  // STATE
  output logic [3:0]      free_next,        // idle next cycle, before this cycle's load or issue
  output logic            empty,
  input  logic            cut_request,      // replay cut
  input  logic            link_init,        // cut for a link restart
  output logic            cut_busy_next,
  output logic            flushing_next,
  output logic            flush_done,
  output logic            link_held,        // link restart of the previous cycle

  // TX FIFO
  input  logic [3:0]      tx_free,
  output logic            tx_valid,
  output logic [255:0]    tx_data,
  output logic            tx_sop,
  output logic            tx_eop,
  output logic [12:0]     tx_len,
  output logic [11:0]     tx_seq,
  output logic [2:0]      tx_tc,
  output logic            tx_abort
);

  localparam logic [1:0] PORT_INDEX = 2'(PORT);

  logic [1:0]   entry_bank;
  logic [7:0]   write_bank;                 // copy k in bits 2k+1:2k, one per 64 data bits
  logic         load_take;
  logic [3:0]   entry_idle;

  logic [255:0] data [4];
  logic [6:0]   row [4];
  logic [3:0]   sop;
  logic [3:0]   eop;
  logic [12:0]  len [4];
  logic [2:0]   tc [4];
  logic [11:0]  seq [4];

  logic [3:0]   unsent;                     // waits for the TX FIFO
  logic [3:0]   wpend;                      // waits for its bank slot
  logic [3:0]   inflight;                   // replay read in the bank access stage
  logic [3:0]   landing;                    // replay read data arrives this cycle
  logic [1:0]   send_index;
  logic         out_open;
  logic         cut_pending;
  logic         flushing;
  logic         cut_held;                 // cut request of the previous cycle
  logic         cut_for_link;

  logic [3:0]   load_now;
  logic [3:0]   fill_now;                   // idle entry open to the offered beat
  logic [3:0]   issue_now;
  logic [3:0]   send_now;
  logic [3:0]   write_now;
  logic         send;
  logic         send_eop;
  logic         send_abort;
  logic         filler;
  logic         filler_due;             // filler, before the room check
  logic         cut_pending_next;

  // BANK SLOT
  // A local copy of the slot keeps the top's slot register off the entry paths.
  // The replay engine holds an equal copy north of the macro row on purpose, so
  // this one carries keep to stop synthesis merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_bank <= PORT_INDEX;
    end else begin
      entry_bank <= slot + PORT_INDEX + 2'd1;
    end
  end

  // PER-ENTRY EVENTS
  // The accept is formed here from the offered beat and the admission's
  // registered decision, so the write enables see the switch-core valid after
  // a single gate.
  assign load_take = load_valid & load_open & link_up;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      load_now[k]  = load_take & (load_index == 2'(k));
      issue_now[k] = read_issue & (entry_bank == 2'(k));
      fill_now[k]  = load_open & link_up & (load_index == 2'(k)) & entry_idle[k] & !issue_now[k];
      send_now[k]  = send & (send_index == 2'(k));
      write_now[k] = wpend[k] & (entry_bank == 2'(k));
    end
  end

  // SEND IN ORDER
  assign send     = unsent[send_index] & (tx_free != 4'd0) & !flushing;
  assign send_eop = eop[send_index] | cut_pending;

  // A restart can cut a frame whose next beat will never come, because the
  // switch core is held off while the link is down. An empty entry then goes
  // out as the cut beat, with eop and abort and without sop.
  assign filler_due = cut_pending & cut_for_link & !unsent[send_index] & !flushing;
  assign filler     = filler_due & (tx_free != 4'd0);

  // A replay cut that meets the frame's own last beat lets it go out whole,
  // since a complete replayed frame is only a duplicate.
  assign send_abort = cut_pending & (cut_for_link | !eop[send_index]);

  assign tx_valid = send | filler;
  assign tx_data  = data[send_index];
  // Only tx_valid waits for core_tx_free, which arrives late in the cycle. Every
  // beat field is ready early, and the partition's budget for them counts on it.
  assign tx_sop   = sop[send_index] & !filler_due;
  assign tx_eop   = send_eop;
  assign tx_len   = len[send_index];
  assign tx_seq   = seq[send_index];
  assign tx_tc    = tc[send_index];
  assign tx_abort = send_abort;

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      unsent   <= 4'd0;
      wpend    <= 4'd0;
      inflight <= 4'd0;
      landing  <= 4'd0;
    end else begin
      unsent   <= (unsent & ~send_now) | load_now | landing;
      wpend    <= (wpend & ~write_now) | load_now;
      inflight <= issue_now;
      landing  <= inflight;
    end
  end

  // ENTRY CONTENTS
  // The idle entry that admission offers takes the switch-core beat in every
  // cycle, valid or not, and only the entry flags wait for swN_tx_valid. An
  // idle entry is read by nobody, and the valid, which arrives late from the
  // north edge, then reaches a few flags instead of every entry enable. A load
  // and a replay read never meet on one entry, because a read is issued only
  // into an idle entry while admission is stopped.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (fill_now[k]) begin
        data[k] <= load_data;
        row[k]  <= load_row;
      end
      if (fill_now[k] || issue_now[k]) begin
        sop[k]  <= issue_now[k] ? read_sop : load_sop;
        eop[k]  <= issue_now[k] ? read_eop : load_eop;
        len[k]  <= issue_now[k] ? read_len : load_len;
        tc[k]   <= issue_now[k] ? read_tc : load_tc;
        seq[k]  <= issue_now[k] ? read_seq : load_seq;
      end
      if (landing[k]) begin
        data[k] <= bank_data[256*k +: 256];
      end
    end
  end

  property load_or_read;
    @(posedge clk) disable iff (!rst_n)
      (load_now & issue_now) == 4'd0;
  endproperty

  property load_into_idle;
    @(posedge clk) disable iff (!rst_n)
      (load_now & ~fill_now) == 4'd0;
  endproperty

  assert property (load_or_read);
  assert property (load_into_idle);

  // SEND POINTER
  // The first beat stored into empty entries is always the oldest, so the
  // pointer is realigned there instead of being told about replay starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_index <= 2'd0;
    end else if (empty && load_take) begin
      send_index <= load_index;
    end else if (empty && read_issue) begin
      send_index <= entry_bank;
    end else if (send) begin
      send_index <= send_index + 2'd1;
    end
  end

  // OPEN FRAME AND CUT
  // The cut request is registered here, south of the macro row, and the next
  // state of the flush is an output, so that admission and replay can hold
  // registered copies of it. No path then crosses the macro row twice. The
  // cut starts one cycle after the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_held  <= 1'b0;
      link_held <= 1'b0;
    end else begin
      cut_held  <= cut_request | link_init;
      link_held <= link_init;
    end
  end

  always_comb begin
    cut_pending_next = cut_pending;
    flushing_next    = flushing;
    if (cut_held && !cut_pending && !flushing) begin
      if (send ? !send_eop : out_open) begin
        cut_pending_next = 1'b1;
      end else begin
        flushing_next = 1'b1;
      end
    end else if (cut_pending && tx_valid) begin
      cut_pending_next = 1'b0;
      flushing_next    = 1'b1;
    end else if (flush_done) begin
      flushing_next = 1'b0;
    end
    if (!rst_n) begin
      cut_pending_next = 1'b0;
      flushing_next    = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_open <= 1'b0;
    end else if (tx_valid) begin
      out_open <= !send_eop;
    end
  end

  always_ff @(posedge clk) begin
    cut_pending <= cut_pending_next;
    flushing    <= flushing_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_for_link <= 1'b0;
    end else if (link_held) begin
      cut_for_link <= 1'b1;
    end else if (!cut_pending) begin
      cut_for_link <= 1'b0;
    end
  end

  // A cut request during a flush extends it, so the requester always sees flush_done.
  assign flush_done    = flushing & ((inflight | landing) == 4'd0) & !cut_held;
  assign cut_busy_next = cut_pending_next | flushing_next;

  // STATUS
  assign entry_idle = ~(unsent | wpend | inflight | landing);
  assign empty      = (entry_idle == 4'hF);
  assign free_next  = ~((unsent & ~send_now) | (wpend & ~write_now) | inflight | landing);

  // BANK WRITE PORT
  // The port sends only the entry of the bank that it owns in this cycle, on
  // one bus past all four banks, and each bank's forward mux takes its owner's
  // bus. With a bus from every entry to its bank, about 2,900 crossbar nets
  // crossed the staging band at the columns of banks 1 and 2, against 4,840
  // horizontal tracks, and global route overflowed there (run top-gr-5b). The
  // select is held four times, one copy for each 64 bits, to split its
  // fan-out, and the copies carry keep like entry_bank.
  for (genvar k = 0; k < 4; k++) begin : g_write_bank
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_bank[2*k +: 2] <= PORT_INDEX;
      end else begin
        write_bank[2*k +: 2] <= slot + PORT_INDEX + 2'd1;
      end
    end
  end

  assign write_pending = wpend;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_row[9*k +: 9]    = {PORT_INDEX, row[k]};
      write_data[64*k +: 64] = data[write_bank[2*k +: 2]][64*k +: 64];
    end
  end

endmodule
