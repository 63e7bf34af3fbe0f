// Asynchronous receive FIFO from the port clock to the core clock, with its output register.
module rx_fifo #(
  parameter int DEPTH = 8
) (
  // PORT SIDE
  input  logic         clk_port,
  input  logic         rst_port_n,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_sop,
  input  logic         write_eop,
  input  logic [12:0]  write_len,
  input  logic         write_err,
  output logic [3:0]   write_used,

  // CORE SIDE
  input  logic         clk_core,
  input  logic         rst_core_n,   // output register and frame tracking
  input  logic         rst_link_n,   // pointers, with the port's link state
  output logic         core_rx_valid,
  input  logic         core_rx_ready,
  output logic [255:0] core_rx_data,
  output logic         core_rx_sop,
  output logic         core_rx_eop,
  output logic [12:0]  core_rx_len,
  output logic [2:0]   core_rx_tc,
  output logic         core_rx_err,
  output logic         core_idle
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int WIDTH = 272;

  // DEPTH CHECK
  // Only depth 8 holds both flow-control loops, and the Gray pointers wrap
  // in one bit only at a power of two.
  if (DEPTH != 8) begin : g_depth_check
    $error("FIFO depth %0d is not supported, only 8", DEPTH);
  end

  function automatic logic [INDEX:0] gray_to_binary(logic [INDEX:0] gray);
    logic [INDEX:0] binary;
    for (int i = 0; i <= INDEX; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [INDEX:0]   write_bin;
  logic [INDEX:0]   write_gray;
  logic [INDEX:0]   write_next;
  logic [INDEX:0]   read_gray_port;
  logic [INDEX:0]   used;
  logic             full;
  logic             write_enable;

  logic [INDEX:0]   read_bin;
  logic [INDEX:0]   read_gray;
  logic [INDEX:0]   read_next;
  logic [INDEX:0]   write_gray_core;
  logic             fifo_valid;
  logic [WIDTH-1:0] head;
  logic             out_free;
  logic             load;
  logic             terminate;
  logic             frame_open;
  logic             cut_by_reset;

  // WRITE POINTER
  sync_cell #(.WIDTH(INDEX + 1)) u_read_sync (
    .clk (clk_port),
    .d   (read_gray),
    .q   (read_gray_port)
  );

  assign used         = write_bin - gray_to_binary(read_gray_port);
  assign write_used   = 4'(used);
  assign full         = (write_gray == {~read_gray_port[INDEX:INDEX-1], read_gray_port[INDEX-2:0]});
  assign write_enable = write_valid && !full;
  assign write_next   = write_bin + 1'b1;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_port) begin
    if (write_enable) begin
      storage[write_bin[INDEX-1:0]] <= {write_err, write_len, write_eop, write_sop, write_data};
    end
  end

  // READ POINTER
  sync_cell #(.WIDTH(INDEX + 1)) u_write_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign fifo_valid = (read_gray != write_gray_core) && rst_link_n;
  assign head       = storage[read_bin[INDEX-1:0]];
  assign out_free   = !core_rx_valid || core_rx_ready;
  assign terminate  = cut_by_reset && out_free;
  assign load       = !cut_by_reset && out_free && fifo_valid;
  assign read_next  = read_bin + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_bin  <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // FRAME TRACKING
  // A link reset in mid-frame flushes the pointers but keeps this state, so
  // the frame already started towards the core is closed with err.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_open   <= 1'b0;
      cut_by_reset <= 1'b0;
    end else begin
      if (terminate) begin
        frame_open <= 1'b0;
      end else if (load) begin
        frame_open <= !head[257];
      end

      if (terminate) begin
        cut_by_reset <= 1'b0;
      end else if (!rst_link_n && frame_open) begin
        cut_by_reset <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_rx_valid <= 1'b0;
    end else if (out_free) begin
      core_rx_valid <= load || terminate;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_rx_sop <= 1'b0;
      core_rx_eop <= 1'b0;
      core_rx_err <= 1'b0;
    end else if (terminate) begin
      core_rx_sop <= 1'b0;
      core_rx_eop <= 1'b1;
      core_rx_err <= 1'b1;
    end else if (load) begin
      core_rx_sop <= head[256];
      core_rx_eop <= head[257];
      core_rx_err <= head[271];
    end
  end

  always_ff @(posedge clk_core) begin
    if (terminate) begin
      core_rx_data <= '0;
      core_rx_len  <= '0;
    end else if (load) begin
      core_rx_data <= head[255:0];
      core_rx_len  <= head[270:258];
    end
  end

  // The class is the header field of the first beat.
  assign core_rx_tc = core_rx_data[6:4];
  assign core_idle  = !fifo_valid && !core_rx_valid && !frame_open && !cut_by_reset;

endmodule
