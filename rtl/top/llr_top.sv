// Top level of the four-port link-level retry group.
module llr_top (
  // CLOCKS, RESETS AND TEST
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           hclk,
  input  logic           rst_ahb_n,
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic           scan_in0,
  input  logic           scan_in1,
  input  logic           scan_in2,
  input  logic           scan_in3,
  input  logic           scan_in4,
  input  logic           scan_in5,
  input  logic           scan_in6,
  input  logic           scan_in7,
  input  logic           scan_in8,
  input  logic           scan_in9,
  input  logic           scan_in10,
  input  logic           scan_in11,
  input  logic           scan_in12,
  input  logic           scan_in13,
  input  logic           scan_in14,
  input  logic           scan_in15,
  input  logic           scan_in16,
  input  logic           scan_in17,
  input  logic           scan_in18,
  input  logic           scan_in19,
  input  logic           scan_in20,
  input  logic           scan_in21,
  input  logic           scan_in22,
  input  logic           scan_in23,
  input  logic           scan_in24,
  input  logic           scan_in25,
  input  logic           scan_in26,
  input  logic           scan_in27,
  input  logic           scan_in28,
  input  logic           scan_in29,
  input  logic           scan_in30,
  input  logic           scan_in31,
  input  logic           scan_in32,
  input  logic           scan_in33,
  input  logic           scan_in34,
  input  logic           scan_in35,
  input  logic           scan_in36,
  input  logic           scan_in37,
  input  logic           scan_in38,
  input  logic           scan_in39,
  input  logic           scan_in40,
  input  logic           scan_in41,
  input  logic           scan_in42,
  output logic           scan_out0,
  output logic           scan_out1,
  output logic           scan_out2,
  output logic           scan_out3,
  output logic           scan_out4,
  output logic           scan_out5,
  output logic           scan_out6,
  output logic           scan_out7,
  output logic           scan_out8,
  output logic           scan_out9,
  output logic           scan_out10,
  output logic           scan_out11,
  output logic           scan_out12,
  output logic           scan_out13,
  output logic           scan_out14,
  output logic           scan_out15,
  output logic           scan_out16,
  output logic           scan_out17,
  output logic           scan_out18,
  output logic           scan_out19,
  output logic           scan_out20,
  output logic           scan_out21,
  output logic           scan_out22,
  output logic           scan_out23,
  output logic           scan_out24,
  output logic           scan_out25,
  output logic           scan_out26,
  output logic           scan_out27,
  output logic           scan_out28,
  output logic           scan_out29,
  output logic           scan_out30,
  output logic           scan_out31,
  output logic           scan_out32,
  output logic           scan_out33,
  output logic           scan_out34,
  output logic           scan_out35,
  output logic           scan_out36,
  output logic           scan_out37,
  output logic           scan_out38,
  output logic           scan_out39,
  output logic           scan_out40,
  output logic           scan_out41,
  output logic           scan_out42,

  // PORT 0
  input  logic           clk_pf0,
  input  logic           clk_ph0,
  input  logic           rst_port0_n,
  output logic           pcs0_tx_valid,
  input  logic           pcs0_tx_ready,
  output logic [255:0]   pcs0_tx_data,
  output logic           pcs0_tx_sop,
  output logic           pcs0_tx_eop,
  output logic [12:0]    pcs0_tx_len,
  input  logic           pcs0_rx_valid,
  output logic           pcs0_rx_ready,
  input  logic [255:0]   pcs0_rx_data,
  input  logic           pcs0_rx_sop,
  input  logic           pcs0_rx_eop,
  input  logic [12:0]    pcs0_rx_len,
  input  logic           pcs0_rate_req,
  input  logic           pcs0_rate_half,
  output logic           pcs0_rate_ack,
  input  logic           sw0_tx_valid,
  output logic           sw0_tx_ready,
  input  logic [255:0]   sw0_tx_data,
  input  logic           sw0_tx_sop,
  input  logic           sw0_tx_eop,
  input  logic [12:0]    sw0_tx_len,
  input  logic [2:0]     sw0_tx_tc,
  output logic [7:0]     sw0_tx_tc_ready,
  output logic           sw0_rx_valid,
  input  logic           sw0_rx_ready,
  output logic [255:0]   sw0_rx_data,
  output logic           sw0_rx_sop,
  output logic           sw0_rx_eop,
  output logic [12:0]    sw0_rx_len,
  output logic [2:0]     sw0_rx_tc,
  output logic           sw0_rx_err,
  input  logic           sw0_rx_credit_valid,
  input  logic [2:0]     sw0_rx_credit_tc,
  input  logic [7:0]     sw0_rx_credit_beats,

  // PORT 1
  input  logic           clk_pf1,
  input  logic           clk_ph1,
  input  logic           rst_port1_n,
  output logic           pcs1_tx_valid,
  input  logic           pcs1_tx_ready,
  output logic [255:0]   pcs1_tx_data,
  output logic           pcs1_tx_sop,
  output logic           pcs1_tx_eop,
  output logic [12:0]    pcs1_tx_len,
  input  logic           pcs1_rx_valid,
  output logic           pcs1_rx_ready,
  input  logic [255:0]   pcs1_rx_data,
  input  logic           pcs1_rx_sop,
  input  logic           pcs1_rx_eop,
  input  logic [12:0]    pcs1_rx_len,
  input  logic           pcs1_rate_req,
  input  logic           pcs1_rate_half,
  output logic           pcs1_rate_ack,
  input  logic           sw1_tx_valid,
  output logic           sw1_tx_ready,
  input  logic [255:0]   sw1_tx_data,
  input  logic           sw1_tx_sop,
  input  logic           sw1_tx_eop,
  input  logic [12:0]    sw1_tx_len,
  input  logic [2:0]     sw1_tx_tc,
  output logic [7:0]     sw1_tx_tc_ready,
  output logic           sw1_rx_valid,
  input  logic           sw1_rx_ready,
  output logic [255:0]   sw1_rx_data,
  output logic           sw1_rx_sop,
  output logic           sw1_rx_eop,
  output logic [12:0]    sw1_rx_len,
  output logic [2:0]     sw1_rx_tc,
  output logic           sw1_rx_err,
  input  logic           sw1_rx_credit_valid,
  input  logic [2:0]     sw1_rx_credit_tc,
  input  logic [7:0]     sw1_rx_credit_beats,

  // PORT 2
  input  logic           clk_pf2,
  input  logic           clk_ph2,
  input  logic           rst_port2_n,
  output logic           pcs2_tx_valid,
  input  logic           pcs2_tx_ready,
  output logic [255:0]   pcs2_tx_data,
  output logic           pcs2_tx_sop,
  output logic           pcs2_tx_eop,
  output logic [12:0]    pcs2_tx_len,
  input  logic           pcs2_rx_valid,
  output logic           pcs2_rx_ready,
  input  logic [255:0]   pcs2_rx_data,
  input  logic           pcs2_rx_sop,
  input  logic           pcs2_rx_eop,
  input  logic [12:0]    pcs2_rx_len,
  input  logic           pcs2_rate_req,
  input  logic           pcs2_rate_half,
  output logic           pcs2_rate_ack,
  input  logic           sw2_tx_valid,
  output logic           sw2_tx_ready,
  input  logic [255:0]   sw2_tx_data,
  input  logic           sw2_tx_sop,
  input  logic           sw2_tx_eop,
  input  logic [12:0]    sw2_tx_len,
  input  logic [2:0]     sw2_tx_tc,
  output logic [7:0]     sw2_tx_tc_ready,
  output logic           sw2_rx_valid,
  input  logic           sw2_rx_ready,
  output logic [255:0]   sw2_rx_data,
  output logic           sw2_rx_sop,
  output logic           sw2_rx_eop,
  output logic [12:0]    sw2_rx_len,
  output logic [2:0]     sw2_rx_tc,
  output logic           sw2_rx_err,
  input  logic           sw2_rx_credit_valid,
  input  logic [2:0]     sw2_rx_credit_tc,
  input  logic [7:0]     sw2_rx_credit_beats,

  // PORT 3
  input  logic           clk_pf3,
  input  logic           clk_ph3,
  input  logic           rst_port3_n,
  output logic           pcs3_tx_valid,
  input  logic           pcs3_tx_ready,
  output logic [255:0]   pcs3_tx_data,
  output logic           pcs3_tx_sop,
  output logic           pcs3_tx_eop,
  output logic [12:0]    pcs3_tx_len,
  input  logic           pcs3_rx_valid,
  output logic           pcs3_rx_ready,
  input  logic [255:0]   pcs3_rx_data,
  input  logic           pcs3_rx_sop,
  input  logic           pcs3_rx_eop,
  input  logic [12:0]    pcs3_rx_len,
  input  logic           pcs3_rate_req,
  input  logic           pcs3_rate_half,
  output logic           pcs3_rate_ack,
  input  logic           sw3_tx_valid,
  output logic           sw3_tx_ready,
  input  logic [255:0]   sw3_tx_data,
  input  logic           sw3_tx_sop,
  input  logic           sw3_tx_eop,
  input  logic [12:0]    sw3_tx_len,
  input  logic [2:0]     sw3_tx_tc,
  output logic [7:0]     sw3_tx_tc_ready,
  output logic           sw3_rx_valid,
  input  logic           sw3_rx_ready,
  output logic [255:0]   sw3_rx_data,
  output logic           sw3_rx_sop,
  output logic           sw3_rx_eop,
  output logic [12:0]    sw3_rx_len,
  output logic [2:0]     sw3_rx_tc,
  output logic           sw3_rx_err,
  input  logic           sw3_rx_credit_valid,
  input  logic [2:0]     sw3_rx_credit_tc,
  input  logic [7:0]     sw3_rx_credit_beats,

  // AHB-LITE
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp
);

  // CLOCK ROOTS AND RESETS
  logic core_clock;
  logic ahb_clock;
  logic core_rst_n;
  logic ahb_rst_n;

  clock_test_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_test_mux u_ahb_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clock)
  );

  reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_raw (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk       (ahb_clock),
    .rst_n_raw (rst_ahb_n),
    .scan_mode (scan_mode),
    .rst_n     (ahb_rst_n)
  );

  // SCAN
  // Chains 0 to 10 belong to the top and are stitched by the scan stage.
  assign scan_out0 = 1'b0;
  assign scan_out1 = 1'b0;
  assign scan_out2 = 1'b0;
  assign scan_out3 = 1'b0;
  assign scan_out4 = 1'b0;
  assign scan_out5 = 1'b0;
  assign scan_out6 = 1'b0;
  assign scan_out7 = 1'b0;
  assign scan_out8 = 1'b0;
  assign scan_out9 = 1'b0;
  assign scan_out10 = 1'b0;

  // SWITCH-CORE TRANSMIT SIDE
  logic [3:0]   sw_tx_valid;
  logic [3:0]   sw_tx_ready;
  logic [255:0] sw_tx_data [4];
  logic [3:0]   sw_tx_sop;
  logic [3:0]   sw_tx_eop;
  logic [12:0]  sw_tx_len [4];
  logic [2:0]   sw_tx_tc [4];
  logic [7:0]   sw_tx_tc_ready [4];

  assign sw_tx_valid[0] = sw0_tx_valid;
  assign sw_tx_data[0] = sw0_tx_data;
  assign sw_tx_sop[0] = sw0_tx_sop;
  assign sw_tx_eop[0] = sw0_tx_eop;
  assign sw_tx_len[0] = sw0_tx_len;
  assign sw_tx_tc[0] = sw0_tx_tc;
  assign sw0_tx_ready    = sw_tx_ready[0];
  assign sw0_tx_tc_ready = sw_tx_tc_ready[0];

  assign sw_tx_valid[1] = sw1_tx_valid;
  assign sw_tx_data[1] = sw1_tx_data;
  assign sw_tx_sop[1] = sw1_tx_sop;
  assign sw_tx_eop[1] = sw1_tx_eop;
  assign sw_tx_len[1] = sw1_tx_len;
  assign sw_tx_tc[1] = sw1_tx_tc;
  assign sw1_tx_ready    = sw_tx_ready[1];
  assign sw1_tx_tc_ready = sw_tx_tc_ready[1];

  assign sw_tx_valid[2] = sw2_tx_valid;
  assign sw_tx_data[2] = sw2_tx_data;
  assign sw_tx_sop[2] = sw2_tx_sop;
  assign sw_tx_eop[2] = sw2_tx_eop;
  assign sw_tx_len[2] = sw2_tx_len;
  assign sw_tx_tc[2] = sw2_tx_tc;
  assign sw2_tx_ready    = sw_tx_ready[2];
  assign sw2_tx_tc_ready = sw_tx_tc_ready[2];

  assign sw_tx_valid[3] = sw3_tx_valid;
  assign sw_tx_data[3] = sw3_tx_data;
  assign sw_tx_sop[3] = sw3_tx_sop;
  assign sw_tx_eop[3] = sw3_tx_eop;
  assign sw_tx_len[3] = sw3_tx_len;
  assign sw_tx_tc[3] = sw3_tx_tc;
  assign sw3_tx_ready    = sw_tx_ready[3];
  assign sw3_tx_tc_ready = sw_tx_tc_ready[3];

  // SWITCH-CORE RECEIVE SIDE
  logic [3:0]   sw_rx_valid;
  logic [3:0]   sw_rx_ready;
  logic [255:0] sw_rx_data [4];
  logic [3:0]   sw_rx_sop;
  logic [3:0]   sw_rx_eop;
  logic [12:0]  sw_rx_len [4];
  logic [2:0]   sw_rx_tc [4];
  logic [3:0]   sw_rx_err;

  assign sw0_rx_valid   = sw_rx_valid[0];
  assign sw0_rx_data    = sw_rx_data[0];
  assign sw0_rx_sop     = sw_rx_sop[0];
  assign sw0_rx_eop     = sw_rx_eop[0];
  assign sw0_rx_len     = sw_rx_len[0];
  assign sw0_rx_tc      = sw_rx_tc[0];
  assign sw0_rx_err     = sw_rx_err[0];
  assign sw_rx_ready[0] = sw0_rx_ready;

  assign sw1_rx_valid   = sw_rx_valid[1];
  assign sw1_rx_data    = sw_rx_data[1];
  assign sw1_rx_sop     = sw_rx_sop[1];
  assign sw1_rx_eop     = sw_rx_eop[1];
  assign sw1_rx_len     = sw_rx_len[1];
  assign sw1_rx_tc      = sw_rx_tc[1];
  assign sw1_rx_err     = sw_rx_err[1];
  assign sw_rx_ready[1] = sw1_rx_ready;

  assign sw2_rx_valid   = sw_rx_valid[2];
  assign sw2_rx_data    = sw_rx_data[2];
  assign sw2_rx_sop     = sw_rx_sop[2];
  assign sw2_rx_eop     = sw_rx_eop[2];
  assign sw2_rx_len     = sw_rx_len[2];
  assign sw2_rx_tc      = sw_rx_tc[2];
  assign sw2_rx_err     = sw_rx_err[2];
  assign sw_rx_ready[2] = sw2_rx_ready;

  assign sw3_rx_valid   = sw_rx_valid[3];
  assign sw3_rx_data    = sw_rx_data[3];
  assign sw3_rx_sop     = sw_rx_sop[3];
  assign sw3_rx_eop     = sw_rx_eop[3];
  assign sw3_rx_len     = sw_rx_len[3];
  assign sw3_rx_tc      = sw_rx_tc[3];
  assign sw3_rx_err     = sw_rx_err[3];
  assign sw_rx_ready[3] = sw3_rx_ready;

  // PARTITION CORE SIDE
  logic [3:0]   rx_valid;
  logic [3:0]   rx_ready;
  logic [255:0] rx_data [4];
  logic [3:0]   rx_sop;
  logic [3:0]   rx_eop;
  logic [12:0]  rx_len [4];
  logic [2:0]   rx_tc [4];
  logic [3:0]   rx_err;
  logic [3:0]   tx_valid;
  logic [255:0] tx_data [4];
  logic [3:0]   tx_sop;
  logic [3:0]   tx_eop;
  logic [12:0]  tx_len [4];
  logic [11:0]  tx_seq [4];
  logic [2:0]   tx_tc [4];
  logic [3:0]   tx_abort;
  logic [3:0]   tx_free [4];
  logic [3:0]   tx_idle;
  logic [11:0]  ack_seq [4];
  logic [3:0]   nack_valid;
  logic [11:0]  nack_seq [4];
  logic [95:0]  credit_ret [4];
  logic [3:0]   link_init;
  logic [3:0]   link_up;
  logic [3:0]   rate_req;
  logic [3:0]   rate_half;
  logic [3:0]   clk_half;
  logic [3:0]   clk_is_half;
  logic [3:0]   rate_ack;
  logic [3:0]   evt_crc;
  logic [3:0]   evt_drop;

  // REGISTERS
  logic [15:0]  replay_timeout;
  logic [95:0]  limit_full;
  logic [95:0]  limit_half;
  logic [15:0]  status;
  logic [3:0]   evt_replay;
  logic [3:0]   discard_valid;
  logic [35:0]  discard_frames;

  ahb_regs u_regs (
    .hclk           (ahb_clock),
    .hrst_n         (ahb_rst_n),
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .replay_timeout (replay_timeout),
    .limit_full     (limit_full),
    .limit_half     (limit_half),
    .status         (status),
    .evt_replay     (evt_replay),
    .evt_crc        (evt_crc),
    .evt_drop       (evt_drop),
    .discard_valid  (discard_valid),
    .discard_frames (discard_frames)
  );

  // BANK SLOT
  // Port p owns bank (p + slot) mod 4 in every core cycle.
  logic [1:0] slot;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // CROSSBAR
  logic [3:0]    write_pending [4];     // per port, one bit per entry
  logic [35:0]   write_row [4];
  logic [255:0]  write_data [4];       // per port, entry of the bank that it owns
  logic [3:0]    read_issue;
  logic [8:0]    read_row [4];
  logic [1023:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_channel #(
      .BANK (b)
    ) u_bank (
      .clk           (core_clock),
      .rst_n         (core_rst_n),
      .slot          (slot),
      .write_pending ({write_pending[3][b], write_pending[2][b], write_pending[1][b], write_pending[0][b]}),
      .write_row     ({write_row[3][9*b +: 9], write_row[2][9*b +: 9], write_row[1][9*b +: 9], write_row[0][9*b +: 9]}),
      .write_data    ({write_data[3], write_data[2], write_data[1], write_data[0]}),
      .read_issue    (read_issue),
      .read_row      ({read_row[3], read_row[2], read_row[1], read_row[0]}),
      .read_data     (bank_data[256*b +: 256])
    );
  end

  // PORT ENGINES
  logic [3:0] rst_port_pin_n;

  assign rst_port_pin_n = {rst_port3_n, rst_port2_n, rst_port1_n, rst_port0_n};

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         load_open;
    logic [1:0]   load_index;
    logic [6:0]   load_row;
    logic [255:0] load_data;
    logic         load_sop;
    logic         load_eop;
    logic [12:0]  load_len;
    logic [2:0]   load_tc;
    logic [11:0]  load_seq;
    logic         table_write;
    logic [7:0]   table_index;
    logic [31:0]  table_entry;
    logic [11:0]  accepted_seq;
    logic [11:0]  end_seq;
    logic [8:0]   fill;
    logic         admission_stopped;
    logic         admission_idle;

    logic         read_sop;
    logic         read_eop;
    logic [12:0]  read_len;
    logic [2:0]   read_tc;
    logic [11:0]  read_seq;
    logic [3:0]   entry_free;
    logic         staging_empty;
    logic         cut_request;
    logic         cut_busy_next;
    logic         flushing_next;
    logic         flush_done;
    logic         flushing_north;
    logic [3:0]   staging_room;

    logic         replay_hold;
    logic         restart;
    logic [11:0]  oldest_seq;
    logic [8:0]   oldest_start;
    logic         window_empty;
    logic         replay_active;

    logic         stop_admission;
    logic         rows_half;
    logic         resize;
    logic         rescale_busy;

    logic         tx_skid_port_rst_n;   // rst_portN_n synchronized to clk_core
    logic         tx_skid_open;         // link up and port out of reset, beside the buffer
    logic         tx_skid_rst_n;
    logic         offer_valid;
    logic         offer_ready;
    logic [255:0] offer_data;
    logic         offer_sop;
    logic         offer_eop;
    logic [12:0]  offer_len;
    logic [2:0]   offer_tc;

    // SWITCH-CORE BOUNDARY
    // The transmit buffer is held in reset while the link is down or the port
    // is in reset, and drops what it held. Admission takes the frame left open
    // at the pins as the tail of a cut frame.
    // Both conditions pass one register beside the buffer. core_link_up starts
    // south of the macro row, and the synchronized port reset changes between
    // edges while admission stays out of reset.
    reset_sync u_tx_skid_reset (
      .clk       (core_clock),
      .rst_n_raw (rst_port_pin_n[p]),
      .scan_mode (scan_mode),
      .rst_n     (tx_skid_port_rst_n)
    );

    always_ff @(posedge core_clock) begin
      if (!core_rst_n) begin
        tx_skid_open <= 1'b0;
      end else begin
        tx_skid_open <= tx_skid_port_rst_n & link_up[p];
      end
    end

    assign tx_skid_rst_n = core_rst_n & tx_skid_open;

    core_skid #(
      .WIDTH   (274),
      .CONTROL (2)
    ) u_tx_skid (
      .clk       (core_clock),
      .rst_n     (tx_skid_rst_n),
      .in_valid  (sw_tx_valid[p]),
      .in_ready  (sw_tx_ready[p]),
      .in_data   ({sw_tx_data[p], sw_tx_len[p], sw_tx_tc[p], sw_tx_eop[p], sw_tx_sop[p]}),
      .out_valid (offer_valid),
      .out_ready (offer_ready),
      .out_data  ({offer_data, offer_len, offer_tc, offer_eop, offer_sop})
    );

    core_skid #(
      .WIDTH   (275),
      .CONTROL (3)
    ) u_rx_skid (
      .clk       (core_clock),
      .rst_n     (core_rst_n),
      .in_valid  (rx_valid[p]),
      .in_ready  (rx_ready[p]),
      .in_data   ({rx_data[p], rx_len[p], rx_tc[p], rx_err[p], rx_eop[p], rx_sop[p]}),
      .out_valid (sw_rx_valid[p]),
      .out_ready (sw_rx_ready[p]),
      .out_data  ({sw_rx_data[p], sw_rx_len[p], sw_rx_tc[p], sw_rx_err[p], sw_rx_eop[p], sw_rx_sop[p]})
    );

    port_admission #(
      .PORT (p)
    ) u_admission (
      .clk            (core_clock),
      .rst_n          (core_rst_n),
      .sw_tx_valid    (offer_valid),
      .sw_tx_ready    (offer_ready),
      .sw_tx_data     (offer_data),
      .sw_tx_sop      (offer_sop),
      .sw_tx_eop      (offer_eop),
      .sw_tx_len      (offer_len),
      .sw_tx_tc       (offer_tc),
      .sw_tx_tc_ready (sw_tx_tc_ready[p]),
      .pin_take       (sw_tx_valid[p] & sw_tx_ready[p]),
      .pin_sop        (sw_tx_sop[p]),
      .pin_eop        (sw_tx_eop[p]),
      .pin_tc         (sw_tx_tc[p]),
      .limit_full     (limit_full),
      .limit_half     (limit_half),
      .credit_ret     (credit_ret[p]),
      .rows_half      (rows_half),
      .resize         (resize),
      .rescale_busy   (rescale_busy),
      .link_up        (link_up[p]),
      .hold           (replay_hold | stop_admission),
      .restart        (restart),
      .oldest_seq     (oldest_seq),
      .oldest_start   (oldest_start),
      .room           (staging_room),
      .staging_empty  (staging_empty),
      .flushing       (flushing_north),
      .load_open      (load_open),
      .load_index     (load_index),
      .load_row       (load_row),
      .load_data      (load_data),
      .load_sop       (load_sop),
      .load_eop       (load_eop),
      .load_len       (load_len),
      .load_tc        (load_tc),
      .load_seq       (load_seq),
      .table_write    (table_write),
      .table_index    (table_index),
      .table_entry    (table_entry),
      .accepted_seq   (accepted_seq),
      .end_seq        (end_seq),
      .fill           (fill),
      .stopped        (admission_stopped),
      .idle           (admission_idle)
    );

    port_staging #(
      .PORT (p)
    ) u_staging (
      .clk           (core_clock),
      .rst_n         (core_rst_n),
      .slot          (slot),
      .load_valid    (offer_valid),
      .load_open     (load_open),
      .link_up       (link_up[p]),
      .load_index    (load_index),
      .load_row      (load_row),
      .load_data     (load_data),
      .load_sop      (load_sop),
      .load_eop      (load_eop),
      .load_len      (load_len),
      .load_tc       (load_tc),
      .load_seq      (load_seq),
      .read_issue    (read_issue[p]),
      .read_sop      (read_sop),
      .read_eop      (read_eop),
      .read_len      (read_len),
      .read_tc       (read_tc),
      .read_seq      (read_seq),
      .bank_data     (bank_data),
      .write_pending (write_pending[p]),
      .write_row     (write_row[p]),
      .write_data    (write_data[p]),
      .free_next     (entry_free),
      .empty         (staging_empty),
      .cut_request   (cut_request),
      .link_init     (link_init[p]),
      .cut_busy_next (cut_busy_next),
      .flushing_next (flushing_next),
      .flush_done    (flush_done),
      .link_held     (discard_valid[p]),
      .tx_free       (tx_free[p]),
      .tx_valid      (tx_valid[p]),
      .tx_data       (tx_data[p]),
      .tx_sop        (tx_sop[p]),
      .tx_eop        (tx_eop[p]),
      .tx_len        (tx_len[p]),
      .tx_seq        (tx_seq[p]),
      .tx_tc         (tx_tc[p]),
      .tx_abort      (tx_abort[p])
    );

    port_replay #(
      .PORT (p)
    ) u_replay (
      .clk               (core_clock),
      .rst_n             (core_rst_n),
      .slot              (slot),
      .ack_seq           (ack_seq[p]),
      .nack_valid        (nack_valid[p]),
      .nack_seq          (nack_seq[p]),
      .link_init         (link_init[p]),
      .link_up           (link_up[p]),
      .port_rst_n        (tx_skid_port_rst_n),
      .tx_free           (tx_free[p]),
      .tx_write          (tx_valid[p]),
      .replay_timeout    (replay_timeout),
      .rows_half         (rows_half),
      .accepted_seq      (accepted_seq),
      .end_seq           (end_seq),
      .fill              (fill),
      .admission_stopped (admission_stopped),
      .table_write       (table_write),
      .table_index       (table_index),
      .table_entry       (table_entry),
      .hold              (replay_hold),
      .restart           (restart),
      .oldest_seq        (oldest_seq),
      .oldest_start      (oldest_start),
      .window_empty      (window_empty),
      .entry_free        (entry_free),
      .cut_busy_next     (cut_busy_next),
      .flushing_next     (flushing_next),
      .flush_done        (flush_done),
      .flushing_north    (flushing_north),
      .room              (staging_room),
      .cut_request       (cut_request),
      .read_issue        (read_issue[p]),
      .read_row          (read_row[p]),
      .read_sop          (read_sop),
      .read_eop          (read_eop),
      .read_len          (read_len),
      .read_tc           (read_tc),
      .read_seq          (read_seq),
      .replay_active     (replay_active),
      .evt_replay        (evt_replay[p]),
      .discard_frames    (discard_frames[9*p +: 9])
    );

    rescale_ctrl u_rescale (
      .clk            (core_clock),
      .rst_n          (core_rst_n),
      .rst_port_n     (tx_skid_port_rst_n),
      .rate_req       (rate_req[p]),
      .rate_half      (rate_half[p]),
      .tx_idle        (tx_idle[p]),
      .clk_is_half    (clk_is_half[p]),
      .admission_idle (admission_idle),
      .window_empty   (window_empty),
      .stop_admission (stop_admission),
      .clk_half       (clk_half[p]),
      .rate_ack       (rate_ack[p]),
      .rows_half      (rows_half),
      .resize         (resize),
      .busy           (rescale_busy)
    );

    assign status[4*p +: 4] = {replay_active, rescale_busy, clk_is_half[p], link_up[p]};
  end

  // PARTITION 0
  llr_port u_port0 (
    .clk_core             (clk_core),
    .clk_pf               (clk_pf0),
    .clk_ph               (clk_ph0),
    .scan_clk             (scan_clk),
    .rst_core_n           (rst_core_n),
    .rst_port_n           (rst_port0_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in0                (scan_in11),
    .scan_in1                (scan_in12),
    .scan_in2                (scan_in13),
    .scan_in3                (scan_in14),
    .scan_in4                (scan_in15),
    .scan_in5                (scan_in16),
    .scan_in6                (scan_in17),
    .scan_in7                (scan_in18),
    .scan_out0               (scan_out11),
    .scan_out1               (scan_out12),
    .scan_out2               (scan_out13),
    .scan_out3               (scan_out14),
    .scan_out4               (scan_out15),
    .scan_out5               (scan_out16),
    .scan_out6               (scan_out17),
    .scan_out7               (scan_out18),
    .pcs_tx_valid         (pcs0_tx_valid),
    .pcs_tx_ready         (pcs0_tx_ready),
    .pcs_tx_data          (pcs0_tx_data),
    .pcs_tx_sop           (pcs0_tx_sop),
    .pcs_tx_eop           (pcs0_tx_eop),
    .pcs_tx_len           (pcs0_tx_len),
    .pcs_rx_valid         (pcs0_rx_valid),
    .pcs_rx_ready         (pcs0_rx_ready),
    .pcs_rx_data          (pcs0_rx_data),
    .pcs_rx_sop           (pcs0_rx_sop),
    .pcs_rx_eop           (pcs0_rx_eop),
    .pcs_rx_len           (pcs0_rx_len),
    .pcs_rate_req         (pcs0_rate_req),
    .pcs_rate_half        (pcs0_rate_half),
    .pcs_rate_ack         (pcs0_rate_ack),
    .core_tx_valid        (tx_valid[0]),
    .core_tx_data         (tx_data[0]),
    .core_tx_sop          (tx_sop[0]),
    .core_tx_eop          (tx_eop[0]),
    .core_tx_len          (tx_len[0]),
    .core_tx_seq          (tx_seq[0]),
    .core_tx_tc           (tx_tc[0]),
    .core_tx_abort        (tx_abort[0]),
    .core_tx_free         (tx_free[0]),
    .core_tx_idle         (tx_idle[0]),
    .core_rx_valid        (rx_valid[0]),
    .core_rx_ready        (rx_ready[0]),
    .core_rx_data         (rx_data[0]),
    .core_rx_sop          (rx_sop[0]),
    .core_rx_eop          (rx_eop[0]),
    .core_rx_len          (rx_len[0]),
    .core_rx_tc           (rx_tc[0]),
    .core_rx_err          (rx_err[0]),
    .core_rx_credit_valid (sw0_rx_credit_valid),
    .core_rx_credit_tc    (sw0_rx_credit_tc),
    .core_rx_credit_beats (sw0_rx_credit_beats),
    .core_ack_seq         (ack_seq[0]),
    .core_nack_valid      (nack_valid[0]),
    .core_nack_seq        (nack_seq[0]),
    .core_credit_ret      (credit_ret[0]),
    .core_link_init       (link_init[0]),
    .core_link_up         (link_up[0]),
    .core_rate_req        (rate_req[0]),
    .core_rate_half       (rate_half[0]),
    .core_clk_half        (clk_half[0]),
    .core_clk_is_half     (clk_is_half[0]),
    .core_rate_ack        (rate_ack[0]),
    .core_evt_crc         (evt_crc[0]),
    .core_evt_drop        (evt_drop[0])
  );

  // PARTITION 1
  llr_port u_port1 (
    .clk_core             (clk_core),
    .clk_pf               (clk_pf1),
    .clk_ph               (clk_ph1),
    .scan_clk             (scan_clk),
    .rst_core_n           (rst_core_n),
    .rst_port_n           (rst_port1_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in0                (scan_in19),
    .scan_in1                (scan_in20),
    .scan_in2                (scan_in21),
    .scan_in3                (scan_in22),
    .scan_in4                (scan_in23),
    .scan_in5                (scan_in24),
    .scan_in6                (scan_in25),
    .scan_in7                (scan_in26),
    .scan_out0               (scan_out19),
    .scan_out1               (scan_out20),
    .scan_out2               (scan_out21),
    .scan_out3               (scan_out22),
    .scan_out4               (scan_out23),
    .scan_out5               (scan_out24),
    .scan_out6               (scan_out25),
    .scan_out7               (scan_out26),
    .pcs_tx_valid         (pcs1_tx_valid),
    .pcs_tx_ready         (pcs1_tx_ready),
    .pcs_tx_data          (pcs1_tx_data),
    .pcs_tx_sop           (pcs1_tx_sop),
    .pcs_tx_eop           (pcs1_tx_eop),
    .pcs_tx_len           (pcs1_tx_len),
    .pcs_rx_valid         (pcs1_rx_valid),
    .pcs_rx_ready         (pcs1_rx_ready),
    .pcs_rx_data          (pcs1_rx_data),
    .pcs_rx_sop           (pcs1_rx_sop),
    .pcs_rx_eop           (pcs1_rx_eop),
    .pcs_rx_len           (pcs1_rx_len),
    .pcs_rate_req         (pcs1_rate_req),
    .pcs_rate_half        (pcs1_rate_half),
    .pcs_rate_ack         (pcs1_rate_ack),
    .core_tx_valid        (tx_valid[1]),
    .core_tx_data         (tx_data[1]),
    .core_tx_sop          (tx_sop[1]),
    .core_tx_eop          (tx_eop[1]),
    .core_tx_len          (tx_len[1]),
    .core_tx_seq          (tx_seq[1]),
    .core_tx_tc           (tx_tc[1]),
    .core_tx_abort        (tx_abort[1]),
    .core_tx_free         (tx_free[1]),
    .core_tx_idle         (tx_idle[1]),
    .core_rx_valid        (rx_valid[1]),
    .core_rx_ready        (rx_ready[1]),
    .core_rx_data         (rx_data[1]),
    .core_rx_sop          (rx_sop[1]),
    .core_rx_eop          (rx_eop[1]),
    .core_rx_len          (rx_len[1]),
    .core_rx_tc           (rx_tc[1]),
    .core_rx_err          (rx_err[1]),
    .core_rx_credit_valid (sw1_rx_credit_valid),
    .core_rx_credit_tc    (sw1_rx_credit_tc),
    .core_rx_credit_beats (sw1_rx_credit_beats),
    .core_ack_seq         (ack_seq[1]),
    .core_nack_valid      (nack_valid[1]),
    .core_nack_seq        (nack_seq[1]),
    .core_credit_ret      (credit_ret[1]),
    .core_link_init       (link_init[1]),
    .core_link_up         (link_up[1]),
    .core_rate_req        (rate_req[1]),
    .core_rate_half       (rate_half[1]),
    .core_clk_half        (clk_half[1]),
    .core_clk_is_half     (clk_is_half[1]),
    .core_rate_ack        (rate_ack[1]),
    .core_evt_crc         (evt_crc[1]),
    .core_evt_drop        (evt_drop[1])
  );

  // PARTITION 2
  llr_port u_port2 (
    .clk_core             (clk_core),
    .clk_pf               (clk_pf2),
    .clk_ph               (clk_ph2),
    .scan_clk             (scan_clk),
    .rst_core_n           (rst_core_n),
    .rst_port_n           (rst_port2_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in0                (scan_in27),
    .scan_in1                (scan_in28),
    .scan_in2                (scan_in29),
    .scan_in3                (scan_in30),
    .scan_in4                (scan_in31),
    .scan_in5                (scan_in32),
    .scan_in6                (scan_in33),
    .scan_in7                (scan_in34),
    .scan_out0               (scan_out27),
    .scan_out1               (scan_out28),
    .scan_out2               (scan_out29),
    .scan_out3               (scan_out30),
    .scan_out4               (scan_out31),
    .scan_out5               (scan_out32),
    .scan_out6               (scan_out33),
    .scan_out7               (scan_out34),
    .pcs_tx_valid         (pcs2_tx_valid),
    .pcs_tx_ready         (pcs2_tx_ready),
    .pcs_tx_data          (pcs2_tx_data),
    .pcs_tx_sop           (pcs2_tx_sop),
    .pcs_tx_eop           (pcs2_tx_eop),
    .pcs_tx_len           (pcs2_tx_len),
    .pcs_rx_valid         (pcs2_rx_valid),
    .pcs_rx_ready         (pcs2_rx_ready),
    .pcs_rx_data          (pcs2_rx_data),
    .pcs_rx_sop           (pcs2_rx_sop),
    .pcs_rx_eop           (pcs2_rx_eop),
    .pcs_rx_len           (pcs2_rx_len),
    .pcs_rate_req         (pcs2_rate_req),
    .pcs_rate_half        (pcs2_rate_half),
    .pcs_rate_ack         (pcs2_rate_ack),
    .core_tx_valid        (tx_valid[2]),
    .core_tx_data         (tx_data[2]),
    .core_tx_sop          (tx_sop[2]),
    .core_tx_eop          (tx_eop[2]),
    .core_tx_len          (tx_len[2]),
    .core_tx_seq          (tx_seq[2]),
    .core_tx_tc           (tx_tc[2]),
    .core_tx_abort        (tx_abort[2]),
    .core_tx_free         (tx_free[2]),
    .core_tx_idle         (tx_idle[2]),
    .core_rx_valid        (rx_valid[2]),
    .core_rx_ready        (rx_ready[2]),
    .core_rx_data         (rx_data[2]),
    .core_rx_sop          (rx_sop[2]),
    .core_rx_eop          (rx_eop[2]),
    .core_rx_len          (rx_len[2]),
    .core_rx_tc           (rx_tc[2]),
    .core_rx_err          (rx_err[2]),
    .core_rx_credit_valid (sw2_rx_credit_valid),
    .core_rx_credit_tc    (sw2_rx_credit_tc),
    .core_rx_credit_beats (sw2_rx_credit_beats),
    .core_ack_seq         (ack_seq[2]),
    .core_nack_valid      (nack_valid[2]),
    .core_nack_seq        (nack_seq[2]),
    .core_credit_ret      (credit_ret[2]),
    .core_link_init       (link_init[2]),
    .core_link_up         (link_up[2]),
    .core_rate_req        (rate_req[2]),
    .core_rate_half       (rate_half[2]),
    .core_clk_half        (clk_half[2]),
    .core_clk_is_half     (clk_is_half[2]),
    .core_rate_ack        (rate_ack[2]),
    .core_evt_crc         (evt_crc[2]),
    .core_evt_drop        (evt_drop[2])
  );

  // PARTITION 3
  llr_port u_port3 (
    .clk_core             (clk_core),
    .clk_pf               (clk_pf3),
    .clk_ph               (clk_ph3),
    .scan_clk             (scan_clk),
    .rst_core_n           (rst_core_n),
    .rst_port_n           (rst_port3_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in0                (scan_in35),
    .scan_in1                (scan_in36),
    .scan_in2                (scan_in37),
    .scan_in3                (scan_in38),
    .scan_in4                (scan_in39),
    .scan_in5                (scan_in40),
    .scan_in6                (scan_in41),
    .scan_in7                (scan_in42),
    .scan_out0               (scan_out35),
    .scan_out1               (scan_out36),
    .scan_out2               (scan_out37),
    .scan_out3               (scan_out38),
    .scan_out4               (scan_out39),
    .scan_out5               (scan_out40),
    .scan_out6               (scan_out41),
    .scan_out7               (scan_out42),
    .pcs_tx_valid         (pcs3_tx_valid),
    .pcs_tx_ready         (pcs3_tx_ready),
    .pcs_tx_data          (pcs3_tx_data),
    .pcs_tx_sop           (pcs3_tx_sop),
    .pcs_tx_eop           (pcs3_tx_eop),
    .pcs_tx_len           (pcs3_tx_len),
    .pcs_rx_valid         (pcs3_rx_valid),
    .pcs_rx_ready         (pcs3_rx_ready),
    .pcs_rx_data          (pcs3_rx_data),
    .pcs_rx_sop           (pcs3_rx_sop),
    .pcs_rx_eop           (pcs3_rx_eop),
    .pcs_rx_len           (pcs3_rx_len),
    .pcs_rate_req         (pcs3_rate_req),
    .pcs_rate_half        (pcs3_rate_half),
    .pcs_rate_ack         (pcs3_rate_ack),
    .core_tx_valid        (tx_valid[3]),
    .core_tx_data         (tx_data[3]),
    .core_tx_sop          (tx_sop[3]),
    .core_tx_eop          (tx_eop[3]),
    .core_tx_len          (tx_len[3]),
    .core_tx_seq          (tx_seq[3]),
    .core_tx_tc           (tx_tc[3]),
    .core_tx_abort        (tx_abort[3]),
    .core_tx_free         (tx_free[3]),
    .core_tx_idle         (tx_idle[3]),
    .core_rx_valid        (rx_valid[3]),
    .core_rx_ready        (rx_ready[3]),
    .core_rx_data         (rx_data[3]),
    .core_rx_sop          (rx_sop[3]),
    .core_rx_eop          (rx_eop[3]),
    .core_rx_len          (rx_len[3]),
    .core_rx_tc           (rx_tc[3]),
    .core_rx_err          (rx_err[3]),
    .core_rx_credit_valid (sw3_rx_credit_valid),
    .core_rx_credit_tc    (sw3_rx_credit_tc),
    .core_rx_credit_beats (sw3_rx_credit_beats),
    .core_ack_seq         (ack_seq[3]),
    .core_nack_valid      (nack_valid[3]),
    .core_nack_seq        (nack_seq[3]),
    .core_credit_ret      (credit_ret[3]),
    .core_link_init       (link_init[3]),
    .core_link_up         (link_up[3]),
    .core_rate_req        (rate_req[3]),
    .core_rate_half       (rate_half[3]),
    .core_clk_half        (clk_half[3]),
    .core_clk_is_half     (clk_is_half[3]),
    .core_rate_ack        (rate_ack[3]),
    .core_evt_crc         (evt_crc[3]),
    .core_evt_drop        (evt_drop[3])
  );

endmodule
