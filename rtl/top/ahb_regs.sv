// AHB-Lite register slave with its register file and counters on the core clock.
module ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  // Byte lanes, the SEQ bit and the upper data half are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic [15:0] replay_timeout,
  output logic [95:0] limit_full,
  output logic [95:0] limit_half,
  input  logic [15:0] status,
  input  logic [3:0]  evt_replay,
  input  logic [3:0]  evt_crc,
  input  logic [3:0]  evt_drop,
  input  logic [3:0]  discard_valid,
  input  logic [35:0] discard_frames
);

  localparam logic [31:0] BLOCK_ID = 32'h4C4C_5201;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT
  } bus_state_t;

  // HCLK DOMAIN
  bus_state_t  bus_state;
  logic        bus_start;
  logic        bus_load;
  logic        bus_done;
  logic        request_toggle;
  logic [9:0]  held_address;    // word address
  logic        bus_write;       // 32-bit write
  logic        held_write;
  logic [15:0] held_wdata;      // widest register is 16 bits
  logic        acknowledge_sync;
  logic        core_ready_sync;

  // CORE DOMAIN
  logic        request_sync;
  logic        request_pending;
  logic        bus_ready_sync;
  logic        acknowledge_toggle;
  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic [15:0] access_wdata;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic [6:0]  access_group;
  logic [2:0]  access_index;
  logic [1:0]  access_port;

  logic [7:0][11:0] limit_full_reg;
  logic [7:0][11:0] limit_half_reg;
  logic [3:0][15:0] replay_count;
  logic [3:0][15:0] discard_count;
  logic [3:0][15:0] crc_count;
  logic [3:0][15:0] drop_count;
  logic [3:0]       replay_event;
  logic [3:0]       crc_event;
  logic [3:0]       drop_event;
  logic [3:0]       discard_event;
  logic [35:0]      discard_frames_reg;

  // CROSSINGS
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  sync_cell #(.WIDTH(1)) u_core_ready_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_ready_sync)
  );

  sync_cell #(.WIDTH(1)) u_bus_ready_sync (
    .clk (clk),
    .d   (hrst_n),
    .q   (bus_ready_sync)
  );

  // BUS SIDE
  // hreadyout comes from hclk registers alone. A core reset only holds an
  // access in its data phase, because the request waits for core_ready_sync.
  logic hreadyout_q;

  assign ahb_hreadyout = hreadyout_q && hrst_n;
  assign bus_start     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign ahb_hresp = 1'b0;

  // The request toggle is sent only while the core is out of reset, so an
  // access that meets a core reset waits for it instead of being dropped.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bus_state      <= BUS_IDLE;
      request_toggle <= 1'b0;
      hreadyout_q    <= 1'b1;
      ahb_hrdata     <= '0;
    end else begin
      case (bus_state)
        BUS_DATA: begin
          if (core_ready_sync) begin
            bus_state      <= BUS_WAIT;
            request_toggle <= !request_toggle;
          end
        end

        BUS_WAIT: begin
          if (acknowledge_sync == request_toggle) begin
            bus_state     <= BUS_IDLE;
            hreadyout_q <= 1'b1;
            ahb_hrdata    <= read_hold;
          end
        end

        default: begin
          if (bus_start) begin
            bus_state     <= BUS_DATA;
            hreadyout_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // HELD ACCESS
  // These registers have no reset and hold still while the bus side is in
  // reset, because the core may be sampling them for a request that the
  // reset has cut. The write flag is set with the toggle and cleared when the
  // access completes, so the repeated request that a bus reset can cause is
  // either the write in flight or a read.
  assign bus_load = hrst_n && bus_state == BUS_DATA && core_ready_sync;
  assign bus_done = hrst_n && bus_state == BUS_WAIT && acknowledge_sync == request_toggle;

  always_ff @(posedge hclk) begin
    if (hrst_n && bus_state == BUS_IDLE && bus_start) begin
      held_address <= ahb_haddr[11:2];
      bus_write    <= ahb_hwrite && (ahb_hsize == 3'b010);
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_load) begin
      held_wdata <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_load) begin
      held_write <= bus_write;
    end else if (bus_done) begin
      held_write <= 1'b0;
    end
  end

  // REQUEST DETECT
  // A request stays pending until the core answers it out of reset, so an
  // access that meets a core reset is carried out once the reset ends. Only
  // the bus reset aligns the acknowledge with the request, which clears both
  // halves of the handshake without an answer.
  assign request_pending = (request_sync != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_pending && !access_valid && bus_ready_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pending && !access_valid) begin
      access_address <= held_address;
      access_write   <= held_write;
      access_wdata   <= held_wdata;
    end
  end

  // READ DECODE
  assign access_group = access_address[9:3];
  assign access_index = access_address[2:0];
  assign access_port  = access_address[4:3];

  always_comb begin
    read_value = '0;
    case (access_group)
      7'h00: begin
        if (access_index == 3'd0) begin
          read_value = BLOCK_ID;
        end else if (access_index == 3'd1) begin
          read_value = {16'd0, replay_timeout};
        end
      end

      7'h02: read_value = {20'd0, limit_full_reg[access_index]};

      7'h03: read_value = {20'd0, limit_half_reg[access_index]};

      7'h08, 7'h09, 7'h0A, 7'h0B: begin
        case (access_index)
          3'd0:    read_value = {28'd0, status[4*access_port +: 4]};
          3'd1:    read_value = {16'd0, replay_count[access_port]};
          3'd2:    read_value = {16'd0, discard_count[access_port]};
          3'd3:    read_value = {16'd0, crc_count[access_port]};
          3'd4:    read_value = {16'd0, drop_count[access_port]};
          default: read_value = '0;
        endcase
      end

      default: read_value = '0;
    endcase
  end

  // ACCESS AND ANSWER
  // Neither the answer nor the read data is touched by the core reset, which
  // would otherwise complete a pending access or one whose answer is still
  // crossing with wrong data.
  always_ff @(posedge clk) begin
    if (!bus_ready_sync || (rst_n && access_valid)) begin
      acknowledge_toggle <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && access_valid) begin
      read_hold <= read_value;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_timeout <= 16'h0800;
      limit_full_reg <= {8{12'h400}};
      limit_half_reg <= {8{12'h200}};
    end else if (access_valid && access_write) begin
      if (access_address == 10'h001) begin
        replay_timeout <= access_wdata[15:0];
      end
      if (access_group == 7'h02) begin
        limit_full_reg[access_index] <= access_wdata[11:0];
      end
      if (access_group == 7'h03) begin
        limit_half_reg[access_index] <= access_wdata[11:0];
      end
    end
  end

  assign limit_full = limit_full_reg;
  assign limit_half = limit_half_reg;

  // STATUS COUNTERS
  // Events are registered ahead of the counters, because they come from
  // other units late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_event  <= '0;
      crc_event     <= '0;
      drop_event    <= '0;
      discard_event <= '0;
    end else begin
      replay_event  <= evt_replay;
      crc_event     <= evt_crc;
      drop_event    <= evt_drop;
      discard_event <= discard_valid;
    end
  end

  always_ff @(posedge clk) begin
    discard_frames_reg <= discard_frames;
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_count[port]  <= '0;
        discard_count[port] <= '0;
        crc_count[port]     <= '0;
        drop_count[port]    <= '0;
      end else begin
        if (replay_event[port]) begin
          replay_count[port] <= replay_count[port] + 16'd1;
        end
        if (discard_event[port]) begin
          discard_count[port] <= discard_count[port] + 16'(discard_frames_reg[9*port +: 9]);
        end
        if (crc_event[port]) begin
          crc_count[port] <= crc_count[port] + 16'd1;
        end
        if (drop_event[port]) begin
          drop_count[port] <= drop_count[port] + 16'd1;
        end
      end
    end
  end

endmodule
