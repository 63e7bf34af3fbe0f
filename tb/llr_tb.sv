`timescale 1ns/1ps

`ifndef LLR_DUT
`define LLR_DUT llr_top
`endif

module llr_tb;
  import llr_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_LIMIT_FULL     = 12'h040;
  localparam logic [11:0] REG_LIMIT_HALF     = 12'h060;
  localparam logic [11:0] REG_STATUS         = 12'h100;
  localparam logic [11:0] REG_REPLAYS        = 12'h104;
  localparam logic [11:0] REG_DISCARDS       = 12'h108;
  localparam logic [11:0] REG_CRC_ERRORS     = 12'h10C;
  localparam logic [11:0] REG_RX_DROPS       = 12'h110;
  localparam logic [31:0] ID_VALUE           = 32'h4C4C5201;

  // RUN SETTINGS
  string   test_name;
  int      seed = 0;
  real     core_period = 0.888889;
  real     pf_period   = 1.28;
  real     hclk_period = 4.0;
  real     scan_period = 10.0;
  real     port_offset[4] = '{default: 0};
  real     watchdog_ns = 90000.0;
  bit      clocks_on = 0;
  bit      xcheck_on = 0;
  bit      skip_credit_end[4][8] = '{default: '{default: 0}};
  bit      skip_ready_end[4][8] = '{default: '{default: 0}};

  // CLOCKS
  logic       clk_core = 0;
  logic       hclk     = 0;
  logic       scan_clk = 0;
  logic [3:0] clk_pf   = '0;
  logic [3:0] clk_ph   = '0;
  longint     core_cycles = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      if (clk_core)
        core_cycles++;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.37);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Each clk_ph rises with every second clk_pf edge, set in the same step.
  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      wait (clocks_on);
      #(port_offset[p]);
      forever begin
        clk_pf[p] = 1;
        clk_ph[p] = ~clk_ph[p];
        #(pf_period / 2.0);
        clk_pf[p] = 0;
        #(pf_period / 2.0);
      end
    end
  end

  // RESETS
  logic       rst_core_n = 0;
  logic       rst_ahb_n  = 0;
  logic [3:0] rst_port_n = '0;
  logic       rst_far_n  = 0;
  logic       scan_mode  = 0;
  logic       scan_en    = 0;

  // PINS
  logic         pcs_tx_valid        [4];
  logic         pcs_tx_ready        [4];
  logic [255:0] pcs_tx_data         [4];
  logic         pcs_tx_sop          [4];
  logic         pcs_tx_eop          [4];
  logic [12:0]  pcs_tx_len          [4];
  logic         pcs_rx_valid        [4];
  logic         pcs_rx_ready        [4];
  logic [255:0] pcs_rx_data         [4];
  logic         pcs_rx_sop          [4];
  logic         pcs_rx_eop          [4];
  logic [12:0]  pcs_rx_len          [4];
  logic         pcs_rate_req        [4];
  logic         pcs_rate_half       [4];
  logic         pcs_rate_ack        [4];
  logic         sw_tx_valid         [4];
  logic         sw_tx_ready         [4];
  logic [255:0] sw_tx_data          [4];
  logic         sw_tx_sop           [4];
  logic         sw_tx_eop           [4];
  logic [12:0]  sw_tx_len           [4];
  logic [2:0]   sw_tx_tc            [4];
  logic [7:0]   sw_tx_tc_ready      [4];
  logic         sw_rx_valid         [4];
  logic         sw_rx_ready         [4];
  logic [255:0] sw_rx_data          [4];
  logic         sw_rx_sop           [4];
  logic         sw_rx_eop           [4];
  logic [12:0]  sw_rx_len           [4];
  logic [2:0]   sw_rx_tc            [4];
  logic         sw_rx_err           [4];
  logic         sw_rx_credit_valid  [4];
  logic [2:0]   sw_rx_credit_tc     [4];
  logic [7:0]   sw_rx_credit_beats  [4];
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // DESIGN
  `LLR_DUT dut (
    .clk_core                    (clk_core),
    .hclk                        (hclk),
    .scan_clk                    (scan_clk),
    .rst_core_n                  (rst_core_n),
    .rst_ahb_n                   (rst_ahb_n),
    .scan_mode                   (scan_mode),
    .scan_en                     (scan_en),
    .clk_pf0                     (clk_pf[0]),
    .clk_ph0                     (clk_ph[0]),
    .rst_port0_n                 (rst_port_n[0]),
    .clk_pf1                     (clk_pf[1]),
    .clk_ph1                     (clk_ph[1]),
    .rst_port1_n                 (rst_port_n[1]),
    .clk_pf2                     (clk_pf[2]),
    .clk_ph2                     (clk_ph[2]),
    .rst_port2_n                 (rst_port_n[2]),
    .clk_pf3                     (clk_pf[3]),
    .clk_ph3                     (clk_ph[3]),
    .rst_port3_n                 (rst_port_n[3]),
    .pcs0_tx_valid               (pcs_tx_valid[0]),
    .pcs0_tx_ready               (pcs_tx_ready[0]),
    .pcs0_tx_data                (pcs_tx_data[0]),
    .pcs0_tx_sop                 (pcs_tx_sop[0]),
    .pcs0_tx_eop                 (pcs_tx_eop[0]),
    .pcs0_tx_len                 (pcs_tx_len[0]),
    .pcs0_rx_valid               (pcs_rx_valid[0]),
    .pcs0_rx_ready               (pcs_rx_ready[0]),
    .pcs0_rx_data                (pcs_rx_data[0]),
    .pcs0_rx_sop                 (pcs_rx_sop[0]),
    .pcs0_rx_eop                 (pcs_rx_eop[0]),
    .pcs0_rx_len                 (pcs_rx_len[0]),
    .pcs0_rate_req               (pcs_rate_req[0]),
    .pcs0_rate_half              (pcs_rate_half[0]),
    .pcs0_rate_ack               (pcs_rate_ack[0]),
    .sw0_tx_valid                (sw_tx_valid[0]),
    .sw0_tx_ready                (sw_tx_ready[0]),
    .sw0_tx_data                 (sw_tx_data[0]),
    .sw0_tx_sop                  (sw_tx_sop[0]),
    .sw0_tx_eop                  (sw_tx_eop[0]),
    .sw0_tx_len                  (sw_tx_len[0]),
    .sw0_tx_tc                   (sw_tx_tc[0]),
    .sw0_tx_tc_ready             (sw_tx_tc_ready[0]),
    .sw0_rx_valid                (sw_rx_valid[0]),
    .sw0_rx_ready                (sw_rx_ready[0]),
    .sw0_rx_data                 (sw_rx_data[0]),
    .sw0_rx_sop                  (sw_rx_sop[0]),
    .sw0_rx_eop                  (sw_rx_eop[0]),
    .sw0_rx_len                  (sw_rx_len[0]),
    .sw0_rx_tc                   (sw_rx_tc[0]),
    .sw0_rx_err                  (sw_rx_err[0]),
    .sw0_rx_credit_valid         (sw_rx_credit_valid[0]),
    .sw0_rx_credit_tc            (sw_rx_credit_tc[0]),
    .sw0_rx_credit_beats         (sw_rx_credit_beats[0]),
    .pcs1_tx_valid               (pcs_tx_valid[1]),
    .pcs1_tx_ready               (pcs_tx_ready[1]),
    .pcs1_tx_data                (pcs_tx_data[1]),
    .pcs1_tx_sop                 (pcs_tx_sop[1]),
    .pcs1_tx_eop                 (pcs_tx_eop[1]),
    .pcs1_tx_len                 (pcs_tx_len[1]),
    .pcs1_rx_valid               (pcs_rx_valid[1]),
    .pcs1_rx_ready               (pcs_rx_ready[1]),
    .pcs1_rx_data                (pcs_rx_data[1]),
    .pcs1_rx_sop                 (pcs_rx_sop[1]),
    .pcs1_rx_eop                 (pcs_rx_eop[1]),
    .pcs1_rx_len                 (pcs_rx_len[1]),
    .pcs1_rate_req               (pcs_rate_req[1]),
    .pcs1_rate_half              (pcs_rate_half[1]),
    .pcs1_rate_ack               (pcs_rate_ack[1]),
    .sw1_tx_valid                (sw_tx_valid[1]),
    .sw1_tx_ready                (sw_tx_ready[1]),
    .sw1_tx_data                 (sw_tx_data[1]),
    .sw1_tx_sop                  (sw_tx_sop[1]),
    .sw1_tx_eop                  (sw_tx_eop[1]),
    .sw1_tx_len                  (sw_tx_len[1]),
    .sw1_tx_tc                   (sw_tx_tc[1]),
    .sw1_tx_tc_ready             (sw_tx_tc_ready[1]),
    .sw1_rx_valid                (sw_rx_valid[1]),
    .sw1_rx_ready                (sw_rx_ready[1]),
    .sw1_rx_data                 (sw_rx_data[1]),
    .sw1_rx_sop                  (sw_rx_sop[1]),
    .sw1_rx_eop                  (sw_rx_eop[1]),
    .sw1_rx_len                  (sw_rx_len[1]),
    .sw1_rx_tc                   (sw_rx_tc[1]),
    .sw1_rx_err                  (sw_rx_err[1]),
    .sw1_rx_credit_valid         (sw_rx_credit_valid[1]),
    .sw1_rx_credit_tc            (sw_rx_credit_tc[1]),
    .sw1_rx_credit_beats         (sw_rx_credit_beats[1]),
    .pcs2_tx_valid               (pcs_tx_valid[2]),
    .pcs2_tx_ready               (pcs_tx_ready[2]),
    .pcs2_tx_data                (pcs_tx_data[2]),
    .pcs2_tx_sop                 (pcs_tx_sop[2]),
    .pcs2_tx_eop                 (pcs_tx_eop[2]),
    .pcs2_tx_len                 (pcs_tx_len[2]),
    .pcs2_rx_valid               (pcs_rx_valid[2]),
    .pcs2_rx_ready               (pcs_rx_ready[2]),
    .pcs2_rx_data                (pcs_rx_data[2]),
    .pcs2_rx_sop                 (pcs_rx_sop[2]),
    .pcs2_rx_eop                 (pcs_rx_eop[2]),
    .pcs2_rx_len                 (pcs_rx_len[2]),
    .pcs2_rate_req               (pcs_rate_req[2]),
    .pcs2_rate_half              (pcs_rate_half[2]),
    .pcs2_rate_ack               (pcs_rate_ack[2]),
    .sw2_tx_valid                (sw_tx_valid[2]),
    .sw2_tx_ready                (sw_tx_ready[2]),
    .sw2_tx_data                 (sw_tx_data[2]),
    .sw2_tx_sop                  (sw_tx_sop[2]),
    .sw2_tx_eop                  (sw_tx_eop[2]),
    .sw2_tx_len                  (sw_tx_len[2]),
    .sw2_tx_tc                   (sw_tx_tc[2]),
    .sw2_tx_tc_ready             (sw_tx_tc_ready[2]),
    .sw2_rx_valid                (sw_rx_valid[2]),
    .sw2_rx_ready                (sw_rx_ready[2]),
    .sw2_rx_data                 (sw_rx_data[2]),
    .sw2_rx_sop                  (sw_rx_sop[2]),
    .sw2_rx_eop                  (sw_rx_eop[2]),
    .sw2_rx_len                  (sw_rx_len[2]),
    .sw2_rx_tc                   (sw_rx_tc[2]),
    .sw2_rx_err                  (sw_rx_err[2]),
    .sw2_rx_credit_valid         (sw_rx_credit_valid[2]),
    .sw2_rx_credit_tc            (sw_rx_credit_tc[2]),
    .sw2_rx_credit_beats         (sw_rx_credit_beats[2]),
    .pcs3_tx_valid               (pcs_tx_valid[3]),
    .pcs3_tx_ready               (pcs_tx_ready[3]),
    .pcs3_tx_data                (pcs_tx_data[3]),
    .pcs3_tx_sop                 (pcs_tx_sop[3]),
    .pcs3_tx_eop                 (pcs_tx_eop[3]),
    .pcs3_tx_len                 (pcs_tx_len[3]),
    .pcs3_rx_valid               (pcs_rx_valid[3]),
    .pcs3_rx_ready               (pcs_rx_ready[3]),
    .pcs3_rx_data                (pcs_rx_data[3]),
    .pcs3_rx_sop                 (pcs_rx_sop[3]),
    .pcs3_rx_eop                 (pcs_rx_eop[3]),
    .pcs3_rx_len                 (pcs_rx_len[3]),
    .pcs3_rate_req               (pcs_rate_req[3]),
    .pcs3_rate_half              (pcs_rate_half[3]),
    .pcs3_rate_ack               (pcs_rate_ack[3]),
    .sw3_tx_valid                (sw_tx_valid[3]),
    .sw3_tx_ready                (sw_tx_ready[3]),
    .sw3_tx_data                 (sw_tx_data[3]),
    .sw3_tx_sop                  (sw_tx_sop[3]),
    .sw3_tx_eop                  (sw_tx_eop[3]),
    .sw3_tx_len                  (sw_tx_len[3]),
    .sw3_tx_tc                   (sw_tx_tc[3]),
    .sw3_tx_tc_ready             (sw_tx_tc_ready[3]),
    .sw3_rx_valid                (sw_rx_valid[3]),
    .sw3_rx_ready                (sw_rx_ready[3]),
    .sw3_rx_data                 (sw_rx_data[3]),
    .sw3_rx_sop                  (sw_rx_sop[3]),
    .sw3_rx_eop                  (sw_rx_eop[3]),
    .sw3_rx_len                  (sw_rx_len[3]),
    .sw3_rx_tc                   (sw_rx_tc[3]),
    .sw3_rx_err                  (sw_rx_err[3]),
    .sw3_rx_credit_valid         (sw_rx_credit_valid[3]),
    .sw3_rx_credit_tc            (sw_rx_credit_tc[3]),
    .sw3_rx_credit_beats         (sw_rx_credit_beats[3]),
    .ahb_hsel                    (ahb_hsel),
    .ahb_haddr                   (ahb_haddr),
    .ahb_htrans                  (ahb_htrans),
    .ahb_hwrite                  (ahb_hwrite),
    .ahb_hsize                   (ahb_hsize),
    .ahb_hwdata                  (ahb_hwdata),
    .ahb_hready                  (ahb_hreadyout),
    .ahb_hreadyout               (ahb_hreadyout),
    .ahb_hrdata                  (ahb_hrdata),
    .ahb_hresp                   (ahb_hresp)
  );

  // LIMIT REGISTERS, [HALF][CLASS]
  int limit_register[2][8] = '{'{default: 1024}, '{default: 512}};
  int limit_writes = 0;

  always @(negedge rst_core_n)
    limit_register = '{'{default: 1024}, '{default: 512}};

  // PARTNER CONFIGURATION
  logic [15:0] partner_timeout    = 16'h0800;
  logic [95:0] partner_limit_full = {8{12'h400}};
  logic [95:0] partner_limit_half = {8{12'h200}};

  // RESET FALL TIMES
  realtime ahb_reset_fall = 0;
  realtime core_reset_fall = 0;
  realtime port_reset_fall[4] = '{default: 0};

  // PORT PROBES
  int      sop_count[4] = '{default: 0};
  int      flag_fall[4] = '{default: -1};     // edges after the last sop at which its class flag was still high
  realtime last_sop_time[4] = '{default: 0};
  bit      drain_watch[4] = '{default: 0};
  int      drain_sops[4] = '{default: 0};
  int      drain_beats[4] = '{default: 0};
  bit      probe_link_up[4] = '{default: 0};
  int      probe_partner_discards[4] = '{default: 0};
  int      probe_partner_replays[4] = '{default: 0};
  int      probe_partner_crc[4] = '{default: 0};
  int      probe_bad_duplicates[4] = '{default: 0};
  int      probe_partner_restarts[4] = '{default: 0};
  int      probe_dut_next_seq[4] = '{default: 0};
  int      probe_last_ack_in[4] = '{default: 0};
  int      probe_last_ack_jump[4] = '{default: 0};
  int      probe_max_ack_jump[4] = '{default: 0};
  realtime probe_last_ack_time[4] = '{default: 0};
  realtime probe_rate_ack_fall[4] = '{default: 0};
  int      probe_window_cycles[4] = '{default: 0};
  int      probe_window_tx[4] = '{default: 0};
  int      probe_window_rx[4] = '{default: 0};
  int      probe_near_err[4] = '{default: 0};
  int      probe_class_delivered[4][8] = '{default: '{default: 0}};
  int      probe_cut_frames[4] = '{default: 0};
  int      probe_init_frames[4] = '{default: 0};
  int      probe_faults_to_dut[4] = '{default: 0};
  int      probe_faults_to_partner[4] = '{default: 0};
  int      probe_partner_owed[4][8] = '{default: '{default: 0}};
  int      probe_bad_to_partner[4] = '{default: 0};
  int      probe_partner_nacks[4] = '{default: 0};
  int      probe_stray_beats[4] = '{default: 0};
  bit      resume_seen[4] = '{default: 0};
  bit      resume_drained[4] = '{default: 0};
  realtime resume_time[4] = '{default: 0};
  realtime resume_drain_time[4] = '{default: 0};
  int      resume_jump[4] = '{default: 0};
  bit      exact_bad_frames[4] = '{default: 0};
  int      credit_tightest[4] = '{default: 4096};
  bit      probe_replay_seen[4] = '{default: 0};
  realtime probe_replay_gap[4] = '{default: 0};
  bit      probe_quiet[4] = '{default: 0};
  int      probe_cuts_required[4] = '{default: 0};
  int      probe_cuts_made[4] = '{default: 0};
  longint  probe_tx_beats[4] = '{default: 0};
  longint  probe_rx_beats[4] = '{default: 0};
  int      probe_replayed[4] = '{default: 0};

  for (genvar p = 0; p < 4; p++) begin : g_port
    sw_core_model #(.PORT(p), .FAR(0)) u_core (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .link_hold_n  (rst_port_n[p]),
      .tx_valid     (sw_tx_valid[p]),
      .tx_ready     (sw_tx_ready[p]),
      .tx_data      (sw_tx_data[p]),
      .tx_sop       (sw_tx_sop[p]),
      .tx_eop       (sw_tx_eop[p]),
      .tx_len       (sw_tx_len[p]),
      .tx_tc        (sw_tx_tc[p]),
      .tx_tc_ready  (sw_tx_tc_ready[p]),
      .rx_valid     (sw_rx_valid[p]),
      .rx_ready     (sw_rx_ready[p]),
      .rx_data      (sw_rx_data[p]),
      .rx_sop       (sw_rx_sop[p]),
      .rx_eop       (sw_rx_eop[p]),
      .rx_len       (sw_rx_len[p]),
      .rx_tc        (sw_rx_tc[p]),
      .rx_err       (sw_rx_err[p]),
      .credit_valid (sw_rx_credit_valid[p]),
      .credit_tc    (sw_rx_credit_tc[p]),
      .credit_beats (sw_rx_credit_beats[p])
    );

    port_far_end #(.PORT(p)) u_far (
      .clk_pf         (clk_pf[p]),
      .clk_ph         (clk_ph[p]),
      .clk_client     (clk_core),
      .rst_far_n      (rst_far_n),
      .pcs_tx_valid   (pcs_tx_valid[p]),
      .pcs_tx_ready   (pcs_tx_ready[p]),
      .pcs_tx_data    (pcs_tx_data[p]),
      .pcs_tx_sop     (pcs_tx_sop[p]),
      .pcs_tx_eop     (pcs_tx_eop[p]),
      .pcs_tx_len     (pcs_tx_len[p]),
      .pcs_rx_valid   (pcs_rx_valid[p]),
      .pcs_rx_ready   (pcs_rx_ready[p]),
      .pcs_rx_data    (pcs_rx_data[p]),
      .pcs_rx_sop     (pcs_rx_sop[p]),
      .pcs_rx_eop     (pcs_rx_eop[p]),
      .pcs_rx_len     (pcs_rx_len[p]),
      .pcs_rate_req   (pcs_rate_req[p]),
      .pcs_rate_half  (pcs_rate_half[p]),
      .pcs_rate_ack   (pcs_rate_ack[p]),
      .replay_timeout (partner_timeout),
      .limit_full     (partner_limit_full),
      .limit_half     (partner_limit_half)
    );

    realtime seen_ack_fall = 0;
    int      flag_class = -1;     // class of the last sop at the pins
    int      flag_edges = 0;

    always @(posedge clk_core) begin
      if (u_far.rate_ack_fall != seen_ack_fall) begin
        seen_ack_fall  = u_far.rate_ack_fall;
        resume_seen[p] = 0;
        drain_watch[p] = 0;
      end
      if (sw_tx_valid[p] && sw_tx_ready[p] && drain_watch[p]) begin
        if (sw_tx_sop[p])
          drain_sops[p]++;
        if (drain_sops[p] > 0)
          drain_beats[p]++;
      end
      if (flag_class >= 0 && flag_fall[p] < 0) begin
        if (sw_tx_tc_ready[p][flag_class] === 1'b0)
          flag_fall[p] = flag_edges;
        flag_edges++;
      end
      if (sw_tx_valid[p] && sw_tx_ready[p] && sw_tx_sop[p]) begin
        sop_count[p]++;
        last_sop_time[p] = $realtime;
        flag_class       = int'(sw_tx_tc[p]);
        flag_edges       = 0;
        flag_fall[p]     = -1;
      end

      // The first beat to move after the fall marks the resume. The boundary
      // buffer may hold the first beats of a frame while admission is
      // stopped, and the pins take the next one only once admission has
      // taken that frame.
      if (sw_tx_valid[p] && sw_tx_ready[p]) begin
        if (!resume_seen[p] && seen_ack_fall > 0) begin
          resume_seen[p]       = 1;
          resume_time[p]       = $realtime;
          resume_drained[p]    = u_far.drained;
          resume_drain_time[p] = u_far.drain_time;
          resume_jump[p]       = u_far.drain_ack_jump;
        end
      end
      probe_link_up[p]           = u_far.u_partner.link_up;
      probe_partner_discards[p]  = u_far.u_partner.discards;
      probe_partner_replays[p]   = u_far.u_partner.replays;
      probe_partner_crc[p]       = u_far.u_partner.crc_errors;
      probe_bad_duplicates[p]    = u_far.u_partner.bad_duplicates;
      probe_partner_restarts[p]  = u_far.u_partner.restarts;
      probe_dut_next_seq[p]      = u_far.dut_next_seq;
      probe_last_ack_in[p]       = u_far.last_ack_in;
      probe_last_ack_jump[p]     = u_far.last_ack_jump;
      probe_max_ack_jump[p]      = u_far.max_ack_jump;
      probe_last_ack_time[p]     = u_far.last_ack_time;
      probe_rate_ack_fall[p]     = u_far.rate_ack_fall;
      probe_window_cycles[p]     = u_far.window_cycles;
      probe_window_tx[p]         = u_far.window_tx_beats;
      probe_window_rx[p]         = u_far.window_rx_beats;
      probe_near_err[p]          = u_core.frames_err;
      probe_cut_frames[p]        = u_far.cut_frames;
      probe_replay_seen[p]       = u_far.replay_seen;
      probe_replay_gap[p]        = u_far.replay_gap;
      probe_quiet[p]             = u_far.drained && u_far.u_partner.outstanding.size() == 0 && !u_core.in_frame;
      probe_cuts_required[p]     = u_far.cuts_required;
      probe_cuts_made[p]         = u_far.cuts_made;
      probe_init_frames[p]       = u_far.init_frames;
      probe_tx_beats[p]          = u_far.tx_beats_total;
      probe_rx_beats[p]          = u_far.rx_beats_total;
      probe_replayed[p]          = u_far.replayed_frames;
      probe_faults_to_dut[p]     = u_far.u_to_dut.faults_applied;
      probe_faults_to_partner[p] = u_far.u_to_partner.faults_applied;
      probe_bad_to_partner[p]    = u_far.u_to_partner.frames_corrupted + u_far.u_to_partner.frames_truncated;
      probe_partner_nacks[p]     = u_far.u_partner.nacks_taken;
      probe_stray_beats[p]       = u_far.u_to_dut.stray_beats;
      for (int c = 0; c < 8; c++) begin
        probe_class_delivered[p][c] = u_far.u_far_core.class_received[c];
        probe_partner_owed[p][c]    = credit_outstanding(u_far.u_partner.charged[c],
                                                         u_far.u_partner.credit_in[c],
                                                         u_far.u_partner.base_in[c]);
      end
    end

    // CREDIT AT THE PINS
    // The block knows at best the returns seen at pcsN_rx and charges at
    // least the frames started at swN_tx, so its available credit is never
    // more than this. A limit is exact from reset and from the first frame
    // after a resize, and a write at any other time only raises it.
    int charged[8] = '{default: 0};
    int credit_epoch_seen = 0;
    bit credit_checking = 0;
    int returned_latest[8];
    int returned_base[8];
    int limit_bound[8] = '{default: 1024};
    bit limit_half = 0;
    bit resize_pending = 0;
    int writes_seen = 0;
    realtime rate_fall_seen = 0;

    function automatic int available_at_most(int c, int charged_value);
      return limit_bound[c] - credit_outstanding(charged_value, returned_latest[c], returned_base[c]);
    endfunction

    function automatic void raise_limits(bit half);
      for (int c = 0; c < 8; c++)
        if (limit_register[half][c] > limit_bound[c])
          limit_bound[c] = limit_register[half][c];
    endfunction

    always @(posedge clk_core) begin
      returned_latest = u_far.credit_latest;
      returned_base   = u_far.credit_base;
      if (!rst_core_n) begin
        limit_half     = pcs_rate_half[p];
        limit_bound    = limit_register[limit_half];
        resize_pending = 0;
      end
      if (writes_seen != limit_writes) begin
        writes_seen = limit_writes;
        raise_limits(limit_half);
      end
      if (u_far.rate_ack_fall != rate_fall_seen) begin
        rate_fall_seen = u_far.rate_ack_fall;
        resize_pending = 1;
        raise_limits(pcs_rate_half[p]);
      end
      if (resize_pending && sw_tx_valid[p] && sw_tx_ready[p] && sw_tx_sop[p]) begin
        limit_half     = pcs_rate_half[p];
        limit_bound    = limit_register[limit_half];
        resize_pending = 0;
      end
      if (!rst_core_n || !rst_port_n[p]) begin
        credit_checking   = 0;
        credit_epoch_seen = u_far.credit_epoch;
      end else if (u_far.credit_epoch != credit_epoch_seen) begin
        credit_epoch_seen = u_far.credit_epoch;
        credit_checking   = 1;
        charged           = '{default: 0};
      end
      if (pins_valid && credit_checking) begin

        // A high flag counts every frame whose sop has already moved
        for (int c = 0; c < 8; c++)
          if (sw_tx_tc_ready[p][c] === 1'b1 && available_at_most(c, charged[c]) < TC_READY_MARGIN)
            fail($sformatf("sw%0d_tx_tc_ready[%0d] high with at most %0d credits available", p, c,
                           available_at_most(c, charged[c])));

        if (sw_tx_valid[p] && sw_tx_ready[p] && sw_tx_sop[p]) begin
          int c;
          int beats;
          int spare;
          c     = int'(sw_tx_tc[p]);
          beats = beats_of(int'(sw_tx_len[p]));
          spare = available_at_most(c, charged[c]) - beats;
          if (spare < 0)
            fail($sformatf("sw%0d_tx: class %0d frame of %0d beats admitted with at most %0d credits available",
                           p, c, beats, spare + beats));
          if (spare < credit_tightest[p])
            credit_tightest[p] = spare;
          charged[c] = (charged[c] + beats) & 4095;
        end
      end
    end

    // ACK AFTER DELIVERY
    // A frame delivered good at swN_rx was expected, so an ACK for it was due
    // before its eop. It must leave at pcsN_tx within the ACK interval plus a
    // maximum frame and the transmit pipeline, except across a restart or
    // while the rate handshake holds transmit.
    localparam int ACK_LIMIT = ACK_INTERVAL + MAX_BEATS + 32;

    int ack_owed[$];
    int ack_owed_due[$];
    int ack_restarts = 0;
    int rx_seq = 0;

    always @(posedge clk_core) begin
      if (ack_restarts != port_restarts[p] || pcs_rate_req[p] || pcs_rate_ack[p] || !rst_core_n || !rst_port_n[p]) begin
        ack_restarts = port_restarts[p];
        ack_owed.delete();
        ack_owed_due.delete();
      end
      if (sw_rx_valid[p] && sw_rx_ready[p] && sw_rx_sop[p])
        rx_seq = int'(sw_rx_data[p][19:8]);
      if (sw_rx_valid[p] && sw_rx_ready[p] && sw_rx_eop[p] && !sw_rx_err[p]) begin
        ack_owed.push_back((rx_seq + 1) & 4095);
        ack_owed_due.push_back(u_far.send_cycle + ACK_LIMIT);
      end
      while (ack_owed.size() > 0 && seq_distance(u_far.ack_sent, ack_owed[0]) < 2048) begin
        void'(ack_owed.pop_front());
        void'(ack_owed_due.pop_front());
      end
      if (ack_owed.size() > 0 && u_far.send_cycle > ack_owed_due[0]) begin
        fail($sformatf("pcs%0d_tx: no ACK of frame %0d within %0d port cycles of its delivery, last ACK %0d",
                       p, (ack_owed[0] - 1) & 4095, ACK_LIMIT, u_far.ack_sent));
        ack_owed.delete();
        ack_owed_due.delete();
      end
    end

    // READY OUTPUTS IN RESET
    // In a core reset no beat may move on either switch-core stream at any
    // edge, and the outputs fall with the pin. A port reset reaches
    // swN_tx_ready through core_link_up, a few core cycles later.
    int core_reset_cycles = 0;
    int port_up_cycles    = 0;
    int port_reset_cycles = 0;

    function automatic void core_outputs_low(input string when);
      if (sw_tx_ready[p] !== 1'b0 || sw_tx_tc_ready[p] !== 8'h00 || sw_rx_valid[p] !== 1'b0)
        fail($sformatf("sw%0d_tx_ready %b, sw%0d_tx_tc_ready %h, sw%0d_rx_valid %b %s",
                       p, sw_tx_ready[p], p, sw_tx_tc_ready[p], p, sw_rx_valid[p], when));
    endfunction

    always @(negedge rst_core_n)
      if (pins_valid) begin
        #(0.05);
        core_outputs_low("as rst_core_n falls");
      end

    always @(posedge clk_core) begin
      if (!rst_core_n || !rst_port_n[p])
        core_reset_cycles++;
      else
        core_reset_cycles = 0;
      if (pins_valid && !rst_core_n && $realtime > core_reset_fall)
        core_outputs_low("at an edge inside rst_core_n");
      if (pins_valid && core_reset_cycles > 4 && sw_tx_ready[p] !== 1'b0)
        fail($sformatf("sw%0d_tx_ready high in cycle %0d of a reset of the port", p, core_reset_cycles));
    end

    always @(negedge rst_port_n[p] or negedge rst_core_n)
      if (pins_valid) begin
        port_reset_fall[p] = $realtime;
        #(0.05);
        if (pcs_rx_ready[p] !== 1'b0)
          fail($sformatf("pcs%0d_rx_ready high as the port's reset falls", p));
        if (pcs_tx_valid[p] === 1'b1)
          fail($sformatf("pcs%0d_tx_valid high as the port's reset falls", p));
      end

    // Outside scan mode a released reset reaches pcsN_rx_ready only through
    // the port's reset synchronizer, at a later port clock edge.
    always @(posedge rst_port_n[p] or posedge rst_core_n)
      if (!scan_mode) begin
        #(0.05);
        if (rst_core_n && rst_port_n[p] && pcs_rx_ready[p] !== 1'b0)
          fail($sformatf("pcs%0d_rx_ready rose with the reset pin, before any port clock edge", p));
      end

    always @(posedge u_far.clk_near) begin
      if (rst_core_n && rst_port_n[p]) begin
        port_up_cycles++;
        port_reset_cycles = 0;
      end else begin
        port_up_cycles = 0;
        port_reset_cycles++;
      end
      if (pins_valid && port_up_cycles > 16 && pcs_rx_ready[p] !== 1'b1)
        fail($sformatf("pcs%0d_rx_ready low outside reset", p));
      if (pins_valid && port_reset_cycles > 0 && $realtime > port_reset_fall[p] && pcs_rx_ready[p] !== 1'b0)
        fail($sformatf("pcs%0d_rx_ready high at port edge %0d inside a reset of the port", p, port_reset_cycles));
      // A port edge in the same time step as the reset's fall may see either
      // side of it, so that edge is left to the check at the fall.
      if (pins_valid && port_reset_cycles > 1 && pcs_tx_valid[p] === 1'b1)
        fail($sformatf("pcs%0d_tx_valid high in port cycle %0d of a reset", p, port_reset_cycles));
    end

    // FRAMES OPEN AT THE PINS
    bit sw_tx_open  = 0;
    bit sw_rx_open  = 0;
    bit pcs_rx_open = 0;

    always @(posedge clk_core) begin
      if (!rst_core_n || !rst_port_n[p])
        sw_tx_open = 0;
      else if (sw_tx_valid[p] && sw_tx_ready[p])
        sw_tx_open = !sw_tx_eop[p];
      if (!rst_core_n)
        sw_rx_open = 0;
      else if (sw_rx_valid[p] && sw_rx_ready[p])
        sw_rx_open = !sw_rx_eop[p];
    end

    always @(posedge u_far.clk_near)
      if (!rst_core_n || !rst_port_n[p])
        pcs_rx_open = 0;
      else if (pcs_rx_valid[p] && pcs_rx_ready[p])
        pcs_rx_open = !pcs_rx_eop[p];

    // EPOCH AFTER A LINK RESET
    // An answer to the block's first INIT after a reset of its link state
    // cannot arrive before a round trip on the channel. Until then the block
    // may send no RUN or data frame, and no frame of the partner's old epoch
    // may reach swN_rx.
    realtime epoch_reset_at   = 0;
    realtime epoch_open_at    = 0;
    bit      epoch_first_init = 0;

    always @(posedge clk_core)
      if (!rst_core_n || !rst_port_n[p]) begin
        epoch_reset_at   = $realtime;
        epoch_open_at    = 1.0e12;
        epoch_first_init = 1;
      end

    always @(posedge u_far.clk_near)
      if (pins_valid && pcs_tx_valid[p] && pcs_tx_ready[p] && pcs_tx_sop[p]) begin
        if (epoch_first_init && pcs_tx_data[p][3:0] == 4'(TYPE_CONTROL) && pcs_tx_data[p][5:4] == 2'(OP_INIT)) begin
          epoch_first_init = 0;
          epoch_open_at    = $realtime + channel_delay[p][0] + channel_delay[p][1];
        end
        if ($realtime < epoch_open_at && (pcs_tx_data[p][3:0] == 4'(TYPE_DATA) ||
            (pcs_tx_data[p][3:0] == 4'(TYPE_CONTROL) && pcs_tx_data[p][5:4] == 2'(OP_RUN))))
          fail($sformatf("pcs%0d_tx: type %0d op %0d frame sent %0.1f ns after a link reset, before any answer to its INIT could arrive",
                         p, pcs_tx_data[p][3:0], pcs_tx_data[p][5:4], $realtime - epoch_reset_at));
      end

    always @(posedge clk_core)
      if (pins_valid && sw_rx_valid[p] && sw_rx_ready[p] && sw_rx_sop[p] &&
          $realtime > epoch_reset_at + 20.0 * core_period && $realtime < epoch_open_at)
        fail($sformatf("sw%0d_rx: frame delivered %0.1f ns after a link reset, before the partner could restart",
                       p, $realtime - epoch_reset_at));

    // RESTART TAG
    // The tag of the block's INIT steps by one at the start of every reset of
    // the port's link state and is kept through a restart on the partner's
    // INIT. A reset that starts within a few core cycles of the end of the one
    // before may leave it unchanged, so each such reset may add 0 or 1. The
    // tag's power-up value is arbitrary, so only steps are checked.
    localparam int TAG_MERGE_CYCLES = 6;

    wire     link_pins_n = rst_core_n && rst_port_n[p];
    int      tag_last = -1;
    int      tag_resets = 0;       // resets started since the last INIT
    int      tag_merged = 0;       // of those, started soon after a release
    realtime link_release_at = 0;

    always @(negedge link_pins_n) begin
      tag_resets++;
      if ($realtime - link_release_at < TAG_MERGE_CYCLES * core_period)
        tag_merged++;
    end

    always @(posedge link_pins_n)
      link_release_at = $realtime;

    always @(posedge u_far.clk_near)
      if (pins_valid && pcs_tx_valid[p] && pcs_tx_ready[p] && pcs_tx_sop[p] &&
          pcs_tx_data[p][3:0] == 4'(TYPE_CONTROL) && pcs_tx_data[p][5:4] == 2'(OP_INIT)) begin
        int tag;
        int step;
        tag  = int'(pcs_tx_data[p][31:20]);
        step = seq_distance(tag, tag_last);
        if (tag_last >= 0 && (step > tag_resets || step < tag_resets - tag_merged))
          fail($sformatf("pcs%0d_tx: INIT with tag %0d after %0d resets of the link since the INIT with tag %0d",
                         p, tag, tag_resets, tag_last));
        tag_last   = tag;
        tag_resets = 0;
        tag_merged = 0;
      end

    // UNKNOWN OUTPUTS
    always @(posedge clk_core)
      if (xcheck_on && rst_core_n) begin
        if ($isunknown({sw_tx_ready[p], sw_tx_tc_ready[p], sw_rx_valid[p]}))
          fail($sformatf("sw%0d outputs unknown", p));
        if (sw_rx_valid[p] === 1'b1 &&
            $isunknown({sw_rx_data[p], sw_rx_sop[p], sw_rx_eop[p], sw_rx_len[p], sw_rx_tc[p], sw_rx_err[p]}))
          fail($sformatf("sw%0d_rx beat unknown", p));
      end

    always @(posedge u_far.clk_near)
      if (xcheck_on && rst_core_n && rst_port_n[p]) begin
        if ($isunknown({pcs_tx_valid[p], pcs_rx_ready[p], pcs_rate_ack[p]}))
          fail($sformatf("pcs%0d outputs unknown", p));
        if (pcs_tx_valid[p] === 1'b1 &&
            $isunknown({pcs_tx_data[p], pcs_tx_sop[p], pcs_tx_eop[p], pcs_tx_len[p]}))
          fail($sformatf("pcs%0d_tx beat unknown", p));
      end

  end

  // AHB-LITE MASTER
  // The master follows the register block onto scan_clk in scan mode.
  ahb_master u_ahb (
    .hclk      (scan_mode ? scan_clk : hclk),
    .rst_ahb_n (rst_ahb_n),
    .rst_core_n (rst_core_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // HREADYOUT IN RESET
  // An edge at the very time a reset falls may go either way, so the edge
  // checks start with the next one. The core reset holds only a data phase,
  // and reaches the bus side through a two-stage synchronizer, so an access
  // may still complete up to three hclk edges after rst_core_n falls.
  localparam int CORE_RESET_HCLK_EDGES = 3;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  always @(negedge rst_ahb_n)
    if (pins_valid) begin
      ahb_reset_fall = $realtime;
      #(0.05);
      if (ahb_hreadyout !== 1'b0)
        fail("ahb_hreadyout high as rst_ahb_n falls");
    end

  always @(posedge hclk)
    if (pins_valid && !rst_ahb_n && $realtime > ahb_reset_fall && ahb_hreadyout !== 1'b0)
      fail("ahb_hreadyout high at an hclk edge inside rst_ahb_n");

  // HREADYOUT TIMING
  // The cells of the bench have no delay, so a change of ahb_hreadyout is
  // allowed only in the time step of a rising hclk edge. It may also fall as
  // rst_ahb_n asserts, because AHB-Lite lets the bus reset assert
  // asynchronously. Scan mode bypasses the reset synchronizers and is not
  // checked.
  realtime hclk_rise_time = -1.0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  always @(ahb_hreadyout)
    if (pins_valid && !scan_mode && $realtime != hclk_rise_time &&
        !(ahb_hreadyout === 1'b0 && rst_ahb_n === 1'b0))
      fail($sformatf("ahb_hreadyout changed to %b between hclk edges, %0.3f ns after the last one",
                     ahb_hreadyout, $realtime - hclk_rise_time));

  // PORT DISPATCH
  task automatic rate_change(input int p, input bit half);
    case (p)
      0: g_port[0].u_far.rate_change(half);
      1: g_port[1].u_far.rate_change(half);
      2: g_port[2].u_far.rate_change(half);
      default: g_port[3].u_far.rate_change(half);
    endcase
  endtask

  task automatic rate_change_skewed(input int p, input bit half, input real partner_lead);
    case (p)
      0: g_port[0].u_far.rate_change_skewed(half, partner_lead);
      1: g_port[1].u_far.rate_change_skewed(half, partner_lead);
      2: g_port[2].u_far.rate_change_skewed(half, partner_lead);
      default: g_port[3].u_far.rate_change_skewed(half, partner_lead);
    endcase
  endtask

  function automatic int partner_inits_sent(input int p);
    case (p)
      0: return g_port[0].u_far.partner_inits_sent;
      1: return g_port[1].u_far.partner_inits_sent;
      2: return g_port[2].u_far.partner_inits_sent;
      default: return g_port[3].u_far.partner_inits_sent;
    endcase
  endfunction

  function automatic int partner_answers_sent(input int p);
    case (p)
      0: return g_port[0].u_far.partner_answers_sent;
      1: return g_port[1].u_far.partner_answers_sent;
      2: return g_port[2].u_far.partner_answers_sent;
      default: return g_port[3].u_far.partner_answers_sent;
    endcase
  endfunction

  function automatic int partner_data_sent(input int p);
    case (p)
      0: return g_port[0].u_far.partner_data_sent;
      1: return g_port[1].u_far.partner_data_sent;
      2: return g_port[2].u_far.partner_data_sent;
      default: return g_port[3].u_far.partner_data_sent;
    endcase
  endfunction

  function automatic int dut_data_sent(input int p);
    case (p)
      0: return g_port[0].u_far.dut_data_sent;
      1: return g_port[1].u_far.dut_data_sent;
      2: return g_port[2].u_far.dut_data_sent;
      default: return g_port[3].u_far.dut_data_sent;
    endcase
  endfunction

  task automatic set_partner_timeout(input int p, input int cycles);
    case (p)
      0: g_port[0].u_far.timeout_override = cycles;
      1: g_port[1].u_far.timeout_override = cycles;
      2: g_port[2].u_far.timeout_override = cycles;
      default: g_port[3].u_far.timeout_override = cycles;
    endcase
  endtask

  // Takes effect at the partner's next reset, which sets its limits.
  task automatic set_partner_class_limit(input int p, input int c, input int limit);
    logic [95:0] limits;
    limits = partner_limit_full;
    limits[12*c +: 12] = 12'(limit);
    case (p)
      0: begin g_port[0].u_far.limit_override = limits; g_port[0].u_far.limit_override_on = 1; end
      1: begin g_port[1].u_far.limit_override = limits; g_port[1].u_far.limit_override_on = 1; end
      2: begin g_port[2].u_far.limit_override = limits; g_port[2].u_far.limit_override_on = 1; end
      default: begin g_port[3].u_far.limit_override = limits; g_port[3].u_far.limit_override_on = 1; end
    endcase
  endtask

  task automatic measure_all(input int cycles);
    fork
      g_port[0].u_far.measure(cycles);
      g_port[1].u_far.measure(cycles);
      g_port[2].u_far.measure(cycles);
      g_port[3].u_far.measure(cycles);
    join
    repeat (2) @(posedge clk_core);
  endtask

  task automatic set_rate_level(input bit half);
    g_port[0].u_far.set_rate_level(half);
    g_port[1].u_far.set_rate_level(half);
    g_port[2].u_far.set_rate_level(half);
    g_port[3].u_far.set_rate_level(half);
  endtask

  task automatic check_end_all();
    for (int p = 0; p < 4; p++)
      if (exact_bad_frames[p] && probe_partner_crc[p] != probe_bad_to_partner[p] + probe_cut_frames[p])
        fail($sformatf("port %0d: the partner received %0d bad frames, %0d were damaged on the link and %0d cut by the block",
                       p, probe_partner_crc[p], probe_bad_to_partner[p], probe_cut_frames[p]));
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 8; c++) begin
        if (!skip_credit_end[p][c] && probe_partner_owed[p][c] != 0)
          fail($sformatf("port %0d class %0d: partner outstanding credit %0d at the end, expected 0",
                         p, c, probe_partner_owed[p][c]));
        if (!skip_ready_end[p][c] && sw_tx_tc_ready[p][c] !== 1'b1)
          fail($sformatf("port %0d class %0d: sw%0d_tx_tc_ready low at the end", p, c, p));
      end
  endtask

  // COMMON TASKS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic real port_period(input int p);
    return pcs_rate_half[p] ? 2.0 * pf_period : pf_period;
  endfunction

  function automatic bit streams_empty();
    for (int s = 0; s < STREAMS; s++)
      if (sent_q[s].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic traffic(input bit on);
    for (int p = 0; p < 4; p++) begin
      core_enable[p][0] = on;
      core_enable[p][1] = on;
    end
  endtask

  task automatic add_fault(input int p, input bit to_dut, input int kind, input int match, input int skip);
    fault_t order;
    order.kind  = kind;
    order.match = match;
    order.skip  = skip;
    order.seq   = -1;
    channel_faults[p][to_dut ? 1 : 0].push_back(order);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    if (address >= REG_LIMIT_FULL && address < REG_LIMIT_HALF + 12'd32) begin
      int half;
      int c;
      half = address >= REG_LIMIT_HALF;
      c    = int'(address[4:2]);
      limit_register[half][c] = int'(data[11:0]);
      limit_writes++;
    end
    u_ahb.write(address, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    u_ahb.read_expect(address, expected, 32'hFFFFFFFF, name);
  endtask

  task automatic wait_links_up(input real timeout_ns);
    realtime     limit_time;
    logic [31:0] status;
    bit          up;
    limit_time = $realtime + timeout_ns;
    forever begin
      up = 1;
      for (int p = 0; p < 4; p++)
        up = up && probe_link_up[p];
      if (up || $realtime > limit_time)
        break;
      #(20.0);
    end
    for (int p = 0; p < 4; p++) begin
      if (!probe_link_up[p])
        fail($sformatf("port %0d: the partner saw no RUN control frame after %0.0f ns", p, timeout_ns));
      forever begin
        reg_read(REG_STATUS + 12'(32 * p), status);
        if (status[0] || $realtime > limit_time)
          break;
        #(20.0);
      end
      if (!status[0])
        fail($sformatf("port %0d: STATUS shows no link up after %0.0f ns", p, timeout_ns));
      else if (status[1] != pcs_rate_half[p])
        fail($sformatf("port %0d: STATUS shows %s with pcs%0d_rate_half = %0d", p,
                       status[1] ? "100G" : "200G", p, pcs_rate_half[p]));
    end
  endtask

  task automatic wait_port_up(input int p, input int restarts_before, input real timeout_ns);
    realtime limit_time;
    limit_time = $realtime + timeout_ns;
    while ((probe_partner_restarts[p] == restarts_before || !probe_link_up[p]) && $realtime < limit_time)
      #(10.0);
    if (probe_partner_restarts[p] == restarts_before)
      fail($sformatf("port %0d: the partner saw no INIT within %0.0f ns", p, timeout_ns));
    else if (!probe_link_up[p])
      fail($sformatf("port %0d: link not back up within %0.0f ns", p, timeout_ns));
  endtask

  task automatic bring_up(input bit half);
    for (int p = 0; p < 4; p++)
      $display("RUN port %0d: link delay %0.0f ns to the partner, %0.0f ns back, partner tag %0d at power-up", p,
               channel_delay[p][0], channel_delay[p][1], partner_tag_start[p]);
    set_rate_level(half);
    clocks_on = 1;
    #(60.0 + $urandom_range(20) * 0.1);
    pins_valid = 1;
    rst_far_n  = 1;
    rst_ahb_n  = 1;
    rst_core_n = 1;
    rst_port_n = '1;
    #(20.0);
    xcheck_on = 1;
    for (int p = 0; p < 4; p++)
      refresh_watch[p] = 1;
    wait_links_up(half ? 6000.0 : 4000.0);
  endtask

  // Frames still queued that were sent before a restart count as lost.
  task automatic drain(input real timeout_ns);
    realtime limit_time;
    real     slowest;
    real     round_trip;
    traffic(0);
    limit_time = $realtime + timeout_ns;
    while (!streams_empty() && $realtime < limit_time)
      #(50.0);
    for (int s = 0; s < STREAMS; s++)
      while (sent_q[s].size() > 0) begin
        frame_desc_t waiting;
        waiting = sent_q[s].pop_front();
        if (waiting.restarts < port_restarts[s / 2]) begin
          lost_frames[s]++;
        end else begin
          fail($sformatf("stream %0d: frame %0d (len %0d class %0d, sent at %0.1f ns) never delivered",
                         s, waiting.id, waiting.len, waiting.tc, waiting.sent_at));
        end
      end
    // Two refresh intervals and the longest round trip let the last credit
    // returns cross both ways
    slowest = pf_period;
    round_trip = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (port_period(p) > slowest)
        slowest = port_period(p);
      if (channel_delay[p][0] + channel_delay[p][1] > round_trip)
        round_trip = channel_delay[p][0] + channel_delay[p][1];
    end
    #(2.2 * REFRESH_INTERVAL * slowest + round_trip);
  endtask

  task automatic report_streams();
    for (int s = 0; s < STREAMS; s++)
      $display("STREAM %0d port %0d %s: delivered %0d, err-marked %0d, lost at restarts %0d",
               s, s / 2, (s % 2) ? "partner to switch core" : "switch core to partner",
               delivered_frames[s], err_frames[s], lost_frames[s]);
    $display("AHB %0d accesses with %0d to %0d wait cycles, %0d right after a reset with up to %0d, %0d cut by rst_ahb_n",
             u_ahb.accesses - u_ahb.held_accesses, u_ahb.min_wait, u_ahb.max_wait, u_ahb.held_accesses,
             u_ahb.max_held_wait, u_ahb.aborted);
    $display("CREDIT least spare credit at an admission, seen at the pins: %0d %0d %0d %0d",
             credit_tightest[0], credit_tightest[1], credit_tightest[2], credit_tightest[3]);
    $display("REPLAY STOP covering ACKs during a replay %0d %0d %0d %0d, cuts required %0d %0d %0d %0d, made %0d %0d %0d %0d",
             g_port[0].u_far.stop_watches, g_port[1].u_far.stop_watches,
             g_port[2].u_far.stop_watches, g_port[3].u_far.stop_watches,
             g_port[0].u_far.cuts_required, g_port[1].u_far.cuts_required,
             g_port[2].u_far.cuts_required, g_port[3].u_far.cuts_required,
             g_port[0].u_far.cuts_made, g_port[1].u_far.cuts_made,
             g_port[2].u_far.cuts_made, g_port[3].u_far.cuts_made);
  endtask

  task automatic line_rate(input int window, output int gbps_min);
    measure_all(window);
    gbps_min = 1000;
    for (int p = 0; p < 4; p++) begin
      int tx_gbps;
      int rx_gbps;
      tx_gbps = 200 * probe_window_tx[p] / probe_window_cycles[p];
      rx_gbps = 200 * probe_window_rx[p] / probe_window_cycles[p];
      $display("LINE port %0d: %0d cycles, pcs%0d_tx %0d beats (%0d Gb/s at 200G scale), pcs%0d_rx %0d beats (%0d)",
               p, probe_window_cycles[p], p, probe_window_tx[p], tx_gbps, p, probe_window_rx[p], rx_gbps);
      if (tx_gbps < gbps_min)
        gbps_min = tx_gbps;
      if (rx_gbps < gbps_min)
        gbps_min = rx_gbps;
    end
  endtask

  // The window has drained when an ACK at pcsN_rx names the next sequence
  // number after the last one seen at pcsN_tx. Rescale time runs from the
  // later of that ACK and the fall of pcsN_rate_ack to the first beat that
  // moves at swN_tx after that fall.
  task automatic measure_rescale(input int p, output int rescale, output int allowance);
    realtime limit_time;
    realtime start;
    limit_time = $realtime + 20000.0;
    while (!resume_seen[p] && $realtime < limit_time)
      @(posedge clk_core);
    drain_watch[p] = 0;
    if (drain_sops[p] > 1 || drain_beats[p] > 2)
      fail($sformatf("port %0d: sw%0d_tx took %0d beats of %0d frames while admission was stopped for the rate change, at most 2 of one",
                     p, p, drain_beats[p], drain_sops[p]));
    if (!resume_seen[p]) begin
      fail($sformatf("port %0d: admission did not resume after the rate change", p));
      rescale   = 9999;
      allowance = 0;
      return;
    end
    if (!resume_drained[p])
      fail($sformatf("port %0d: admission resumed with frames outstanding", p));
    start     = resume_drain_time[p] > probe_rate_ack_fall[p] ? resume_drain_time[p] : probe_rate_ack_fall[p];
    rescale   = int'(((resume_time[p] - start) / core_period) + 0.999);
    allowance = 4 + int'(((resume_jump[p] + 4) * port_period(p) / core_period) + 0.999);
    $display("RESCALE port %0d: %0d core cycles from the draining ACK (jump %0d) to the first beat, allowed 64 + %0d",
             p, rescale, resume_jump[p], allowance);
    if (rescale > 64 + allowance)
      fail($sformatf("port %0d: rescale took %0d core cycles, over 64 + %0d", p, rescale, allowance));
  endtask

  task automatic timed_rate_change(input int p, input bit half, output int rescale);
    int      allowance;
    drain_sops[p]  = 0;
    drain_beats[p] = 0;
    fork
      rate_change(p, half);
      begin
        cycles(40);
        drain_watch[p] = 1;
      end
    join
    measure_rescale(p, rescale, allowance);
  endtask

  task automatic status_expect(input int p, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    reg_read(REG_STATUS + 12'(32 * p), status);
    if ((status & mask) != value)
      fail($sformatf("STATUS[%0d] = 0x%0h, %s", p, status, what));
  endtask

  task automatic wait_rate_settled(input int p, input real timeout_ns);
    logic [31:0] status;
    realtime     limit_time;
    limit_time = $realtime + timeout_ns;
    do begin
      #(50.0);
      reg_read(REG_STATUS + 12'(32 * p), status);
    end while (status[2] && $realtime < limit_time);
  endtask

  task automatic counter(input int p, input logic [11:0] base, output int value);
    logic [31:0] data;
    reg_read(base + 12'(32 * p), data);
    value = int'(data);
  endtask

  task automatic pulse_reset(input int which, input real length_ns);
    case (which)
      0: rst_core_n = 0;
      1: rst_ahb_n  = 0;
      default: rst_port_n[which - 2] = 0;
    endcase
    if (which == 0)
      for (int p = 0; p < 4; p++)
        port_restarts[p]++;
    if (which >= 2)
      port_restarts[which - 2]++;
    #(length_ns);
    case (which)
      0: rst_core_n = 1;
      1: rst_ahb_n  = 1;
      default: rst_port_n[which - 2] = 1;
    endcase
  endtask

  // RESET IN A PHASE OF A TRANSFER
  localparam int STREAM_SW_TX  = 0;
  localparam int STREAM_SW_RX  = 1;
  localparam int STREAM_PCS_RX = 2;

  localparam int PHASE_MOVE  = 0;   // valid and ready
  localparam int PHASE_STALL = 1;   // valid, ready low
  localparam int PHASE_GAP   = 2;   // valid low between beats of a frame
  localparam int PHASE_SOP   = 3;
  localparam int PHASE_EOP   = 4;

  function automatic string phase_name(input int phase);
    case (phase)
      PHASE_MOVE:  return "valid_ready";
      PHASE_STALL: return "valid_not_ready";
      PHASE_GAP:   return "between_beats";
      PHASE_SOP:   return "sop";
      default:     return "eop";
    endcase
  endfunction

  function automatic string stream_name(input int stream, input int p);
    case (stream)
      STREAM_SW_TX: return $sformatf("sw%0d_tx", p);
      STREAM_SW_RX: return $sformatf("sw%0d_rx", p);
      default:      return $sformatf("pcs%0d_rx", p);
    endcase
  endfunction

  function automatic bit stream_open(input int stream, input int p);
    case (p)
      0: return stream == STREAM_SW_TX ? g_port[0].sw_tx_open : (stream == STREAM_SW_RX ? g_port[0].sw_rx_open : g_port[0].pcs_rx_open);
      1: return stream == STREAM_SW_TX ? g_port[1].sw_tx_open : (stream == STREAM_SW_RX ? g_port[1].sw_rx_open : g_port[1].pcs_rx_open);
      2: return stream == STREAM_SW_TX ? g_port[2].sw_tx_open : (stream == STREAM_SW_RX ? g_port[2].sw_rx_open : g_port[2].pcs_rx_open);
      default: return stream == STREAM_SW_TX ? g_port[3].sw_tx_open : (stream == STREAM_SW_RX ? g_port[3].sw_rx_open : g_port[3].pcs_rx_open);
    endcase
  endfunction

  // The values seen here are the ones the next rising edge will act on.
  function automatic bit in_phase(input int stream, input int p, input int phase);
    logic valid;
    logic ready;
    logic sop;
    logic eop;
    case (stream)
      STREAM_SW_TX: begin valid = sw_tx_valid[p];  ready = sw_tx_ready[p];  sop = sw_tx_sop[p];  eop = sw_tx_eop[p];  end
      STREAM_SW_RX: begin valid = sw_rx_valid[p];  ready = sw_rx_ready[p];  sop = sw_rx_sop[p];  eop = sw_rx_eop[p];  end
      default:      begin valid = pcs_rx_valid[p]; ready = pcs_rx_ready[p]; sop = pcs_rx_sop[p]; eop = pcs_rx_eop[p]; end
    endcase
    case (phase)
      PHASE_MOVE:  return valid === 1'b1 && ready === 1'b1 && !sop && !eop;
      PHASE_STALL: return valid === 1'b1 && ready === 1'b0;
      PHASE_GAP:   return valid === 1'b0 && stream_open(stream, p);
      PHASE_SOP:   return valid === 1'b1 && sop === 1'b1;
      default:     return valid === 1'b1 && eop === 1'b1 && !sop;
    endcase
  endfunction

  task automatic stream_edge(input int stream, input int p);
    if (stream != STREAM_PCS_RX)
      @(posedge clk_core);
    else
      case (p)
        0: @(posedge g_port[0].u_far.clk_near);
        1: @(posedge g_port[1].u_far.clk_near);
        2: @(posedge g_port[2].u_far.clk_near);
        default: @(posedge g_port[3].u_far.clk_near);
      endcase
  endtask

  // Asserts a reset between two edges of the stream's clock, once the
  // stream is in the given phase for the next edge.
  task automatic reset_in_phase(input int which, input int stream, input int p, input int phase, input real length_ns);
    realtime limit_time;
    bit      found;
    string   reset_name;
    limit_time = $realtime + 4000.0;
    found      = 0;
    while (!found && $realtime < limit_time) begin
      stream_edge(stream, p);
      #(0.3);
      found = in_phase(stream, p, phase);
    end
    case (which)
      0: reset_name = "rst_core_n";
      1: reset_name = "rst_ahb_n";
      default: reset_name = $sformatf("rst_port%0d_n", which - 2);
    endcase
    if (!found) begin
      fail($sformatf("%s never in phase %s within 4000 ns", stream_name(stream, p), phase_name(phase)));
      return;
    end
    $display("RESET %s at %0.1f ns: %s %s", reset_name, $realtime, stream_name(stream, p), phase_name(phase));
    pulse_reset(which, length_ns);
  endtask

  // TESTS
  task automatic test_workload();
    int gbps;
    int value;
    bring_up(0);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    traffic(1);
    #(600.0);
    for (int p = 0; p < 4; p++) begin
      add_fault(p, 0, FAULT_CORRUPT, MATCH_DATA, 6 + 3 * p);
      add_fault(p, 1, FAULT_CORRUPT, MATCH_DATA, 9 + 2 * p);
    end
    line_rate(1500, gbps);
    $display("FIGURE gbps_min %0d", gbps);
    drain(6000.0);
    for (int p = 0; p < 4; p++) begin
      if (probe_faults_to_dut[p] != 1 || probe_faults_to_partner[p] != 1)
        fail($sformatf("port %0d: the CRC errors were not injected", p));
      counter(p, REG_REPLAYS, value);
      if (value < 1)
        fail($sformatf("port %0d: REPLAYS is %0d after a NACKed frame", p, value));
      counter(p, REG_CRC_ERRORS, value);
      if (value != 1)
        fail($sformatf("port %0d: CRC_ERRORS is %0d, one bad frame was sent", p, value));
      if (probe_near_err[p] != 1)
        fail($sformatf("port %0d: %0d frames ended with sw%0d_rx_err, expected 1", p, probe_near_err[p], p));
      if (probe_partner_replays[p] < 1)
        fail($sformatf("port %0d: the partner made no replay after the block's NACK", p));
    end
  endtask

  task automatic test_half();
    int gbps;
    g_port[0].u_far.window_limit = 128;
    g_port[1].u_far.window_limit = 128;
    g_port[2].u_far.window_limit = 128;
    g_port[3].u_far.window_limit = 128;
    g_port[0].u_far.region_limit = 384;
    g_port[1].u_far.region_limit = 384;
    g_port[2].u_far.region_limit = 384;
    g_port[3].u_far.region_limit = 384;
    bring_up(1);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    traffic(1);
    #(1000.0);
    add_fault(1, 0, FAULT_CORRUPT, MATCH_DATA, 4);
    add_fault(2, 1, FAULT_CORRUPT, MATCH_DATA, 4);
    line_rate(800, gbps);
    $display("FIGURE gbps_half_min %0d", gbps / 2);
    drain(8000.0);
    for (int p = 0; p < 4; p++)
      status_expect(p, 32'h7, 32'h3, "expected link up at 100G with no rate change");
  endtask

  // LIVE RATE CHANGE
  localparam real RATE_WINDOW_NS = 400.0;

  typedef struct {
    realtime at;
    longint  tx;
    longint  rx;
    int      replayed;
    int      partner_replays;
  } rate_mark_t;

  function automatic rate_mark_t rate_mark(input int p);
    rate_mark_t mark;
    mark.at              = $realtime;
    mark.tx              = probe_tx_beats[p];
    mark.rx              = probe_rx_beats[p];
    mark.replayed        = probe_replayed[p];
    mark.partner_replays = probe_partner_replays[p];
    return mark;
  endfunction

  function automatic real tx_gbps(input rate_mark_t first, input rate_mark_t last);
    return (last.at > first.at) ? real'(last.tx - first.tx) * 256.0 / (last.at - first.at) : 0.0;
  endfunction

  function automatic real rx_gbps(input rate_mark_t first, input rate_mark_t last);
    return (last.at > first.at) ? real'(last.rx - first.rx) * 256.0 / (last.at - first.at) : 0.0;
  endfunction

  // One drop or return under full load. A data frame is lost on the way to
  // the partner and another is damaged on the way back just before the
  // request, so that both ends replay while the port changes rate.
  task automatic live_rate_change(input int p, input bit half, input real partner_lead, output int rescale);
    rate_mark_t opening;
    rate_mark_t injected;
    rate_mark_t requested;
    rate_mark_t resumed;
    rate_mark_t closing;
    int         allowance;
    string      change;
    change = half ? "drop" : "return";
    opening = rate_mark(p);
    #(RATE_WINDOW_NS);

    add_fault(p, 0, FAULT_DROP, MATCH_DATA, 0);
    add_fault(p, 1, FAULT_CORRUPT, MATCH_DATA, 0);
    injected = rate_mark(p);
    #(150.0);

    requested = rate_mark(p);
    drain_sops[p]  = 0;
    drain_beats[p] = 0;
    fork
      rate_change_skewed(p, half, partner_lead);
      begin
        wait (pcs_rate_req[p]);
        cycles(40);
        drain_watch[p] = 1;
      end
    join
    measure_rescale(p, rescale, allowance);
    resumed = rate_mark(p);
    #(RATE_WINDOW_NS);
    closing = rate_mark(p);

    $display("RATE port=%0d change=%s lead_ns=%0d rescale=%0d allowed=%0d change_ns=%0d before_tx=%0.1f before_rx=%0.1f during_tx=%0.1f during_rx=%0.1f after_tx=%0.1f after_rx=%0.1f replays=%0d partner_replays=%0d",
             p, change, int'(partner_lead), rescale, 64 + allowance, int'(resumed.at - requested.at),
             tx_gbps(opening, injected), rx_gbps(opening, injected), tx_gbps(requested, resumed), rx_gbps(requested, resumed),
             tx_gbps(resumed, closing), rx_gbps(resumed, closing),
             resumed.replayed - injected.replayed, resumed.partner_replays - injected.partner_replays);
    if (!half && (tx_gbps(resumed, closing) == 0.0 || rx_gbps(resumed, closing) == 0.0))
      fail($sformatf("port %0d: no traffic in one direction after the return", p));
    if (half && channel_delay[p][0] < 100.0 && (tx_gbps(opening, injected) < 190.0 || rx_gbps(opening, injected) < 190.0))
      fail($sformatf("port %0d: the load before the drop was under 190 Gb/s", p));
    if (half && (tx_gbps(resumed, closing) == 0.0 || rx_gbps(resumed, closing) == 0.0))
      fail($sformatf("port %0d: no traffic in one direction after the drop", p));
    if (resumed.replayed == injected.replayed)
      fail($sformatf("port %0d %s: the block replayed nothing during the rate change", p, change));
    if (resumed.partner_replays == injected.partner_replays)
      fail($sformatf("port %0d %s: the partner replayed nothing during the rate change", p, change));
  endtask

  task automatic rate_step(input int drop_port, input int return_port, inout int worst);
    int rescale_drop;
    int rescale_return;
    rescale_drop   = 0;
    rescale_return = 0;
    fork
      if (drop_port >= 0)
        live_rate_change(drop_port, 1, 0.0, rescale_drop);
      if (return_port >= 0)
        live_rate_change(return_port, 0, 0.0, rescale_return);
      if (drop_port == 1) begin
        wait (pcs_rate_req[1]);
        cycles(200);
        status_expect(1, 32'h4, 32'h4, "expected a rate change in progress");
      end
    join
    if (rescale_drop > worst)
      worst = rescale_drop;
    if (rescale_return > worst)
      worst = rescale_return;
    if (drop_port >= 0) begin
      wait_rate_settled(drop_port, 2000.0);
      status_expect(drop_port, 32'h6, 32'h2, "expected 100G after the drop");
    end
    if (return_port >= 0) begin
      wait_rate_settled(return_port, 2000.0);
      status_expect(return_port, 32'h6, 32'h0, "expected 200G after the return");
    end
  endtask

  // Each port drops in turn while the one before it returns.
  task automatic test_rate_change();
    int worst;
    bring_up(0);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    traffic(1);
    #(500.0);
    worst = 0;
    for (int step = 0; step < 5; step++)
      rate_step(step < 4 ? step : -1, step - 1, worst);
    $display("FIGURE rescale_cycles %0d", worst);
    #(500.0);
    drain(12000.0);
  endtask

  // The partner's request leads ours on one port and trails it on another,
  // then a second request arrives while port 3 still drains.
  task automatic test_rate_cross();
    int rescale;
    int rescale_second;
    int worst;
    channel_delay[3][0] = 300.0;
    channel_delay[3][1] = 300.0;
    bring_up(0);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    traffic(1);
    #(500.0);
    worst = 0;
    for (int step = 0; step < 2; step++) begin
      fork
        live_rate_change(1, step == 0, step == 0 ? 250.0 : -250.0, rescale);
        live_rate_change(2, step == 0, step == 0 ? -600.0 : 600.0, rescale_second);
      join
      if (rescale > worst)
        worst = rescale;
      if (rescale_second > worst)
        worst = rescale_second;
      wait_rate_settled(1, 2000.0);
      wait_rate_settled(2, 2000.0);
    end
    status_expect(1, 32'h6, 32'h0, "expected 200G after the crossed changes");
    status_expect(2, 32'h6, 32'h0, "expected 200G after the crossed changes");

    fork
      begin
        rate_change(3, 1);
        if (g_port[3].u_far.drained)
          fail("port 3: the window drained before the second rate request");
        drain_sops[3]  = 0;
        drain_beats[3] = 0;
        drain_watch[3] = 1;
        rate_change(3, 0);
      end
      // The PCS takes a beat in one cycle of ten while port 0's request is
      // open, so its TX path stays busy long after admission has stopped.
      begin
        #(300.0);
        channel_pause_percent[0] = 90;
        fork
          rate_change(0, 1);
          begin
            wait (pcs_rate_ack[0]);
            channel_pause_percent[0] = 0;
          end
        join
      end
    join
    begin
      int allowance;
      measure_rescale(3, rescale, allowance);
      if (rescale > worst)
        worst = rescale;
    end
    wait_rate_settled(3, 2000.0);
    status_expect(3, 32'h6, 32'h0, "expected 200G after two requests");
    wait_rate_settled(0, 8000.0);
    status_expect(0, 32'h6, 32'h2, "expected 100G on port 0");
    $display("FIGURE rescale_cycles %0d", worst);
    #(500.0);
    drain(12000.0);
  endtask

  int expected_err[4] = '{default: 0};
  int expected_bad[4] = '{default: 0};

  // Faults one at a time, each after the last has recovered
  task automatic error_sequence(input int port);
    for (int step = 0; step < 8; step++) begin
      int      kind;
      int      match;
      int      skip;
      realtime limit_time;
      skip = 2 + ((port * 5 + step * 3) % 5);
      case ((step + port) % 8)
        0: begin kind = FAULT_CORRUPT;   match = MATCH_DATA;    end
        1: begin kind = FAULT_DROP;      match = MATCH_CONTROL; end
        2: begin kind = FAULT_CORRUPT;   match = MATCH_CONTROL; end
        3: begin kind = FAULT_DUPLICATE; match = MATCH_DATA;    end
        4: begin kind = FAULT_REORDER;   match = MATCH_DATA;    end
        5: begin kind = FAULT_TRUNCATE;  match = MATCH_DATA;    end
        6: begin kind = FAULT_DUPLICATE; match = MATCH_NACK;    end
        default: begin kind = FAULT_DROP; match = MATCH_DATA;   end
      endcase

      // A lost frame makes the partner NACK, and that NACK reaches the block twice
      if (match == MATCH_NACK) begin
        add_fault(port, 1, kind, match, 0);
        add_fault(port, 0, FAULT_DROP, MATCH_DATA, skip);
      end else begin
        add_fault(port, 1, kind, match, skip);
        add_fault(port, 0, kind, match, skip + 1);
      end
      if (match == MATCH_DATA && (kind == FAULT_CORRUPT || kind == FAULT_TRUNCATE))
        expected_err[port]++;
      if (kind == FAULT_CORRUPT || kind == FAULT_TRUNCATE)
        expected_bad[port]++;
      limit_time = $realtime + 3000.0;
      while ((probe_faults_to_dut[port] <= step || probe_faults_to_partner[port] <= step) &&
             $realtime < limit_time)
        #(10.0);
      #(600.0);
    end
  endtask

  task automatic test_errors();
    int value;
    bring_up(0);

    // One class a port, so that its credit counts run through every bit, and
    // the PCS holds pcsN_tx_ready low in one cycle of ten. Ports 0, 2 and 3
    // send odd classes, and the even class below each gets no credit, so a
    // frame that waits through a replay or a full TX FIFO must still be
    // judged on its own class when it is admitted.
    core_fixed_class[0][0] = 5;
    core_fixed_class[1][0] = 0;
    core_fixed_class[2][0] = 3;
    core_fixed_class[3][0] = 7;
    for (int p = 0; p < 4; p++) begin
      exact_bad_frames[p]        = 1;
      core_fixed_class_enable[p][0] = 1;
      channel_pause_percent[p]   = 10;
    end
    for (int c = 2; c < 8; c += 2) begin
      reg_write(REG_LIMIT_FULL + 12'(4 * c), 32'd0);
      for (int p = 0; p < 4; p++)
        skip_ready_end[p][c] = 1;
    end

    traffic(1);
    #(500.0);
    fork
      error_sequence(0);
      error_sequence(1);
      error_sequence(2);
      error_sequence(3);
    join
    drain(8000.0);
    for (int p = 0; p < 4; p++) begin
      if (probe_faults_to_dut[p] != 8 || probe_faults_to_partner[p] != 8)
        fail($sformatf("port %0d: %0d and %0d of 8 faults applied", p, probe_faults_to_dut[p],
                       probe_faults_to_partner[p]));
      if (probe_near_err[p] != expected_err[p])
        fail($sformatf("port %0d: %0d frames ended with sw%0d_rx_err, expected %0d", p,
                       probe_near_err[p], p, expected_err[p]));
      counter(p, REG_CRC_ERRORS, value);
      if (value != expected_bad[p])
        fail($sformatf("port %0d: CRC_ERRORS is %0d, expected %0d", p, value, expected_bad[p]));
      counter(p, REG_REPLAYS, value);
      if (value < 1)
        fail($sformatf("port %0d: REPLAYS is 0 after lost frames", p));
    end

    // LINK RESETS ON IDLE LINKS
    // Every port has an odd count here, so its event toggle falls in the link
    // reset. Counters are cleared by rst_core_n alone, and CRC_ERRORS must
    // keep its count through rst_portN_n.
    for (int p = 0; p < 4; p++) begin
      int restarts;
      restarts = probe_partner_restarts[p];
      pulse_reset(2 + p, 8.0 * pf_period + 0.02);
      wait_port_up(p, restarts, 4000.0);
      counter(p, REG_CRC_ERRORS, value);
      if (value != expected_bad[p])
        fail($sformatf("port %0d: CRC_ERRORS is %0d after rst_port%0d_n on an idle link, expected %0d", p,
                       value, p, expected_bad[p]));
    end

    // Credit of the last port to restart returns before the end checks
    #(1000.0);
  endtask

  task automatic test_reset_core();
    int value;
    int sops[4];
    int restarts[4];
    bit pending;
    scan_reset_check();
    bring_up(0);
    traffic(1);
    #(1200.0);
    for (int p = 0; p < 4; p++)
      restarts[p] = probe_partner_restarts[p];
    @(posedge hclk);
    #(0.2);
    pulse_reset(0, 40.0 - 0.2);
    for (int p = 0; p < 4; p++) begin
      sops[p] = sop_count[p];
      core_early_start[p][0] = 1;
    end
    reg_expect(REG_ID, ID_VALUE, "ID right after rst_core_n");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h800, "REPLAY_TIMEOUT after rst_core_n");

    // No frame may be admitted before the partner has restarted
    do begin
      @(posedge clk_core);
      pending = 0;
      for (int p = 0; p < 4; p++) begin
        if (probe_partner_restarts[p] == restarts[p]) begin
          pending = 1;
          if (sop_count[p] != sops[p])
            fail($sformatf("port %0d: sw%0d_tx accepted a frame before the link restarted", p, p));
          sops[p] = sop_count[p];
        end
      end
    end while (pending);
    wait_links_up(4000.0);
    #(1500.0);
    for (int p = 0; p < 4; p++)
      if (probe_partner_restarts[p] == restarts[p])
        fail($sformatf("port %0d: the partner saw no INIT after rst_core_n", p));

    // rst_core_n at its minimum length in each phase of a transfer on both
    // switch-core streams, a different port each time. The switch core
    // inserts gaps into its frames and holds swN_rx_ready low 4 cycles in 16.
    for (int p = 0; p < 4; p++) begin
      core_gap_percent[p][0] = 20;
      core_rx_period[p][0]   = 16;
      core_rx_low[p][0]      = 4;
    end
    for (int stream = STREAM_SW_TX; stream <= STREAM_SW_RX; stream++)
      for (int phase = PHASE_MOVE; phase <= PHASE_EOP; phase++) begin
        reset_in_phase(0, stream, (phase + stream) % 4, phase, 8.0 * pf_period + 0.02);
        wait_links_up(4000.0);
        #(200.0);
      end
    for (int p = 0; p < 4; p++) begin
      core_gap_percent[p][0] = 0;
      core_rx_period[p][0]   = 0;
      core_rx_low[p][0]      = 0;
    end
    #(500.0);
    drain(8000.0);
    for (int p = 0; p < 4; p++) begin
      counter(p, REG_DISCARDS, value);
      if (value != 0)
        fail($sformatf("port %0d: DISCARDS is %0d after a core reset, expected 0", p, value));
    end
  endtask

  // The switch core holds one class through the reset, so its credit is
  // still outstanding when the link restarts.
  task automatic port_reset_sequence(input int p);
    int class_held;
    int inits;
    int restarts;
    #(550.0 * p);
    class_held = (p + 2) % 8;
    core_free_hold[p][0][class_held] = 1;
    #(150.0);
    inits    = probe_init_frames[p];
    restarts = probe_partner_restarts[p];
    pulse_reset(2 + p, 30.0 + 3.0 * p);
    wait_port_up(p, restarts, 8000.0);
    if (probe_init_frames[p] - inits < 2)
      fail($sformatf("port %0d: only %0d INIT sent before the link came up, the round trip was too short",
                     p, probe_init_frames[p] - inits));
    #(600.0);
    core_free_hold[p][0][class_held] = 0;
  endtask

  // RATE AT A PORT RESET
  task automatic far_reset_rate_level(input int p, input bit half);
    case (p)
      0: g_port[0].u_far.reset_rate_level(half);
      1: g_port[1].u_far.reset_rate_level(half);
      2: g_port[2].u_far.reset_rate_level(half);
      default: g_port[3].u_far.reset_rate_level(half);
    endcase
  endtask

  task automatic far_rate_request(input int p, input bit half);
    case (p)
      0: g_port[0].u_far.rate_request_open(half);
      1: g_port[1].u_far.rate_request_open(half);
      2: g_port[2].u_far.rate_request_open(half);
      default: g_port[3].u_far.rate_request_open(half);
    endcase
  endtask

  task automatic far_rate_close(input int p, input real timeout_ns, output bit acked, output bit ended);
    case (p)
      0: g_port[0].u_far.rate_request_close(timeout_ns, acked, ended);
      1: g_port[1].u_far.rate_request_close(timeout_ns, acked, ended);
      2: g_port[2].u_far.rate_request_close(timeout_ns, acked, ended);
      default: g_port[3].u_far.rate_request_close(timeout_ns, acked, ended);
    endcase
  endtask

  // rst_portN_n for 8 cycles of the old rate's port clock, which runs as
  // the reset asserts. The PHY sets its new level in the first port cycle
  // of the reset, and the partner is reset with the block.
  task automatic rate_port_reset(input int p, input bit half);
    real length;
    length = 8.0 * (half ? pf_period : 2.0 * pf_period) + 0.02;
    fork
      pulse_reset(2 + p, length);
      begin
        #(0.3);
        far_reset_rate_level(p, half);
        partner_link_reset[p] = 1;
      end
    join
    partner_link_reset[p] = 0;
  endtask

  // The link must return at the PHY's level with no rate change pending,
  // and carry frames both ways with no bad frame on either side.
  task automatic rate_link_check(input int p, input bit half, input int restarts, input string what);
    realtime     released;
    logic [31:0] status;
    int          partner_crc;
    int          block_crc;
    int          block_crc_after;
    longint      tx_beats;
    longint      rx_beats;
    int          to_partner;
    int          from_partner;
    int          least_beats;
    released = $realtime;
    wait_port_up(p, restarts, 6000.0);
    forever begin
      reg_read(REG_STATUS + 12'(32 * p), status);
      if ((status[0] && !status[2]) || $realtime > released + 8000.0)
        break;
      #(50.0);
    end
    $display("RATE RESET port %0d %s: STATUS 0x%0h %0.0f ns after the release", p, what, status[3:0],
             $realtime - released);
    if (status[2:0] != {1'b0, half, 1'b1})
      fail($sformatf("STATUS[%0d] = 0x%0h after %s, expected the link up at %s with no rate change pending",
                     p, status, what, half ? "100G" : "200G"));

    // Traffic at the new rate
    partner_crc  = probe_partner_crc[p];
    counter(p, REG_CRC_ERRORS, block_crc);
    tx_beats     = probe_tx_beats[p];
    rx_beats     = probe_rx_beats[p];
    to_partner   = delivered_frames[2 * p];
    from_partner = delivered_frames[2 * p + 1];
    #(800.0);
    counter(p, REG_CRC_ERRORS, block_crc_after);
    least_beats = int'(800.0 / port_period(p) / 4.0);
    $display("RATE RESET port %0d %s: %0d beats out and %0d in, %0d and %0d frames delivered in 800 ns", p, what,
             probe_tx_beats[p] - tx_beats, probe_rx_beats[p] - rx_beats,
             delivered_frames[2 * p] - to_partner, delivered_frames[2 * p + 1] - from_partner);
    if (probe_tx_beats[p] - tx_beats < least_beats || probe_rx_beats[p] - rx_beats < least_beats)
      fail($sformatf("port %0d: %0d beats out and %0d in within 800 ns after %s, expected at least %0d each",
                     p, probe_tx_beats[p] - tx_beats, probe_rx_beats[p] - rx_beats, what, least_beats));
    if (delivered_frames[2 * p] == to_partner || delivered_frames[2 * p + 1] == from_partner)
      fail($sformatf("port %0d: no frame delivered in one direction within 800 ns after %s", p, what));
    if (probe_partner_crc[p] != partner_crc || block_crc_after != block_crc)
      fail($sformatf("port %0d: %0d bad frames at the partner and %0d at the block within 800 ns after %s", p,
                     probe_partner_crc[p] - partner_crc, block_crc_after - block_crc, what));
  endtask

  // The PHY drops to 100G and returns to 200G by link resets alone, with
  // pcsN_rate_req low.
  task automatic rate_level_resets(input int p);
    for (int step = 0; step < 2; step++) begin
      bit    half;
      int    restarts;
      string what;
      half     = (step == 0);
      what     = half ? "a reset to 100G" : "a reset to 200G";
      restarts = probe_partner_restarts[p];
      rate_port_reset(p, half);
      rate_link_check(p, half, restarts, what);
    end
  endtask

  // A rate request is still waiting for pcsN_rate_ack when the link reset
  // comes. The request stays high through the reset, so the block must
  // acknowledge it afterwards, and the PHY then ends the handshake.
  task automatic rate_request_resets(input int p);
    for (int step = 0; step < 2; step++) begin
      bit    half;
      bit    acked;
      bit    ended;
      int    lead;
      int    restarts;
      string what;
      half = (step == 0);
      what = half ? "a reset during a drop" : "a reset during a return";
      far_rate_request(p, half);
      lead = $urandom_range(20, 48);
      cycles(lead);
      #(0.2);
      if (pcs_rate_ack[p] !== 1'b0)
        fail($sformatf("port %0d: pcs%0d_rate_ack already high %0d core cycles after the request, before the reset",
                       p, p, lead));
      $display("RATE RESET port %0d: rst_port%0d_n %0d core cycles after pcs%0d_rate_req rose", p, p, lead, p);
      restarts = probe_partner_restarts[p];
      rate_port_reset(p, half);
      far_rate_close(p, 4000.0, acked, ended);
      if (!acked)
        fail($sformatf("port %0d: no pcs%0d_rate_ack within 4000 ns after %s, with the request still high",
                       p, p, what));
      else if (!ended)
        fail($sformatf("port %0d: pcs%0d_rate_ack still high after the request fell, after %s", p, p, what));
      rate_link_check(p, half, restarts, what);
    end
  endtask

  task automatic reset_phase_port(input int p, input int phase);
    int restarts;
    restarts = probe_partner_restarts[p];
    reset_in_phase(2 + p, STREAM_PCS_RX, p, phase, 8.0 * pf_period + 0.02);
    wait_port_up(p, restarts, 8000.0);
  endtask

  task automatic reset_phase_switch(input int p);
    int restarts;
    restarts = probe_partner_restarts[p];
    reset_in_phase(2 + p, STREAM_SW_TX, p, PHASE_GAP, 8.0 * pf_period + 0.02);
    wait_port_up(p, restarts, 8000.0);
  endtask

  task automatic test_reset_port();
    int value;
    for (int p = 0; p < 4; p++) begin
      channel_delay[p][0] = 400.0;
      channel_delay[p][1] = 400.0;
    end
    bring_up(0);
    traffic(1);
    #(2500.0);
    fork
      begin
        port_reset_sequence(0);
        rate_level_resets(0);
      end
      begin
        port_reset_sequence(1);
        rate_request_resets(1);
      end
      port_reset_sequence(2);
      port_reset_sequence(3);
    join
    #(1000.0);

    // rst_portN_n at its minimum length in each phase of a transfer on
    // pcsN_rx, one port each. Ready is never low there outside reset.
    channel_gap_percent = '{default: 20};
    fork
      reset_phase_port(0, PHASE_MOVE);
      reset_phase_port(1, PHASE_GAP);
      reset_phase_port(2, PHASE_SOP);
      reset_phase_port(3, PHASE_EOP);
    join
    channel_gap_percent = '{default: 0};
    #(1000.0);

    // rst_portN_n between two beats of a frame at swN_tx. With half the
    // cycles empty the staging entries run dry inside the frame, so the cut
    // frame has no next beat to carry its abort.
    for (int p = 0; p < 4; p++)
      core_gap_percent[p][0] = 50;
    #(500.0);
    fork
      reset_phase_switch(0);
      reset_phase_switch(2);
    join
    for (int p = 0; p < 4; p++)
      core_gap_percent[p][0] = 0;
    #(1500.0);
    drain(12000.0);
    for (int p = 0; p < 4; p++) begin
      counter(p, REG_DISCARDS, value);
      if (lost_frames[2 * p] > value)
        fail($sformatf("port %0d: %0d frames to the partner lost, DISCARDS shows %0d", p, lost_frames[2 * p], value));
      if (lost_frames[2 * p + 1] > probe_partner_discards[p] + 4)
        fail($sformatf("port %0d: %0d frames from the partner lost, the partner discarded %0d",
                       p, lost_frames[2 * p + 1], probe_partner_discards[p]));
      if (probe_partner_restarts[p] < 2)
        fail($sformatf("port %0d: the partner saw no INIT after rst_port%0d_n", p, p));
    end
  endtask

  // Scan mode with scan_en low, before bring-up. Every clock root runs on
  // scan_clk and the reset synchronizers are bypassed, so the resets act at
  // once and a register read completes on scan_clk alone.
  task automatic scan_reset_check();
    clocks_on = 1;
    scan_mode = 1;
    #(60.0);
    @(posedge scan_clk);
    #(2.0);
    rst_core_n = 1;
    rst_ahb_n  = 1;
    rst_port_n = '1;
    #(1.0);
    for (int p = 0; p < 4; p++)
      if (pcs_rx_ready[p] !== 1'b1)
        fail($sformatf("pcs%0d_rx_ready low in scan mode before any scan_clk edge after the resets were released", p));
    reg_expect(REG_ID, ID_VALUE, "ID read on scan_clk in scan mode");
    rst_core_n = 0;
    rst_ahb_n  = 0;
    rst_port_n = '0;
    #(1.0);
    for (int p = 0; p < 4; p++)
      if (pcs_rx_ready[p] !== 1'b0)
        fail($sformatf("pcs%0d_rx_ready high in scan mode with the resets asserted", p));
    #(2.0 * scan_period);
    scan_mode = 0;
  endtask

  task automatic test_reset_min();
    real core_length;
    real port_length;
    real ahb_length;
    logic [31:0] data;
    bring_up(0);
    traffic(1);
    core_length = 8.0 * pf_period + 0.02;
    port_length = 8.0 * pf_period + 0.02;
    ahb_length  = 8.0 * hclk_period + 0.02;

    // Each reset alone at a random point
    #(400.0 + $urandom_range(400));
    pulse_reset(0, core_length);
    wait_links_up(4000.0);
    #(300.0 + $urandom_range(300));
    pulse_reset(2 + $urandom_range(3), port_length);
    #(100.0);
    wait_links_up(4000.0);
    #($urandom_range(300));
    pulse_reset(1, ahb_length);
    reg_expect(REG_ID, ID_VALUE, "ID after a minimum rst_ahb_n");

    // All together
    #(200.0 + $urandom_range(200));
    fork
      pulse_reset(0, core_length);
      pulse_reset(1, ahb_length);
      pulse_reset(2, port_length);
      pulse_reset(3, port_length);
      pulse_reset(4, port_length);
      pulse_reset(5, port_length);
    join
    wait_links_up(4000.0);
    #(300.0);

    // rst_port1_n swept over the cycles after a frame crosses to the port
    for (int offset = 0; offset < 8; offset++) begin
      int count;
      int restarts;
      count = sop_count[1];
      while (sop_count[1] == count)
        @(posedge clk_core);
      cycles(offset);
      #(0.2 + 0.1 * offset);
      restarts = probe_partner_restarts[1];
      pulse_reset(3, port_length);
      wait_port_up(1, restarts, 4000.0);
      #(200.0);
    end

    // rst_ahb_n swept over a register write crossing to the core clock
    for (int offset = 0; offset < 8; offset++) begin
      bit done;
      fork
        u_ahb.access(1, REG_REPLAY_TIMEOUT, 32'h900 + offset, data, done);
        begin
          @(posedge hclk);
          @(posedge hclk);
          cycles(offset);
          #(0.2);
          pulse_reset(1, ahb_length);
        end
      join
      reg_read(REG_REPLAY_TIMEOUT, data);
      if (data != 32'h800 && !(data >= 32'h900 && data <= 32'h900 + offset))
        fail($sformatf("REPLAY_TIMEOUT reads 0x%0h after a reset during its write", data));
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h800);

    // rst_core_n swept over a register read crossing to the core clock
    for (int offset = 0; offset < 6; offset++) begin
      bit done;
      fork
        u_ahb.access(0, REG_ID, '0, data, done);
        begin
          @(posedge hclk);
          @(posedge hclk);
          cycles(offset * 2);
          #(0.2);
          pulse_reset(0, core_length);
        end
      join
      reg_expect(REG_ID, ID_VALUE, "ID after a core reset during a read");
      wait_links_up(4000.0);
    end
    #(800.0);
    drain(8000.0);
  endtask

  task automatic test_rx_ready();
    int drops;
    bring_up(0);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    traffic(1);
    #(300.0);

    // At the stated limit nothing is dropped
    for (int p = 0; p < 4; p++) begin
      core_rx_period[p][0] = 16;
      core_rx_low[p][0]    = 4;
    end
    #(2000.0);
    for (int p = 0; p < 4; p++) begin
      counter(p, REG_RX_DROPS, drops);
      if (drops != 0)
        fail($sformatf("port %0d: RX_DROPS is %0d with swN_rx_ready low 4 in 16", p, drops));
      if (probe_near_err[p] != 0)
        fail($sformatf("port %0d: %0d frames cut with swN_rx_ready low 4 in 16", p, probe_near_err[p]));
    end

    // Beyond it frames are cut, NACKed and replayed
    for (int p = 0; p < 4; p++) begin
      core_rx_period[p][0] = 160;
      core_rx_low[p][0]    = 40;
    end
    #(1500.0);
    for (int p = 0; p < 4; p++) begin
      core_rx_period[p][0] = 0;
      core_rx_low[p][0]    = 0;
    end
    drain(8000.0);
    for (int p = 0; p < 4; p++) begin
      counter(p, REG_RX_DROPS, drops);
      if (drops == 0)
        fail($sformatf("port %0d: RX_DROPS is 0 with swN_rx_ready low 40 cycles", p));
      if (probe_near_err[p] != drops)
        fail($sformatf("port %0d: %0d frames ended with err, RX_DROPS is %0d", p, probe_near_err[p], drops));
      if (probe_partner_replays[p] == 0)
        fail($sformatf("port %0d: the partner made no replay after the drops", p));
    end
  endtask

  // AHB phase for the next hclk edge. The bench ties hready to hreadyout.
  localparam int AHB_IDLE    = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_WAIT    = 2;
  localparam int AHB_LAST    = 3;

  bit ahb_data_phase = 0;

  always @(posedge hclk)
    if (!rst_ahb_n || !rst_core_n)
      ahb_data_phase = 0;
    else if (ahb_hreadyout)
      ahb_data_phase = ahb_hsel && ahb_htrans[1];

  function automatic bit in_ahb_phase(input int phase);
    case (phase)
      AHB_IDLE:    return !ahb_data_phase && !(ahb_hsel && ahb_htrans[1]);
      AHB_ADDRESS: return !ahb_data_phase && ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
      AHB_WAIT:    return ahb_data_phase && !ahb_hreadyout;
      default:     return ahb_data_phase && ahb_hreadyout;
    endcase
  endfunction

  // A write of REPLAY_TIMEOUT meets rst_ahb_n in the given phase, and takes
  // effect or not. The next access must complete normally.
  task automatic ahb_reset_in_phase(input int phase, input logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] data;
    bit          done;
    bit          found;
    realtime     limit_time;
    string       names[4];
    names = '{"idle", "address", "wait", "last_data"};
    reg_read(REG_REPLAY_TIMEOUT, previous);
    found = 0;
    fork
      if (phase != AHB_IDLE)
        u_ahb.access(1, REG_REPLAY_TIMEOUT, value, data, done);
      begin
        limit_time = $realtime + 400.0;
        while (!found && $realtime < limit_time) begin
          @(posedge hclk);
          #(0.3);
          found = in_ahb_phase(phase);
        end
        if (found) begin
          $display("RESET rst_ahb_n at %0.1f ns: AHB %s", $realtime, names[phase]);
          pulse_reset(1, 8.0 * hclk_period + 0.02);
        end
      end
    join
    if (!found)
      fail($sformatf("AHB never in phase %s", names[phase]));
    reg_read(REG_REPLAY_TIMEOUT, data);
    if (data != previous && (phase == AHB_IDLE || data != value))
      fail($sformatf("REPLAY_TIMEOUT reads 0x%0h after rst_ahb_n in phase %s, written 0x%0h over 0x%0h",
                     data, names[phase], value, previous));
  endtask

  // Configuration lives in the core domain and must survive rst_ahb_n.
  task automatic ahb_reset_sequence();
    logic [31:0] data;
    bit          done;
    int          restarts[4];
    for (int p = 0; p < 4; p++)
      restarts[p] = probe_partner_restarts[p];
    traffic(1);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0A00);
    reg_write(REG_LIMIT_FULL + 12'd8, 32'h0000_03F0);
    #(500.0);
    pulse_reset(1, 40.0);
    reg_expect(REG_ID, ID_VALUE, "ID after rst_ahb_n");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_0A00, "REPLAY_TIMEOUT kept through rst_ahb_n");
    reg_expect(REG_LIMIT_FULL + 12'd8, 32'h0000_03F0, "LIMIT_FULL[2] kept through rst_ahb_n");

    // Reset in the middle of a write
    fork
      u_ahb.access(1, REG_LIMIT_HALF + 12'd4, 32'h0000_0155, data, done);
      begin
        repeat (3) @(posedge hclk);
        #(1.0);
        pulse_reset(1, 36.0);
      end
    join
    reg_read(REG_LIMIT_HALF + 12'd4, data);
    if (data != 32'h200 && data != 32'h155)
      fail($sformatf("LIMIT_HALF[1] reads 0x%0h after a reset during its write", data));
    reg_expect(REG_ID, ID_VALUE, "ID in the access after rst_ahb_n");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_0A00, "REPLAY_TIMEOUT after the second rst_ahb_n");

    // rst_ahb_n at its minimum length in each phase of an access
    for (int phase = AHB_IDLE; phase <= AHB_LAST; phase++)
      ahb_reset_in_phase(phase, 32'h0000_0B00 + 32'(phase));
    reg_expect(REG_ID, ID_VALUE, "ID after rst_ahb_n in each phase");
    #(800.0);
    for (int p = 0; p < 4; p++)
      if (probe_partner_restarts[p] != restarts[p])
        fail($sformatf("port %0d: rst_ahb_n restarted the link", p));
    traffic(0);
    reg_write(REG_REPLAY_TIMEOUT, 32'h800);
    reg_write(REG_LIMIT_FULL + 12'd8, 32'h400);
    reg_write(REG_LIMIT_HALF + 12'd4, 32'h200);
  endtask

  function automatic real core_reset_min();
    real slowest;
    slowest = core_period;
    for (int p = 0; p < 4; p++)
      if (port_period(p) > slowest)
        slowest = port_period(p);
    return 8.0 * slowest + 0.02;
  endfunction

  // An access whose data phase meets rst_core_n must hold ahb_hreadyout low
  // until the core domain is out of reset, two clk_core edges after the pin
  // rises, and then complete. The bus side sees the reset only through its
  // synchronizer, so an access already answered may still complete at one of
  // the first three hclk edges of the reset. A read returns the register's
  // value in either case. A write may leave the reset value only if it could
  // have reached the core before the reset, which it cannot before the first
  // hclk edge of its data phase.
  task automatic ahb_core_reset_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                                       input real offset, input int extra);
    logic [31:0] data;
    bit          done;
    realtime     reset_time;
    realtime     core_ready_time;
    bit          early;
    string       kind;
    kind = write ? "write" : "read";
    fork
      u_ahb.access(write, address, value, data, done);
      begin
        @(u_ahb.data_phase_begins);
        #(offset);
        reset_time = $realtime;
        $display("RESET rst_core_n at %0.1f ns: %0.1f ns into the data phase of a %s of 0x%03h, %0d core cycles over the minimum",
                 reset_time, offset, kind, address, extra);
        pulse_reset(0, core_reset_min() + extra * core_period);
        cycles(2);
        core_ready_time = $realtime;
      end
    join
    early = reset_time < u_ahb.data_phase_time + hclk_period;
    if (!done)
      fail($sformatf("AHB %s of 0x%03h did not complete after rst_core_n in its data phase", kind, address));
    else if (u_ahb.completion_time <= reset_time)
      fail($sformatf("AHB %s of 0x%03h completed at %0.1f ns, before rst_core_n fell", kind, address,
                     u_ahb.completion_time));
    else if (u_ahb.completion_time <= core_ready_time &&
             u_ahb.completion_time > reset_time + CORE_RESET_HCLK_EDGES * hclk_period)
      fail($sformatf("AHB %s of 0x%03h completed at %0.1f ns, inside rst_core_n from %0.1f ns, before the core domain left reset at %0.1f ns",
                     kind, address, u_ahb.completion_time, reset_time, core_ready_time));
    if (done && !write && data != value)
      fail($sformatf("AHB read of 0x%03h met rst_core_n %0.1f ns into its data phase and returned 0x%08h, expected 0x%08h",
                     address, offset, data, value));
    wait_links_up(4000.0);
    if (write) begin
      reg_read(address, data);
      if (data != value && (early || data != 32'h800))
        fail($sformatf("REPLAY_TIMEOUT reads 0x%0h after a write of 0x%0h met rst_core_n %0.1f ns into its data phase",
                       data, value, offset));
      $display("AHB write of 0x%0h that met rst_core_n %0.1f ns into its data phase %s", value, offset,
               data == value ? "took effect" : "was cleared");
      reg_write(REG_REPLAY_TIMEOUT, 32'h800);
    end
  endtask

  // With the bus parked on the block, rst_core_n asserts and releases alone
  // between hclk edges, while no access is in flight.
  task automatic ahb_core_reset_parked(input real phase, input int extra);
    real length;
    length = core_reset_min() + extra * core_period;
    u_ahb.park(REG_ID);
    repeat (2) @(posedge hclk);
    #(phase);
    $display("RESET rst_core_n at %0.1f ns: bus parked, %0.2f ns after an hclk edge, released %0.2f ns after one",
             $realtime, phase, phase + length - hclk_period * $floor((phase + length) / hclk_period));
    pulse_reset(0, length);
    repeat (12) @(posedge hclk);
    u_ahb.unpark();
    wait_links_up(4000.0);
    reg_expect(REG_ID, ID_VALUE, "ID after rst_core_n with the bus parked");
  endtask

  task automatic ahb_core_reset_sequence();
    reg_expect(REG_REPLAY_TIMEOUT, 32'h800, "REPLAY_TIMEOUT before the core resets");
    ahb_core_reset_access(0, REG_ID, ID_VALUE, 0.4, 0);
    ahb_core_reset_access(0, REG_ID, ID_VALUE, 2.0, 3);
    ahb_core_reset_access(0, REG_ID, ID_VALUE, 5.0, 7);
    ahb_core_reset_access(0, REG_ID, ID_VALUE, 9.0, 5);
    ahb_core_reset_access(0, REG_REPLAY_TIMEOUT, 32'h800, 3.3, 2);
    ahb_core_reset_access(1, REG_REPLAY_TIMEOUT, 32'h1357, 0.4, 1);
    ahb_core_reset_access(1, REG_REPLAY_TIMEOUT, 32'h2468, 9.0, 6);
    ahb_core_reset_parked(1.3, 3);
    ahb_core_reset_parked(3.1, 0);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [11:0] undefined[8];
    bring_up(0);

    // Reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h800, "REPLAY_TIMEOUT reset value");
    for (int c = 0; c < 8; c++) begin
      reg_expect(REG_LIMIT_FULL + 12'(4 * c), 32'h400, $sformatf("LIMIT_FULL[%0d] reset value", c));
      reg_expect(REG_LIMIT_HALF + 12'(4 * c), 32'h200, $sformatf("LIMIT_HALF[%0d] reset value", c));
    end
    for (int p = 0; p < 4; p++) begin
      status_expect(p, 32'hFFFFFFFF, 32'h1, "expected only link up after reset");
      for (int r = 1; r < 5; r++)
        reg_expect(REG_STATUS + 12'(32 * p + 4 * r), 32'h0, $sformatf("counter %0d of port %0d after reset", r, p));
    end

    // Read and write every register
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT holds bits 15:0");
    reg_write(REG_REPLAY_TIMEOUT, 32'h1234_5A5A);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_5A5A, "REPLAY_TIMEOUT pattern");
    for (int c = 0; c < 8; c++) begin
      reg_write(REG_LIMIT_FULL + 12'(4 * c), 32'hFFFF_F000 | 32'(c * 17 + 300));
      reg_write(REG_LIMIT_HALF + 12'(4 * c), 32'hFFFF_F000 | 32'(c * 13 + 200));
    end
    for (int c = 0; c < 8; c++) begin
      reg_expect(REG_LIMIT_FULL + 12'(4 * c), 32'(c * 17 + 300), $sformatf("LIMIT_FULL[%0d] holds bits 11:0", c));
      reg_expect(REG_LIMIT_HALF + 12'(4 * c), 32'(c * 13 + 200), $sformatf("LIMIT_HALF[%0d] holds bits 11:0", c));
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++) begin
        reg_write(REG_STATUS + 12'(32 * p + 4 * r), 32'hFFFF_FFFF);
        reg_expect(REG_STATUS + 12'(32 * p + 4 * r), r == 0 ? 32'h1 : 32'h0,
                   $sformatf("read-only register 0x%03h after a write", REG_STATUS + 12'(32 * p + 4 * r)));
      end

    // Undefined addresses
    undefined = '{12'h008, 12'h03C, 12'h080, 12'h0FC, 12'h114, 12'h11C, 12'h180, 12'hFFC};
    foreach (undefined[i]) begin
      reg_write(undefined[i], 32'hFFFF_FFFF);
      reg_expect(undefined[i], 32'h0, $sformatf("undefined address 0x%03h", undefined[i]));
    end
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_5A5A, "REPLAY_TIMEOUT after writes elsewhere");
    for (int c = 0; c < 8; c++) begin
      reg_write(REG_LIMIT_FULL + 12'(4 * c), 32'h400);
      reg_write(REG_LIMIT_HALF + 12'(4 * c), 32'h200);
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h800);

    ahb_reset_sequence();
    ahb_core_reset_sequence();

    // Writes during a rate change take effect at the resize for their rate
    traffic(1);
    #(400.0);
    fork
      rate_change(2, 1);
      begin
        cycles(100);
        reg_write(REG_LIMIT_HALF + 12'd12, 32'd100);
        reg_write(REG_LIMIT_FULL + 12'd20, 32'd100);
      end
    join
    for (int p = 0; p < 4; p++) begin
      skip_ready_end[p][3] = 1;
      skip_ready_end[p][5] = 1;
    end
    wait_rate_settled(2, 4000.0);
    #(300.0);
    if (sw_tx_tc_ready[2][3] !== 1'b0)
      fail("port 2 at 100G: class 3 ready with LIMIT_HALF[3] = 100");
    if (sw_tx_tc_ready[2][5] !== 1'b1)
      fail("port 2 at 100G: class 5 blocked by a LIMIT_FULL write");
    rate_change(2, 0);
    wait_rate_settled(2, 4000.0);
    #(300.0);
    if (sw_tx_tc_ready[2][5] !== 1'b0)
      fail("port 2 back at 200G: class 5 ready with LIMIT_FULL[5] = 100");
    if (sw_tx_tc_ready[2][3] !== 1'b1)
      fail("port 2 back at 200G: class 3 blocked by a LIMIT_HALF write");
    drain(8000.0);
  endtask

  // Waits with traffic stopped until every credit has come back, when every
  // class of every port must be ready again.
  task automatic credit_quiet_check(input string when);
    realtime limit_time;
    bit      ready;
    traffic(0);
    limit_time = $realtime + 4000.0;
    do begin
      #(50.0);
      ready = 1;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 8; c++)
          if (!core_free_hold[p][1][c] && sw_tx_tc_ready[p][c] !== 1'b1)
            ready = 0;
    end while (!ready && $realtime < limit_time);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 8; c++)
        if (!core_free_hold[p][1][c] && sw_tx_tc_ready[p][c] !== 1'b1)
          fail($sformatf("port %0d class %0d: sw%0d_tx_tc_ready low %s with every credit returned", p, c, p, when));
    traffic(1);
  endtask

  // The partner's switch core still holds class 7 at the restart, so the
  // new epoch starts with that class returned below its base. On port 1 the
  // partner sends no data and its first three control frames after the INIT
  // are damaged, so the block stays in ANSWER long enough to repeat it. On
  // port 3 the old epoch ends with every frame acknowledged and an ACK count
  // with bit 4 set, which the block must carry over as its ACK offset.
  task automatic partner_restart(input int p, input real delay);
    int      restarts;
    int      inits;
    int      answers;
    realtime limit_time;
    plan_t   entry;
    #(delay);
    core_free_hold[p][1][7] = 1;
    if (p == 1)
      core_enable[1][1] = 0;
    if (p == 3) begin
      core_enable[3][0] = 0;
      entry.tc         = 1;
      entry.len        = 64;
      entry.skip_ready = 0;
      limit_time       = $realtime + 4000.0;
      while ((probe_dut_next_seq[3] & 16) == 0 && $realtime < limit_time) begin
        if (core_plan[3][0].size() == 0 && !g_port[3].u_core.in_frame)
          core_plan[3][0].push_back(entry);
        @(posedge clk_core);
      end
      while (probe_last_ack_in[3] != probe_dut_next_seq[3] && $realtime < limit_time)
        @(posedge clk_core);
      if (probe_last_ack_in[3] != probe_dut_next_seq[3] || (probe_last_ack_in[3] & 16) == 0)
        fail($sformatf("port 3: ACK count %0d before the partner restart, next frame %0d, expected bit 4 set",
                       probe_last_ack_in[3], probe_dut_next_seq[3]));
    end
    #(200.0);
    restarts = probe_partner_restarts[p];
    inits    = partner_inits_sent(p);
    answers  = g_port[1].u_far.answers_seen;
    partner_link_reset[p] = 1;
    #(20.0);
    partner_link_reset[p] = 0;
    if (p == 1) begin
      wait_partner_count("init", 1, inits + 1, 2000.0);
      for (int k = 0; k < 3; k++)
        add_fault(1, 1, FAULT_CORRUPT, MATCH_CONTROL, 0);
    end
    wait_port_up(p, restarts, 6000.0);
    if (p == 3)
      core_enable[3][0] = 1;
    if (p == 1) begin
      core_enable[1][1] = 1;
      if (g_port[1].u_far.answers_seen - answers < 2)
        fail($sformatf("port 1: %0d ANSWER sent after the partner restarted, the repeat was not reached",
                       g_port[1].u_far.answers_seen - answers));
    end
    #(600.0);
    core_free_hold[p][1][7] = 0;
  endtask

  // A 2-beat frame leaves the class exactly one maximum frame of credit,
  // and the 128-beat frame that the switch core starts next on the flag it
  // saw before must not wait.
  task automatic threshold_pair(input int p, input int tc);
    int      start_count;
    int      latency;
    realtime first_sop;
    plan_t   entry;
    while (sw_tx_tc_ready[p][tc] !== 1'b1)
      @(posedge clk_core);
    cycles(4);
    entry.tc         = tc;
    entry.len        = 64;
    entry.skip_ready = 0;
    core_plan[p][0].push_back(entry);
    entry.len        = 4096;
    entry.skip_ready = 1;
    core_plan[p][0].push_back(entry);
    start_count = sop_count[p];
    while (sop_count[p] == start_count)
      @(posedge clk_core);
    first_sop = last_sop_time[p];
    cycles(20);
    latency = flag_fall[p];
    $display("CREDIT port %0d class %0d: sw%0d_tx_tc_ready still high at %0d edges after the sop", p, tc, p, latency);
    if (latency != 0)
      fail($sformatf("port %0d: sw%0d_tx_tc_ready[%0d] still high at %0d edges after its sop moved, it must fall at that edge",
                     p, p, tc, latency));
    while (sop_count[p] < start_count + 2 && $realtime < first_sop + 60.0)
      @(posedge clk_core);
    if (sop_count[p] < start_count + 2)
      fail($sformatf("port %0d: the 128-beat class %0d frame after the 2-beat frame waited for credit", p, tc));
  endtask

  task automatic test_credits();
    int      other_before;
    int      other_after;
    int      start_count;
    plan_t   entry;
    bring_up(0);
    traffic(1);

    // Every port moves to 100G, where a limit of 131 makes each frame of a
    // class wait for the credit of the one before it. Class 0 gets 132, so
    // that a returned count one beat high shows with a 2-beat frame out.
    for (int c = 0; c < 8; c++)
      reg_write(REG_LIMIT_HALF + 12'(4 * c), c == 6 ? 32'd300 : (c == 0 ? 32'd132 : 32'd131));
    #(300.0);
    fork
      rate_change(0, 1);
      rate_change(1, 1);
      rate_change(2, 1);
      rate_change(3, 1);
    join
    for (int p = 0; p < 4; p++)
      wait_rate_settled(p, 4000.0);
    credit_quiet_check("after the drop to 100G");
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 8; c++)
        core_credit_bound[p][1][c] = (c == 6) ? 300 : (c == 0 ? 132 : 131);

    // The partner alone restarts each link in mid-traffic, so the block
    // starts a new epoch with counts that differ between classes
    fork
      partner_restart(0, 0.0);
      partner_restart(1, 250.0);
      partner_restart(2, 500.0);
      partner_restart(3, 750.0);
    join

    // In the new epoch a lost frame must still be replayed, and port 2 sends
    // only 2-beat frames of class 0
    for (int p = 0; p < 4; p++)
      add_fault(p, 0, FAULT_DROP, MATCH_DATA, 10);
    core_fixed_class_enable[2][0] = 1;
    core_fixed_class[2][0]        = 0;
    core_max_len[2][0]            = 64;
    #(3000.0);
    core_fixed_class_enable[2][0] = 0;
    core_max_len[2][0]            = 0;
    for (int p = 0; p < 4; p++)
      if (probe_faults_to_partner[p] < 1)
        fail($sformatf("port %0d: no frame was dropped after the partner restarted", p));
    credit_quiet_check("after the partner restarted");

    // Port 3, class 5 at the threshold while class 4 has no credit left
    core_enable[3][0] = 0;
    while (g_port[3].u_core.in_frame)
      @(posedge clk_core);
    while (sw_tx_tc_ready[3][4] !== 1'b1)
      @(posedge clk_core);
    core_free_hold[3][1][4] = 1;
    entry.tc         = 4;
    entry.len        = 4096;
    entry.skip_ready = 0;
    core_plan[3][0].push_back(entry);
    start_count = sop_count[3];
    while (sop_count[3] == start_count)
      @(posedge clk_core);

    // The 100G region holds 384 beats, so the pair waits for this ACK
    cycles(8);
    while (g_port[3].u_core.in_frame || !g_port[3].u_far.drained)
      @(posedge clk_core);
    threshold_pair(3, 5);

    // Port 0, class 4 at the threshold with the partner holding its credit
    core_enable[0][0] = 0;
    while (g_port[0].u_core.in_frame)
      @(posedge clk_core);
    while (sw_tx_tc_ready[0][4] !== 1'b1 || sw_tx_tc_ready[0][6] !== 1'b1)
      @(posedge clk_core);
    core_free_hold[0][1][4] = 1;
    core_free_hold[0][1][6] = 1;
    threshold_pair(0, 4);

    // Other classes flow while class 4 and class 6 are blocked
    core_enable[0][0] = 1;
    core_enable[3][0] = 1;
    other_before = 0;
    for (int c = 0; c < 8; c++)
      if (c != 4 && c != 6)
        other_before += probe_class_delivered[0][c];
    #(2000.0);
    other_after = 0;
    for (int c = 0; c < 8; c++)
      if (c != 4 && c != 6)
        other_after += probe_class_delivered[0][c];
    if (other_after - other_before < 5)
      fail($sformatf("port 0: only %0d frames of other classes passed while classes 4 and 6 were blocked",
                     other_after - other_before));
    if (sw_tx_tc_ready[0][4] !== 1'b0)
      fail("port 0: class 4 ready while its credit is held");
    core_free_hold[0][1][4] = 0;
    core_free_hold[0][1][6] = 0;
    core_free_hold[3][1][4] = 0;
    credit_quiet_check("after the held credit returned");
    for (int p = 0; p < 4; p++)
      if (credit_tightest[p] > 64)
        fail($sformatf("port %0d: at least %0d credits spare at every admission, the limit was never reached",
                       p, credit_tightest[p]));
    #(1000.0);
    drain(8000.0);
  endtask

  // The partner's ACKs for three frames are held until the replay timer
  // resends them, and released early in the replayed 128-beat frame, so
  // that the replay must stop with that frame cut.
  task automatic cut_scenario(input int p);
    int      duplicates;
    int      sops;
    int      gap;
    realtime limit_time;
    plan_t   entry;
    core_enable[p][0] = 0;
    core_enable[p][1] = 0;
    limit_time = $realtime + 4000.0;
    do
      #(50.0);
    while (!probe_quiet[p] && $realtime < limit_time);
    if (!probe_quiet[p])
      fail($sformatf("port %0d: the window did not drain before the replay", p));
    #(300.0);

    channel_hold_control[p][1] = 1;
    replay_watch[p]            = 1;
    duplicates       = probe_bad_duplicates[p];
    entry.skip_ready = 0;
    entry.tc         = 1;
    entry.len        = 4096;
    core_plan[p][0].push_back(entry);
    entry.tc         = 2;
    core_plan[p][0].push_back(entry);
    entry.tc         = 3;
    entry.len        = 64;
    core_plan[p][0].push_back(entry);
    limit_time = $realtime + 8000.0;
    while (!probe_replay_seen[p] && $realtime < limit_time)
      @(posedge clk_core);
    if (!probe_replay_seen[p])
      fail($sformatf("port %0d: no timer replay while the ACKs were held", p));
    gap = int'(probe_replay_gap[p] / core_period);
    $display("REPLAY port %0d: oldest frame replayed %0d core cycles after it was sent, REPLAY_TIMEOUT 1200", p, gap);
    if (gap < 1200 - 64 || gap > 1200 + 2000)
      fail($sformatf("port %0d: timer replay %0d core cycles after the frame was sent, REPLAY_TIMEOUT is 1200", p, gap));

    // Port 1 also shows the replay in STATUS before the ACK is released
    if (p == 1)
      status_expect(1, 32'h8, 32'h8, "expected a replay in progress");
    else
      #(30.0);
    channel_hold_control[p][1] = 0;
    #(1500.0);
    if (probe_last_ack_in[p] != probe_dut_next_seq[p])
      fail($sformatf("port %0d: the released ACK did not cover the window", p));
    $display("REPLAY port %0d: %0d replayed frames had to be cut and %0d were cut", p,
             probe_cuts_required[p], probe_cuts_made[p]);
    if (probe_cuts_required[p] < 1)
      fail($sformatf("port %0d: the covering ACK did not arrive early enough to require a cut", p));
    if (probe_cuts_made[p] < 1)
      fail($sformatf("port %0d: no replayed frame was cut when the ACK covered the window", p));
    if (probe_bad_duplicates[p] == duplicates)
      fail($sformatf("port %0d: the partner saw no cut duplicate", p));
    if (p == 1)
      status_expect(1, 32'h8, 32'h0, "expected the replay to have stopped");

    // Admission resumes
    sops = sop_count[p];
    core_enable[p][0] = 1;
    core_enable[p][1] = 1;
    #(1000.0);
    if (sop_count[p] == sops)
      fail($sformatf("port %0d: admission did not resume after the replay stopped", p));
  endtask

  task automatic test_replay_stop();
    int base_seq;
    int value;
    bring_up(0);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    reg_write(REG_REPLAY_TIMEOUT, 32'd1200);
    traffic(1);
    #(400.0);

    // Port 3 gets a NACK during a replay
    base_seq = (probe_dut_next_seq[3] + 30) & 4095;
    add_fault_seq(3, base_seq, 0);
    add_fault_seq(3, (base_seq + 1) & 4095, 1);

    // Port 2 sends short frames so that ACKs cover several frames
    core_fixed_class_enable[2][0] = 1;
    core_fixed_class[2][0]        = 1;
    core_max_len[2][0]            = 96;

    // Port 1 drops to 100G meanwhile
    rate_change(1, 1);
    wait_rate_settled(1, 4000.0);
    begin
      realtime limit_time;
      limit_time = $realtime + 8000.0;
      while (probe_faults_to_partner[3] < 2 && $realtime < limit_time)
        #(20.0);
      if (probe_faults_to_partner[3] < 2)
        fail("port 3: the frames for the NACK during a replay were not dropped");
    end
    #(1000.0);
    if (probe_max_ack_jump[2] < 2)
      fail("port 2: no ACK covered two or more frames");
    core_fixed_class_enable[2][0] = 0;
    core_max_len[2][0]            = 0;

    fork
      cut_scenario(0);
      cut_scenario(1);
      cut_scenario(2);
      cut_scenario(3);
    join
    drain(10000.0);

    for (int p = 0; p < 4; p++) begin
      counter(p, REG_REPLAYS, value);
      if (value < (p == 3 ? 3 : 1))
        fail($sformatf("port %0d: REPLAYS is %0d after %s", p, value,
                       p == 3 ? "a NACK during a replay and a timer replay" : "a timer replay"));
    end

    // Covering ACK while a new frame is in admission, port 0 alone
    cover_sweep();

    // Covering ACK at the table reads of a replay that waited for admission
    admission_read_sweep();

    // Port reset in the first cycles of a replay. A short link keeps each
    // restart short.
    channel_delay[0][0] = 20.0;
    channel_delay[0][1] = 20.0;
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    restart_at_replay(-1);
    for (int k = 0; k < SWEEP_RESTART; k++)
      restart_at_replay(restart_lead[k]);

    // Covering ACK between a replay's table read and its first FIFO write
    read_cover_sweep();
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    offer_frames(0, 4, 64, 4096);
    wait_port_quiet(0, 4000.0);
  endtask

  localparam int SWEEP_COVER   = 3;
  localparam int SWEEP_RESTART = 6;

  int cover_beats[SWEEP_COVER]     = '{8, 0, 30};
  int cover_timeout[SWEEP_COVER]   = '{12, 1, 5};
  int restart_lead[SWEEP_RESTART]  = '{19, 18, 17, 16, 15, 14};

  // Frames to the partner sent since the port's last restart and not yet delivered
  function automatic int undelivered(input int p);
    int count;
    count = 0;
    foreach (sent_q[2 * p][i])
      if (sent_q[2 * p][i].restarts == port_restarts[p])
        count++;
    return count;
  endfunction

  // The block takes frames once a RUN frame of the partner has reached it
  task automatic wait_port_ready(input int p, input real timeout_ns);
    realtime limit_time;
    limit_time = $realtime + timeout_ns;
    while (sw_tx_tc_ready[p] == 8'h00 && $realtime < limit_time)
      @(posedge clk_core);
    if (sw_tx_tc_ready[p] == 8'h00)
      fail($sformatf("sw%0d_tx_tc_ready still low %0.0f ns after the link came up", p, timeout_ns));
  endtask

  // Every frame planned for the port has been sent, delivered and acknowledged
  task automatic wait_port_quiet(input int p, input real timeout_ns);
    realtime limit_time;
    limit_time = $realtime + timeout_ns;
    while (!(probe_quiet[p] && undelivered(p) == 0 && core_plan[p][0].size() == 0) && $realtime < limit_time)
      @(posedge clk_core);
    if (!probe_quiet[p] || undelivered(p) != 0 || core_plan[p][0].size() != 0)
      fail($sformatf("port %0d: %0d frames not yet sent and %0d undelivered after %0.0f ns", p,
                     core_plan[p][0].size(), undelivered(p), timeout_ns));
  endtask

  // A failed case can leave port 0 without transmit, so the port is then
  // restarted and the sweep goes on from a new epoch. The timer is set long
  // first, so that the reset meets no replay.
  task automatic cover_sweep();
    bit stuck;
    int restarts;
    for (int k = 0; k < SWEEP_COVER; k++) begin
      cover_in_admission(cover_beats[k], cover_timeout[k], stuck);
      if (stuck) begin
        reg_write(REG_REPLAY_TIMEOUT, 32'h800);
        #(200.0);
        restarts = probe_partner_restarts[0];
        pulse_reset(2, 30.0);
        wait_port_up(0, restarts, 4000.0);
        wait_port_ready(0, 1000.0);
      end
    end
  endtask

  task automatic offer_frames(input int p, input int count, input int shortest, input int longest);
    plan_t entry;
    entry.skip_ready = 0;
    for (int k = 0; k < count; k++) begin
      entry.tc  = $urandom_range(7);
      entry.len = shortest + $urandom_range(longest - shortest);
      core_plan[p][0].push_back(entry);
    end
  endtask

  // One core cycle of a covering-ACK case. Frames whose eop has moved at
  // sw0_tx are the only ones that can be outstanding.
  task automatic cover_step();
    @(posedge clk_core);
    if (sw_tx_valid[0] && sw_tx_ready[0] && sw_tx_eop[0])
      g_port[0].u_far.admitted_end = (g_port[0].u_far.admitted_end + 1) & 4095;
  endtask

  // COVERING ACK AGAINST ADMISSION
  // Port 0 alone, with a REPLAY_TIMEOUT of a few core cycles. The far end's
  // ACKs are held while four frames go out, so timer replays of them follow
  // one another. Two longer frames are then offered, and admission takes the
  // first between two replays, while the next replay waits for its eop. The
  // held ACK covers the four and is released when that frame has the given
  // number of beats left at sw0_tx, so that it is taken while the frame is
  // in admission or just after.
  task automatic cover_in_admission(input int beats_left, input int timeout, output bit stuck);
    int      base;
    int      replays;
    int      first_len;
    int      beat;
    int      ack;
    plan_t   entry;
    realtime release_time;
    realtime eop_time;
    realtime ack_time;
    realtime limit_time;
    stuck = 0;
    wait_port_quiet(0, 3000.0);
    wait_port_ready(0, 1000.0);
    reg_write(REG_REPLAY_TIMEOUT, 32'(timeout));
    base = probe_dut_next_seq[0];
    g_port[0].u_far.admitted_end  = base;
    g_port[0].u_far.retire_valid  = 0;
    g_port[0].u_far.partial_valid = 0;
    g_port[0].u_far.retire_latest = -1;
    g_port[0].u_far.retire_watch  = 1;
    g_port[0].u_far.new_cut_watch = 1;
    channel_hold_control[0][1]    = 1;

    // Held frames and their replays
    replays = probe_replayed[0];
    offer_frames(0, 4, 64, 1500);
    limit_time = $realtime + 3000.0;
    while ((seq_distance(probe_dut_next_seq[0], base) < 4 || probe_replayed[0] - replays < 3) &&
           $realtime < limit_time)
      cover_step();
    if (probe_replayed[0] - replays < 3)
      fail($sformatf("port 0: %0d replays while the ACK was held, REPLAY_TIMEOUT %0d", probe_replayed[0] - replays, timeout));

    // New frames, the ACK released inside the first
    first_len = 32 * (beats_left + 4);
    if (first_len < 300)
      first_len = 300;
    first_len = first_len + $urandom_range(3000 - first_len);
    entry.skip_ready = 0;
    entry.tc         = 4;
    entry.len        = first_len;
    core_plan[0][0].push_back(entry);
    entry.tc         = 5;
    entry.len        = 300 + $urandom_range(2700);
    core_plan[0][0].push_back(entry);
    beat = -1;
    release_time = 0;
    eop_time     = 0;
    ack_time     = 0;
    ack          = -1;
    limit_time   = $realtime + 4000.0;
    while (eop_time == 0 && $realtime < limit_time) begin
      cover_step();
      if (sw_tx_valid[0] && sw_tx_ready[0]) begin
        if (sw_tx_sop[0])
          beat = 0;
        else if (beat >= 0)
          beat++;
        if (beat == beats_of(first_len) - 1 - beats_left) begin
          channel_hold_control[0][1] = 0;
          release_time = $realtime;
        end
        if (beat >= 0 && sw_tx_eop[0])
          eop_time = $realtime;
      end
    end
    channel_hold_control[0][1] = 0;

    // Every frame delivered once and in order, then admission goes on
    limit_time = $realtime + 1500.0;
    while (!(probe_quiet[0] && undelivered(0) == 0 && seq_distance(probe_dut_next_seq[0], base) == 6) &&
           $realtime < limit_time) begin
      cover_step();
      if (ack < 0 && probe_last_ack_time[0] > release_time) begin
        ack      = probe_last_ack_in[0];
        ack_time = probe_last_ack_time[0];
      end
    end
    $display("REPLAY cover port 0: REPLAY_TIMEOUT %0d, ACK %0d released %0d beats before an eop at sw0_tx, arrived %0.1f ns %s it, latest covered replay %0d port cycles after",
             timeout, ack, beats_left, ack_time > eop_time ? ack_time - eop_time : eop_time - ack_time,
             ack_time > eop_time ? string'("after") : string'("before"), g_port[0].u_far.retire_latest);
    if (seq_distance(probe_dut_next_seq[0], base) != 6 || undelivered(0) != 0) begin
      fail($sformatf("port 0: %0d of 6 frames left pcs0_tx and %0d are undelivered after the covering ACK",
                     seq_distance(probe_dut_next_seq[0], base), undelivered(0)));
      channel_hold_control[0][1]    = 0;
      g_port[0].u_far.retire_watch  = 0;
      g_port[0].u_far.new_cut_watch = 0;
      stuck = 1;
      return;
    end
    offer_frames(0, 1, 64, 1500);
    limit_time = $realtime + 1500.0;
    while (!(probe_quiet[0] && undelivered(0) == 0 && seq_distance(probe_dut_next_seq[0], base) == 7) &&
           $realtime < limit_time)
      cover_step();
    if (seq_distance(probe_dut_next_seq[0], base) != 7 || undelivered(0) != 0) begin
      fail($sformatf("port 0: the frame offered after the covering ACK %s",
                     seq_distance(probe_dut_next_seq[0], base) != 7 ? "never left pcs0_tx" : "was not delivered"));
      stuck = 1;
    end
    g_port[0].u_far.retire_watch  = 0;
    g_port[0].u_far.retire_valid  = 0;
    g_port[0].u_far.partial_valid = 0;
    g_port[0].u_far.new_cut_watch = 0;
  endtask

  // COVERING ACK AT A READ AFTER ADMISSION
  // Port 0 alone, with the far end's ACK held over four 1,024-byte frames while
  // timer replays of them follow one another. A 1,536-byte frame is then taken
  // as one replay ends, and the next replay waits for its eop. The held ACK
  // covers the four and is released the given number of core cycles after
  // admission has taken the new frame's sop (its third beat moves at sw0_tx),
  // so that it reaches pcs0_rx before the eop and its four steps reach the
  // core while the waiting replay reads the frame table.
  localparam real ADMISSION_READ_HOLD = 150.0;

  int admission_read_rounds  = 0;
  int admission_read_covered = 0;     // rounds whose ACK reached pcs0_rx before the eop
  int admission_read_latest  = -1;

  task automatic cover_at_admission_read(input int delay);
    int      base;
    int      ack;
    int      replays;
    int      beat;
    longint  start_cycle;
    realtime release_time;
    realtime eop_time;
    realtime ack_time;
    realtime limit_time;
    plan_t   entry;
    wait_port_quiet(0, 3000.0);
    wait_port_ready(0, 1000.0);
    base = probe_dut_next_seq[0];
    ack  = (base + 4) & 4095;
    g_port[0].u_far.admitted_end  = base;
    g_port[0].u_far.retire_valid  = 0;
    g_port[0].u_far.partial_valid = 0;
    g_port[0].u_far.retire_latest = -1;
    g_port[0].u_far.retire_watch  = 1;
    g_port[0].u_far.new_cut_watch = 1;
    channel_hold_control[0][1]    = 1;

    // Held frames, then a full replay of all four behind the held ACK
    entry.skip_ready = 0;
    entry.tc         = 3;
    entry.len        = 1024;
    repeat (4)
      core_plan[0][0].push_back(entry);
    limit_time = $realtime + 3000.0;
    while (seq_distance(probe_dut_next_seq[0], base) < 4 && $realtime < limit_time)
      cover_step();
    replays = probe_replayed[0];
    while (!(probe_replayed[0] - replays >= 4 && g_port[0].u_far.u_to_dut.control_held &&
             int'(g_port[0].u_far.u_to_dut.held_control.data[19:8]) == ack) && $realtime < limit_time)
      cover_step();
    if (probe_replayed[0] - replays < 4 || !g_port[0].u_far.u_to_dut.control_held)
      fail($sformatf("port 0: %0d frames replayed while ACK %0d was held", probe_replayed[0] - replays, ack));

    // New frame, with the ACK released inside it
    entry.tc  = 4;
    entry.len = 1536;
    core_plan[0][0].push_back(entry);
    beat         = -1;
    start_cycle  = -1;
    release_time = 0;
    eop_time     = 0;
    limit_time   = $realtime + 3000.0;
    while (eop_time == 0 && $realtime < limit_time) begin
      cover_step();
      if (sw_tx_valid[0] && sw_tx_ready[0]) begin
        if (sw_tx_sop[0])
          beat = 0;
        else if (beat >= 0)
          beat++;
        if (beat == 2)
          start_cycle = core_cycles;
        if (beat >= 0 && sw_tx_eop[0])
          eop_time = $realtime;
      end
      if (start_cycle >= 0 && core_cycles == start_cycle + delay) begin
        channel_hold_control[0][1] = 0;
        release_time = $realtime;
      end
    end
    channel_hold_control[0][1] = 0;
    if (eop_time == 0)
      fail("port 0: the new frame for a covering ACK at a replay read was not taken");

    // The far end's next ACK, which covers the new frame too, is held for a
    // while after this one arrives. It would otherwise stop the replay before a
    // late frame could leave.
    ack_time   = 0;
    limit_time = $realtime + 2000.0;
    while (ack_time == 0 && $realtime < limit_time) begin
      if (probe_last_ack_time[0] > release_time && probe_last_ack_in[0] == ack) begin
        ack_time = probe_last_ack_time[0];
        channel_hold_control[0][1] = 1;
      end
      cover_step();
    end
    if (ack_time == 0)
      fail($sformatf("port 0: ACK %0d did not reach pcs0_rx after its release", ack));
    while ($realtime < ack_time + ADMISSION_READ_HOLD)
      cover_step();
    channel_hold_control[0][1] = 0;

    // Every frame delivered once and in order, no covered replay late
    while (!(probe_quiet[0] && undelivered(0) == 0 && seq_distance(probe_dut_next_seq[0], base) == 5) &&
           $realtime < limit_time)
      cover_step();
    if (seq_distance(probe_dut_next_seq[0], base) != 5 || undelivered(0) != 0)
      fail($sformatf("port 0: %0d of 5 frames left pcs0_tx and %0d are undelivered after ACK %0d",
                     seq_distance(probe_dut_next_seq[0], base), undelivered(0), ack));
    while (g_port[0].u_far.retire_valid &&
           g_port[0].u_far.send_cycle - g_port[0].u_far.retire_cycle <= g_port[0].u_far.retire_bound)
      cover_step();
    status_expect(0, 32'h8, 32'h0, $sformatf("replay still active after ACK %0d", ack));
    $display("REPLAY admission read port 0: ACK %0d released %0d core cycles into the frame, at pcs0_rx %0.1f ns %s its eop at sw0_tx, latest covered replay %0d port cycles after",
             ack, delay, ack_time > eop_time ? ack_time - eop_time : eop_time - ack_time,
             ack_time > eop_time ? string'("after") : string'("before"), g_port[0].u_far.retire_latest);
    admission_read_rounds++;
    if (ack_time > 0 && ack_time < eop_time)
      admission_read_covered++;
    if (g_port[0].u_far.retire_latest > admission_read_latest)
      admission_read_latest = g_port[0].u_far.retire_latest;
    g_port[0].u_far.retire_watch  = 0;
    g_port[0].u_far.retire_valid  = 0;
    g_port[0].u_far.partial_valid = 0;
    g_port[0].u_far.new_cut_watch = 0;
  endtask

  // The replay waiting for the eop reads the frame table a few core cycles
  // after it, and the ACK's steps reach the replay engine 1 or 2 core cycles
  // apart. Over these delays the steps pass across that read, so that in some
  // rounds a step falls in the cycle of the start read and in others in the
  // cycle of the next frame's read, two cycles later. Each step of the delay
  // moves the ACK by zero to two core cycles, because the release takes effect
  // at a port clock edge. A read that the ACK of its own cycle retires must be
  // dropped. The next frame read otherwise goes out behind a 32-beat frame and
  // starts later than 32 + J port cycles after the ACK.
  localparam int ADMISSION_READ_DELAY = 40;
  localparam int ADMISSION_READ_STEPS = 20;

  task automatic admission_read_sweep();
    channel_delay[0][0] = 10.0;
    channel_delay[0][1] = 10.0;
    reg_write(REG_REPLAY_TIMEOUT, 32'd8);
    for (int k = 0; k < ADMISSION_READ_STEPS; k++)
      cover_at_admission_read(ADMISSION_READ_DELAY + k);
    $display("REPLAY admission read port 0: %0d rounds, ACK released %0d to %0d core cycles into the frame, %0d at pcs0_rx before its eop, latest covered replay %0d port cycles after the ACK",
             admission_read_rounds, ADMISSION_READ_DELAY, ADMISSION_READ_DELAY + ADMISSION_READ_STEPS - 1,
             admission_read_covered, admission_read_latest);
    if (admission_read_covered == 0)
      fail("port 0: no covering ACK reached pcs0_rx before the new frame's eop, so the sweep started too late");
    if (admission_read_latest < 0)
      fail("port 0: no covered frame was replayed after the ACK, so the ACK never met the replay's table reads");
  endtask

  // COVERING ACK AT A REPLAY READ
  // Port 0 sends one 128-byte frame with its ACK held at the far end, so timer
  // replays of it follow one another at a fixed period. The frame is offered
  // in a fixed phase of the four-cycle bank rotation, and its four beats keep
  // the region's start bank, so the replays fall on the same core cycles after
  // its eop in every round. The held ACK, which covers the frame, is released
  // the given number of core cycles after that eop.
  int read_cover_rounds = 0;
  int read_cover_cuts   = 0;
  int read_cover_latest = -1;

  task automatic cover_at_read(input int delay);
    int      base;
    int      replays;
    int      cuts;
    int      ack;
    longint  eop_cycle;
    longint  release_cycle;
    realtime limit_time;
    plan_t   entry;
    wait_port_quiet(0, 3000.0);
    wait_port_ready(0, 1000.0);
    base = probe_dut_next_seq[0];
    ack  = (base + 1) & 4095;
    g_port[0].u_far.admitted_end  = base;
    g_port[0].u_far.retire_valid  = 0;
    g_port[0].u_far.partial_valid = 0;
    g_port[0].u_far.retire_latest = -1;
    g_port[0].u_far.retire_watch  = 1;
    g_port[0].u_far.new_cut_watch = 1;
    channel_hold_control[0][1]    = 1;
    replays = probe_replayed[0];
    cuts    = probe_cut_frames[0];

    // Frame offered in a fixed bank phase
    do
      @(posedge clk_core);
    while (core_cycles % 4 != 0);
    #(DRIVE_DELAY);
    entry.skip_ready = 0;
    entry.tc         = 2;
    entry.len        = 128;
    core_plan[0][0].push_back(entry);
    eop_cycle  = -1;
    limit_time = $realtime + 1000.0;
    while (eop_cycle < 0 && $realtime < limit_time) begin
      cover_step();
      if (sw_tx_valid[0] && sw_tx_ready[0] && sw_tx_eop[0])
        eop_cycle = core_cycles;
    end
    if (eop_cycle < 0) begin
      fail("port 0: the frame for a covering ACK at a replay read was not taken");
      channel_hold_control[0][1] = 0;
      g_port[0].u_far.retire_watch  = 0;
      g_port[0].u_far.new_cut_watch = 0;
      return;
    end

    // Release of the held ACK
    release_cycle = eop_cycle + delay;
    while (core_cycles < release_cycle)
      cover_step();
    if (!g_port[0].u_far.u_to_dut.control_held || int'(g_port[0].u_far.u_to_dut.held_control.data[19:8]) != ack)
      fail($sformatf("port 0: ACK %0d not yet held at the far end %0d core cycles after the eop", ack, delay));
    if (probe_replayed[0] - replays < 3)
      fail($sformatf("port 0: %0d timer replays of frame %0d while its ACK was held", probe_replayed[0] - replays, base));
    channel_hold_control[0][1] = 0;

    // Delivered once, no replay after the ACK, admission goes on
    limit_time = $realtime + 1000.0;
    while (!(probe_quiet[0] && undelivered(0) == 0) && $realtime < limit_time)
      cover_step();
    if (!probe_quiet[0] || undelivered(0) != 0)
      fail($sformatf("port 0: frame %0d not delivered and acknowledged after ACK %0d", base, ack));
    if (!g_port[0].u_far.retire_valid)
      fail($sformatf("port 0: ACK %0d did not reach pcs0_rx as covering every frame", ack));
    while (g_port[0].u_far.retire_valid &&
           g_port[0].u_far.send_cycle - g_port[0].u_far.retire_cycle <= g_port[0].u_far.retire_bound)
      cover_step();
    status_expect(0, 32'h8, 32'h0, $sformatf("replay still active after ACK %0d covered frame %0d", ack, base));
    read_cover_rounds++;
    read_cover_cuts += probe_cut_frames[0] - cuts;
    if (g_port[0].u_far.retire_latest > read_cover_latest)
      read_cover_latest = g_port[0].u_far.retire_latest;
    g_port[0].u_far.retire_watch  = 0;
    g_port[0].u_far.retire_valid  = 0;
    g_port[0].u_far.partial_valid = 0;
    g_port[0].u_far.new_cut_watch = 0;
  endtask

  // At these timeouts a replay of the frame takes 20 core cycles from one
  // table read to the next, so 22 delays one core cycle apart cover a period.
  // Four timeouts in a row give the replay's first beat each of its four
  // bank slot waits (Specification, "Replay"). At the longest wait there are
  // two core cycles in which the ACK cuts the replay after its table read and
  // before its first TX FIFO write, so late that the flush still runs 8 core
  // cycles after the read. A step of the delay moves the ACK's arrival
  // at core_ack_seq by zero to two core cycles, because the release takes
  // effect at a port clock edge, so the sweep cannot pass over both.
  localparam int READ_COVER_DELAY = 96;
  localparam int READ_COVER_STEPS = 22;

  task automatic read_cover_sweep();
    channel_delay[0][0] = 10.0;
    channel_delay[0][1] = 10.0;
    for (int timeout = 4; timeout <= 7; timeout++) begin
      reg_write(REG_REPLAY_TIMEOUT, 32'(timeout));
      for (int k = 0; k < READ_COVER_STEPS; k++)
        cover_at_read(READ_COVER_DELAY + k);
    end
    $display("REPLAY read cover port 0: %0d rounds at REPLAY_TIMEOUT 4 to 7, ACK released %0d to %0d core cycles after the eop, %0d replayed frames cut, latest covered replay %0d port cycles after the ACK",
             read_cover_rounds, READ_COVER_DELAY, READ_COVER_DELAY + READ_COVER_STEPS - 1, read_cover_cuts,
             read_cover_latest);
    if (read_cover_cuts == 0)
      fail("port 0: no covering ACK met a replayed frame in its TX FIFO writes, so the sweep ended too early");
  endtask

  // PORT RESET AT A REPLAY START
  // Frame s is dropped on its way to the far end, and the NACK that s+1
  // draws starts a replay on an idle port 0. A first trial without a reset
  // measures from the NACK at pcs0_rx to the replayed sop at pcs0_tx. Later
  // trials assert rst_port0_n for its minimum length the given number of
  // core cycles before that sop, which is among the first cycles after the
  // replay's frame-table read.
  realtime restart_replay_delay = 0;

  task automatic restart_at_replay(input int lead);
    int      seq;
    int      nacks;
    int      replays;
    int      restarts;
    realtime nack_time;
    realtime reset_time;
    realtime limit_time;
    wait_port_quiet(0, 3000.0);
    seq = probe_dut_next_seq[0];
    add_fault_seq(0, seq, 0);
    nacks   = g_port[0].u_far.nacks_in;
    replays = probe_replayed[0];
    offer_frames(0, 2, 64, 64);
    limit_time = $realtime + 2000.0;
    while (g_port[0].u_far.nacks_in == nacks && $realtime < limit_time)
      @(posedge clk_core);
    if (g_port[0].u_far.nacks_in == nacks) begin
      fail($sformatf("port 0: no NACK after frame %0d was lost", seq));
      return;
    end
    nack_time = g_port[0].u_far.nack_in_time;
    if (lead < 0) begin
      while (probe_replayed[0] == replays && $realtime < limit_time)
        @(posedge clk_core);
      if (probe_replayed[0] == replays) begin
        fail($sformatf("port 0: no replay after NACK(%0d)", seq));
        return;
      end
      restart_replay_delay = g_port[0].u_far.replay_sop_time - nack_time;
      $display("REPLAY restart port 0: NACK(%0d) at %0.1f ns, replayed sop %0.1f ns later", seq, nack_time, restart_replay_delay);
      return;
    end
    reset_time = nack_time + restart_replay_delay - lead * core_period;
    if (reset_time > $realtime)
      #(reset_time - $realtime);
    restarts = probe_partner_restarts[0];
    $display("REPLAY restart port 0: rst_port0_n at %0.1f ns, %0.1f ns after NACK(%0d), %0d core cycles ahead of the replayed sop",
             $realtime, $realtime - nack_time, seq, lead);
    pulse_reset(2, 8.0 * pf_period + 0.02);
    wait_port_up(0, restarts, 4000.0);
  endtask

  // LINK MODEL CASES
  // Each case repeats the event order of one trace of the link model, with
  // the block in the role of the end whose rule the trace broke.

  task automatic wait_partner_count(input string what, input int p, input int target, input real timeout_ns);
    realtime limit_time;
    int      count;
    limit_time = $realtime + timeout_ns;
    forever begin
      case (what)
        "init":   count = partner_inits_sent(p);
        "answer": count = partner_answers_sent(p);
        default:  count = partner_data_sent(p);
      endcase
      if (count >= target || $realtime > limit_time)
        break;
      @(posedge clk_core);
    end
    if (count < target)
      fail($sformatf("port %0d: the partner sent %0d %s frames of %0d within %0.0f ns", p, count, what, target, timeout_ns));
  endtask

  // Block as B. Its reset is answered twice, and the second ANSWER and the
  // partner's first data frame are still on the link when it is reset again.
  task automatic case_stale_answer(input int p);
    int answers;
    int data;
    int restarts;
    answers = partner_answers_sent(p);
    pulse_reset(2 + p, 30.0);
    wait_partner_count("answer", p, answers + 2, 4000.0);
    data = partner_data_sent(p);
    wait_partner_count("data", p, data + 1, 2000.0);
    restarts = probe_partner_restarts[p];
    pulse_reset(2 + p, 30.0);
    $display("LINK stale_answer port %0d: reset again with the second ANSWER and a data frame on the link", p);
    wait_port_up(p, restarts, 8000.0);
  endtask

  task automatic far_rx_hold(input int p, input bit pause, input bit wait_ready);
    case (p)
      0: g_port[0].u_far.rx_hold(pause, wait_ready);
      1: g_port[1].u_far.rx_hold(pause, wait_ready);
      2: g_port[2].u_far.rx_hold(pause, wait_ready);
      default: g_port[3].u_far.rx_hold(pause, wait_ready);
    endcase
  endtask

  // Block as B, with rst_core_n alone in place of both link resets. The
  // partner answers the block's INIT twice, and the second ANSWER and the
  // partner's first data frame wait at pcs_rx through the second core reset.
  // The partner then sends 8 new frames. No other traffic runs, so the core
  // resets cut no frame on any port.
  task automatic case_stale_answer_core(input int p);
    realtime limit_time;
    int      answers;
    int      data;
    int      restarts;
    int      delivered;
    int      lost;
    int      stale;
    int      first_type;
    int      first_op;
    plan_t   entry;
    answers = partner_answers_sent(p);
    @(posedge hclk);
    #(0.2);
    pulse_reset(0, 8.0 * pf_period + 0.02);
    wait_partner_count("answer", p, answers + 1, 4000.0);
    data = partner_data_sent(p);
    entry.tc         = 2;
    entry.len        = 200;
    entry.skip_ready = 0;
    core_plan[p][1].push_back(entry);
    wait_partner_count("answer", p, answers + 2, 4000.0);
    far_rx_hold(p, 1, 0);
    wait_partner_count("data", p, data + 1, 2000.0);
    #(channel_delay[p][1] + 200.0);

    // The held frames reach pcs_rx in the first port cycle of the reset
    restarts = probe_partner_restarts[p];
    @(posedge hclk);
    #(0.2);
    fork
      pulse_reset(0, 8.0 * pf_period + 0.02);
      begin
        #(0.3);
        far_rx_hold(p, 0, 1);
      end
    join
    $display("LINK stale_answer_core port %0d: core reset with the second ANSWER and a data frame waiting at pcs%0d_rx",
             p, p);

    // The first frame out of the block must be its INIT
    first_type = -1;
    first_op   = -1;
    limit_time = $realtime + 2000.0;
    while (first_type < 0 && $realtime < limit_time) begin
      stream_edge(STREAM_PCS_RX, p);
      #(0.3);
      if (pcs_tx_valid[p] === 1'b1 && pcs_tx_ready[p] && pcs_tx_sop[p] === 1'b1) begin
        first_type = int'(pcs_tx_data[p][3:0]);
        first_op   = int'(pcs_tx_data[p][5:4]);
      end
    end
    if (first_type != TYPE_CONTROL || first_op != OP_INIT)
      fail($sformatf("port %0d: first frame after rst_core_n has type %0d op %0d, expected INIT", p, first_type, first_op));
    wait_port_up(p, restarts, 8000.0);
    far_rx_hold(p, 0, 0);

    // Eight new frames, each delivered once and in order
    delivered = delivered_frames[2 * p + 1];
    lost      = lost_frames[2 * p + 1];
    stale     = sent_q[2 * p + 1].size();
    for (int k = 0; k < 8; k++) begin
      entry.tc  = k;
      entry.len = 64 + 160 * k;
      core_plan[p][1].push_back(entry);
    end
    limit_time = $realtime + 3000.0;
    while (delivered_frames[2 * p + 1] < delivered + 8 && $realtime < limit_time)
      @(posedge clk_core);
    #(100.0);
    if (delivered_frames[2 * p + 1] - delivered != 8 || lost_frames[2 * p + 1] - lost != stale ||
        sent_q[2 * p + 1].size() != 0)
      fail($sformatf("port %0d: %0d of 8 new frames delivered, %0d lost with %0d sent before the reset, %0d waiting",
                     p, delivered_frames[2 * p + 1] - delivered, lost_frames[2 * p + 1] - lost, stale,
                     sent_q[2 * p + 1].size()));
    wait_links_up(4000.0);
  endtask

  function automatic logic [255:0] partner_answer_last(input int p);
    case (p)
      0: return g_port[0].u_far.partner_answer_last;
      1: return g_port[1].u_far.partner_answer_last;
      2: return g_port[2].u_far.partner_answer_last;
      default: return g_port[3].u_far.partner_answer_last;
    endcase
  endfunction

  function automatic int block_init_tag(input int p);
    case (p)
      0: return g_port[0].tag_last;
      1: return g_port[1].tag_last;
      2: return g_port[2].tag_last;
      default: return g_port[3].tag_last;
    endcase
  endfunction

  function automatic void insert_toward_block(input int p, input beat_queue_t beats, input int lengths[$],
                                              input realtime spacing);
    case (p)
      0: g_port[0].u_far.u_to_dut.insert_frames(beats, lengths, spacing);
      1: g_port[1].u_far.u_to_dut.insert_frames(beats, lengths, spacing);
      2: g_port[2].u_far.u_to_dut.insert_frames(beats, lengths, spacing);
      default: g_port[3].u_far.u_to_dut.insert_frames(beats, lengths, spacing);
    endcase
  endfunction

  // Block as B, with rst_port_n and then rst_core_n asserted together after a
  // power-up that asserted both, and no reset between. Copies of the
  // partner's ANSWER to the block's last INIT and of a data frame with seq 0,
  // both sent before the reset, reach pcs_rx two port cycles after the
  // block's new INIT has left. The partner takes that INIT, restarts and
  // sends 8 new frames. The copies belong to the earlier epoch, so the block
  // must drop both and deliver the 8 new frames once and in order.
  // At least one idle port cycle separates the two copies, because a data
  // frame directly behind an ANSWER can reach receive before the state
  // changes, and would then be dropped even by a block that took the ANSWER.
  task automatic case_stale_answer_both(input int p);
    realtime      limit_time;
    int           wait_cycles;
    int           core_lag;
    int           extra;
    int           spacing;
    int           old_tag;
    int           new_tag;
    int           restarts;
    int           delivered;
    int           lost;
    int           arrivals;
    int           stale_seen;
    int           stale_len;
    int           stale_tc;
    int           stale_id;
    int           answer_cycles;
    bit           watching;
    bit           init_found;
    logic [255:0] answer;
    beat_queue_t  copies;
    beat_queue_t  frame;
    int           lengths[$];
    plan_t        entry;

    // Copies of the earlier epoch
    if (partner_answers_sent(p) == 0 || block_init_tag(p) < 0)
      fail($sformatf("port %0d: no ANSWER of the partner or INIT of the block seen at bring-up", p));
    answer  = partner_answer_last(p);
    old_tag = block_init_tag(p);
    if (int'(answer[31:20]) != old_tag)
      fail($sformatf("port %0d: the partner's last ANSWER carries tag %0d, the block's last INIT %0d",
                     p, answer[31:20], old_tag));
    stale_len = 64 + $urandom_range(236);
    stale_tc  = $urandom_range(7);
    stale_id  = next_frame_id[2 * p + 1]++;
    for (int k = 0; k < beats_of(stale_len); k++)
      frame.push_back(payload_beat(2 * p + 1, stale_id, stale_len, k));
    frame[0][63:0] = data_header(stale_tc, 0);
    frame = with_fcs(frame, stale_len);
    copies.push_back(answer);
    foreach (frame[k])
      copies.push_back(frame[k]);
    lengths.push_back(BEAT_BYTES);
    lengths.push_back(stale_len);

    // Both resets together, rst_port_n first
    wait_cycles = 50 + $urandom_range(350);
    core_lag    = $urandom_range(2);
    extra       = $urandom_range(3);
    spacing     = 2 + $urandom_range(14);
    restarts    = probe_partner_restarts[p];
    repeat (wait_cycles)
      stream_edge(STREAM_PCS_RX, p);
    #(0.2);
    rst_port_n[p] = 0;
    port_restarts[p]++;
    if (core_lag > 0) begin
      cycles(core_lag);
      #(0.2);
    end
    rst_core_n = 0;
    for (int q = 0; q < 4; q++)
      port_restarts[q]++;
    #(8.0 * pf_period + 0.02 + extra * core_period);
    rst_core_n    = 1;
    rst_port_n[p] = 1;
    $display("LINK stale_answer_both port %0d: rst_port%0d_n %0d port cycles after bring-up, rst_core_n %0d core cycles later and %0d over its minimum",
             p, p, wait_cycles, core_lag, extra);

    // The copies follow the first INIT, which moves at the next edge
    init_found = 0;
    limit_time = $realtime + 2000.0;
    while (!init_found && $realtime < limit_time) begin
      stream_edge(STREAM_PCS_RX, p);
      #(0.3);
      if (pcs_tx_valid[p] === 1'b1 && pcs_tx_ready[p] && pcs_tx_sop[p] === 1'b1) begin
        if (pcs_tx_data[p][3:0] != 4'(TYPE_CONTROL) || pcs_tx_data[p][5:4] != 2'(OP_INIT)) begin
          fail($sformatf("port %0d: first frame after both resets has type %0d op %0d, expected INIT",
                         p, pcs_tx_data[p][3:0], pcs_tx_data[p][5:4]));
          return;
        end
        new_tag    = int'(pcs_tx_data[p][31:20]);
        init_found = 1;
      end
    end
    if (!init_found) begin
      fail($sformatf("port %0d: no INIT within 2000 ns of both resets", p));
      return;
    end
    stream_edge(STREAM_PCS_RX, p);
    #(0.3);
    insert_toward_block(p, copies, lengths, spacing * port_period(p));

    watching      = 1;
    arrivals      = 0;
    stale_seen    = 0;
    answer_cycles = -1;
    delivered     = delivered_frames[2 * p + 1];
    lost          = lost_frames[2 * p + 1];
    fork
      // The ANSWER copy at pcs_rx, counted from the INIT's edge
      for (int k = 2; k < 12 && answer_cycles < 0; k++) begin
        stream_edge(STREAM_PCS_RX, p);
        #(0.3);
        if (pcs_rx_valid[p] === 1'b1 && pcs_rx_ready[p] === 1'b1 && pcs_rx_sop[p] === 1'b1 && pcs_rx_data[p] == answer)
          answer_cycles = k;
      end

      // Every frame that starts at sw_rx
      while (watching) begin
        @(posedge clk_core);
        if (sw_rx_valid[p] === 1'b1 && sw_rx_ready[p] && sw_rx_sop[p] === 1'b1) begin
          arrivals++;
          if (int'(sw_rx_len[p]) == stale_len && sw_rx_data[p][255:64] == frame[0][255:64])
            stale_seen++;
        end
      end

      // The partner restarts on the INIT and sends 8 new frames
      begin
        wait_port_up(p, restarts, 8000.0);
        for (int k = 0; k < 8; k++) begin
          entry.tc         = k;
          entry.len        = 64 + $urandom_range(960);
          entry.skip_ready = 0;
          core_plan[p][1].push_back(entry);
        end
        limit_time = $realtime + 4000.0;
        while (delivered_frames[2 * p + 1] < delivered + 8 && $realtime < limit_time)
          @(posedge clk_core);
        #(200.0);
        watching = 0;
      end
    join
    $display("LINK stale_answer_both port %0d: INIT tag %0d, %0d before the reset, ANSWER copy of tag %0d at pcs%0d_rx %0d port cycles after the INIT and the data copy %0d port cycles later",
             p, new_tag, old_tag, answer[31:20], p, answer_cycles, spacing);
    if (answer_cycles != 2)
      fail($sformatf("port %0d: the ANSWER copy moved at pcs%0d_rx %0d port cycles after the INIT, expected 2 (-1: never)",
                     p, p, answer_cycles));
    if (stale_seen != 0)
      fail($sformatf("sw%0d_rx: the frame with seq 0 sent before the reset was delivered in the new epoch", p));
    if (delivered_frames[2 * p + 1] - delivered != 8 || lost_frames[2 * p + 1] != lost ||
        sent_q[2 * p + 1].size() != 0 || arrivals != 8)
      fail($sformatf("port %0d: %0d of 8 new frames delivered, %0d frames at sw%0d_rx, %0d lost, %0d waiting",
                     p, delivered_frames[2 * p + 1] - delivered, arrivals, p, lost_frames[2 * p + 1] - lost,
                     sent_q[2 * p + 1].size()));
    wait_links_up(4000.0);
  endtask

  // Block as A. The partner's reset sends INIT twice, the block answers the
  // first and is reset before the second arrives, behind which the partner's
  // RUN frames follow. The partner is then reset once the block sends data.
  task automatic case_repeated_init(input int p);
    int inits;
    int data;
    int restarts;
    inits = partner_inits_sent(p);
    partner_link_reset[p] = 1;
    #(20.0);
    partner_link_reset[p] = 0;
    wait_partner_count("init", p, inits + 2, 4000.0);
    data = dut_data_sent(p);
    pulse_reset(2 + p, 30.0);
    $display("LINK repeated_init port %0d: reset after the partner's second INIT left", p);
    while (dut_data_sent(p) == data)
      @(posedge clk_core);
    restarts = probe_partner_restarts[p];
    partner_link_reset[p] = 1;
    #(20.0);
    partner_link_reset[p] = 0;
    wait_port_up(p, restarts, 8000.0);
  endtask

  // Block as B and then as A. Each end is reset in turn with data frames of
  // the other on the link.
  task automatic case_old_data_in_init(input int p);
    int restarts;
    int data;
    data = partner_data_sent(p);
    wait_partner_count("data", p, data + 1, 2000.0);
    restarts = probe_partner_restarts[p];
    pulse_reset(2 + p, 30.0);
    $display("LINK old_data_in_init port %0d: reset with a data frame of the partner on the link", p);
    wait_port_up(p, restarts, 8000.0);
    #(1000.0);
    data = dut_data_sent(p);
    while (dut_data_sent(p) == data)
      @(posedge clk_core);
    restarts = probe_partner_restarts[p];
    partner_link_reset[p] = 1;
    #(20.0);
    partner_link_reset[p] = 0;
    wait_port_up(p, restarts, 8000.0);
  endtask

  // Block as B. The partner's class 5 limit is 3 beats. A 2-beat frame is
  // sent, its first copy damaged, and the partner's timer resends it while
  // the block's ACK is held, so the block delivers it with err and then good.
  task automatic case_err_beats(input int p);
    realtime limit_time;
    plan_t   entry;
    int      errors;
    core_enable[p][0] = 0;
    core_enable[p][1] = 0;
    limit_time = $realtime + 4000.0;
    do
      #(50.0);
    while (!probe_quiet[p] && $realtime < limit_time);
    #(200.0);
    errors = probe_near_err[p];
    set_partner_timeout(p, 300);
    channel_hold_control[p][0] = 1;
    add_fault(p, 1, FAULT_CORRUPT, MATCH_DATA, 0);
    entry.tc         = 5;
    entry.len        = 64;
    entry.skip_ready = 1;
    core_plan[p][1].push_back(entry);
    limit_time = $realtime + 3000.0;
    while (probe_partner_replays[p] == 0 && $realtime < limit_time)
      @(posedge clk_core);
    #(200.0);
    channel_hold_control[p][0] = 0;
    set_partner_timeout(p, 0);
    $display("LINK err_beats port %0d: %0d frame ended with err, partner replays %0d", p,
             probe_near_err[p] - errors, probe_partner_replays[p]);
    if (probe_near_err[p] - errors != 1)
      fail($sformatf("port %0d: %0d frames ended with err, expected the damaged first copy", p, probe_near_err[p] - errors));
    if (probe_partner_replays[p] == 0)
      fail($sformatf("port %0d: the partner's timer did not resend the frame", p));
    #(1000.0);
    core_enable[p][0] = 1;
    core_enable[p][1] = 1;
  endtask

  // Block as B, port quiet. Two beats without sop follow an expected data
  // frame at pcs_rx. They belong to no frame, so nothing is delivered from
  // them and no NACK is due, since no seq field was seen at a sop.
  task automatic case_stray_beats(input int p);
    realtime limit_time;
    plan_t   entry;
    int      errors;
    int      delivered;
    int      nacks;
    core_enable[p][0] = 0;
    core_enable[p][1] = 0;
    limit_time = $realtime + 4000.0;
    do
      #(50.0);
    while (!probe_quiet[p] && $realtime < limit_time);
    #(200.0);
    errors    = probe_near_err[p];
    delivered = delivered_frames[2 * p + 1];
    nacks     = probe_partner_nacks[p];
    add_fault(p, 1, FAULT_STRAY, MATCH_DATA, 0);
    entry.tc         = 2;
    entry.len        = 200;
    entry.skip_ready = 0;
    core_plan[p][1].push_back(entry);
    limit_time = $realtime + 3000.0;
    while (delivered_frames[2 * p + 1] == delivered && $realtime < limit_time)
      @(posedge clk_core);

    // Long enough for a due NACK and the next credit refresh to leave
    #(channel_delay[p][0] + 500.0);
    $display("LINK stray_beats port %0d: %0d beats without sop after frame, %0d delivered, %0d NACKs", p,
             probe_stray_beats[p], delivered_frames[2 * p + 1] - delivered, probe_partner_nacks[p] - nacks);
    if (probe_stray_beats[p] != 2)
      fail($sformatf("port %0d: %0d beats without sop sent to pcs%0d_rx, expected 2", p, probe_stray_beats[p], p));
    if (delivered_frames[2 * p + 1] - delivered != 1 || probe_near_err[p] != errors)
      fail($sformatf("port %0d: %0d frames delivered and %0d ended with err around beats without sop, expected 1 and 0",
                     p, delivered_frames[2 * p + 1] - delivered, probe_near_err[p] - errors));
    if (probe_partner_nacks[p] != nacks)
      fail($sformatf("port %0d: the block sent %0d NACKs after beats without sop at pcs%0d_rx", p,
                     probe_partner_nacks[p] - nacks, p));
    core_enable[p][0] = 1;
    core_enable[p][1] = 1;
  endtask

  task automatic test_link_restart();
    channel_delay[0][0] = 400.0;
    channel_delay[0][1] = 400.0;
    channel_delay[1][0] = 600.0;
    channel_delay[1][1] = 200.0;
    channel_delay[2][0] = 400.0;
    channel_delay[2][1] = 400.0;
    set_partner_class_limit(3, 5, 3);
    core_credit_bound[3][0][5] = 3;
    bring_up(0);
    for (int p = 0; p < 4; p++)
      exact_bad_frames[p] = 1;
    case_stale_answer_both(0);
    case_stale_answer_core(0);
    traffic(1);
    #(2000.0);
    fork
      case_stale_answer(0);
      case_repeated_init(1);
      case_old_data_in_init(2);
      begin
        case_err_beats(3);
        case_stray_beats(3);
      end
    join
    #(1500.0);
    drain(12000.0);
  endtask

  task automatic add_fault_seq(input int p, input int seq, input int skip);
    fault_t order;
    order.kind  = FAULT_DROP;
    order.match = MATCH_DATA;
    order.skip  = skip;
    order.seq   = seq;
    channel_faults[p][0].push_back(order);
  endtask

  // MAIN
  initial begin
    logic [15:0] loaded[4096];
    int          loaded_count;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      foreach (test_name[i])
        seed = seed * 31 + int'(test_name[i]);
    end
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 0.888889;
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      port_offset[p] = 0.05 + 0.01 * $urandom_range(120);
      channel_delay[p][0] = 40.0 + $urandom_range(20);
      channel_delay[p][1] = 40.0 + $urandom_range(20);
      for (int side = 0; side < 2; side++) begin
        core_free_delay[p][side] = 20.0;
        for (int c = 0; c < 8; c++)
          core_credit_bound[p][side][c] = 1024;
      end

      // Spread from the seed without a draw, so that every other draw stays as it was
      partner_tag_start[p] = (seed * 40503 + p * 1031) & 4095;
    end
    $display("RUN test=%s seed=%0d core period %0.6f ns, port offsets %0.2f %0.2f %0.2f %0.2f ns",
             test_name, seed, core_period, port_offset[0], port_offset[1], port_offset[2], port_offset[3]);

    // Traffic table and reference vectors from the Python model
    loaded = '{default: 16'h0};
    $readmemh("tests/cases/traffic_mixed.hex", loaded);
    loaded_count = 0;
    foreach (loaded[i])
      if (loaded[i] != 0) begin
        traffic_table.push_back(loaded[i]);
        loaded_count++;
      end
    if (loaded_count < 64)
      fail($sformatf("traffic table has %0d entries", loaded_count));
    check_vectors();

    case (test_name)
      "workload":    test_workload();
      "half":        test_half();
      "rate_change": test_rate_change();
      "rate_cross":  test_rate_cross();
      "link_restart": test_link_restart();
      "errors":      test_errors();
      "reset_core":  test_reset_core();
      "reset_port":  test_reset_port();
      "reset_min":   test_reset_min();
      "rx_ready":    test_rx_ready();
      "ahb":         test_ahb();
      "credits":     test_credits();
      "replay_stop": test_replay_stop();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    check_end_all();
    finish();
  end

  task automatic check_vectors();
    logic [63:0]  crc_vectors[64];
    logic [63:0]  credit_vectors[64];
    crc_vectors    = '{default: 64'h0};
    credit_vectors = '{default: 64'h0};
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    $readmemh("tests/cases/credit_vectors.hex", credit_vectors);
    if (crc_vectors[0] == 0 || credit_vectors[0] == 0)
      fail("reference vectors missing from tests/cases");
    foreach (crc_vectors[i]) begin
      logic [255:0] beats[$];
      int           stream;
      int           len;
      int           id;
      bit [31:0]    fcs;
      if (crc_vectors[i] == 0)
        continue;
      stream = int'(crc_vectors[i][63:61]);
      len    = int'(crc_vectors[i][60:48]);
      id     = int'(crc_vectors[i][47:32]);
      for (int k = 0; k < beats_of(len); k++)
        beats.push_back(payload_beat(stream, id, len, k));
      beats[0][63:0] = data_header(id % 8, id & 4095);
      beats = with_fcs(beats, len);
      for (int b = 0; b < 4; b++)
        fcs[8*b +: 8] = beats[(len - 4 + b) / BEAT_BYTES][8*((len - 4 + b) % BEAT_BYTES) +: 8];
      if (fcs != crc_vectors[i][31:0])
        fail($sformatf("FCS of reference frame %0d is %h, the model gives %h", i, fcs, crc_vectors[i][31:0]));
    end
    foreach (credit_vectors[i]) begin
      int limit;
      int charged;
      int credit;
      int base;
      int expected;
      if (credit_vectors[i] == 0)
        continue;
      limit    = int'(credit_vectors[i][59:48]);
      charged  = int'(credit_vectors[i][47:36]);
      credit   = int'(credit_vectors[i][35:24]);
      base     = int'(credit_vectors[i][23:12]);
      expected = int'(credit_vectors[i][11:0]);
      expected = expected >= 2048 ? expected - 4096 : expected;
      if (credit_available(limit, charged, credit, base) != expected)
        fail($sformatf("credit vector %0d: available %0d, the model gives %0d", i,
                       credit_available(limit, charged, credit, base), expected));
    end
  endtask

  task automatic finish();
    report_streams();
    $display("FIGURE cycles %0d", core_cycles);
    if (check_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first: %s", check_errors, first_failure);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns in test %s", watchdog_ns, test_name));
    finish();
  end

endmodule
