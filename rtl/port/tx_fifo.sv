// Asynchronous transmit FIFO from the core clock to the port clock.
module tx_fifo #(
  parameter int DEPTH = 8
) (
  // CORE SIDE
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_tx_valid,
  input  logic [255:0] core_tx_data,
  input  logic         core_tx_sop,
  input  logic         core_tx_eop,
  input  logic [12:0]  core_tx_len,
  input  logic [11:0]  core_tx_seq,
  input  logic [2:0]   core_tx_tc,
  input  logic         core_tx_abort,
  output logic [3:0]   core_tx_free,
  output logic         core_empty,

  // PORT SIDE
  input  logic         clk_port,
  input  logic         rst_port_n,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_sop,
  output logic         read_eop,
  output logic [12:0]  read_len,
  output logic [11:0]  read_seq,
  output logic [2:0]   read_tc,
  output logic         read_abort,
  input  logic         read_pop
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int WIDTH = 287;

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
  logic [INDEX:0]   read_gray_core;
  logic [INDEX:0]   read_bin_core;
  logic [INDEX:0]   used;
  logic             full;
  logic             write_enable;
  logic [WIDTH-1:0] write_entry;

  logic [INDEX:0]   read_bin;
  logic [INDEX:0]   read_gray;
  logic [INDEX:0]   read_next;
  logic [INDEX:0]   write_gray_port;
  logic [WIDTH-1:0] head;

  // WRITE POINTER
  sync_cell #(.WIDTH(INDEX + 1)) u_read_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  assign read_bin_core = gray_to_binary(read_gray_core);
  assign used          = write_bin - read_bin_core;
  assign core_empty    = (write_bin == read_bin_core);
  // Full is taken from the Gray codes directly, to keep the decode off the write enable.
  assign full          = (write_gray == {~read_gray_core[INDEX:INDEX-1], read_gray_core[INDEX-2:0]});
  assign write_enable  = core_tx_valid && !full && rst_core_n;
  assign write_next    = write_bin + 1'b1;

  // Held at zero in reset, because the pointers are not yet valid.
  assign core_tx_free = rst_core_n ? 4'(DEPTH[INDEX:0] - used) : 4'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // STORAGE
  // Length, sequence number and class have their own bits in every entry,
  // valid only on a first beat. Writing them into the header bytes would put a
  // mux on core_tx_sop, which arrives late in the cycle, so transmit stamps the
  // header from these bits instead.
  assign write_entry = {core_tx_len, core_tx_seq, core_tx_tc, core_tx_abort, core_tx_eop, core_tx_sop, core_tx_data};

  // The free entry at the write pointer takes the inputs in every cycle, valid
  // or not, and only the pointer waits for core_tx_valid. The entry is not yet
  // visible to the reader, and core_tx_valid, which arrives late in the cycle,
  // then reaches a few pointer bits instead of every storage enable.
  always_ff @(posedge clk_core) begin
    if (!full && rst_core_n) begin
      storage[write_bin[INDEX-1:0]] <= write_entry;
    end
  end

  // READ POINTER
  sync_cell #(.WIDTH(INDEX + 1)) u_write_sync (
    .clk (clk_port),
    .d   (write_gray),
    .q   (write_gray_port)
  );

  assign read_valid = (read_gray != write_gray_port);
  assign read_next  = read_bin + 1'b1;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_bin  <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // HEAD ENTRY
  assign head       = storage[read_bin[INDEX-1:0]];
  assign read_data  = head[255:0];
  assign read_sop   = head[256];
  assign read_eop   = head[257];
  assign read_abort = head[258];
  assign read_len   = head[286:274];
  assign read_seq   = head[273:262];
  assign read_tc    = head[261:259];

endmodule
