// Link-level retry partition of one port, between its PCS and the switch core.
module llr_port #(
  parameter int FIFO_DEPTH = 8
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk_core,
  input  logic         clk_pf,
  input  logic         clk_ph,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         scan_in0,
  input  logic         scan_in1,
  input  logic         scan_in2,
  input  logic         scan_in3,
  input  logic         scan_in4,
  input  logic         scan_in5,
  input  logic         scan_in6,
  input  logic         scan_in7,
  output logic         scan_out0,
  output logic         scan_out1,
  output logic         scan_out2,
  output logic         scan_out3,
  output logic         scan_out4,
  output logic         scan_out5,
  output logic         scan_out6,
  output logic         scan_out7,

  // PCS TRANSMIT
  output logic         pcs_tx_valid,
  input  logic         pcs_tx_ready,
  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_sop,
  output logic         pcs_tx_eop,
  output logic [12:0]  pcs_tx_len,

  // PCS RECEIVE
  input  logic         pcs_rx_valid,
  output logic         pcs_rx_ready,
  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_sop,
  input  logic         pcs_rx_eop,
  input  logic [12:0]  pcs_rx_len,

  // PCS RATE
  input  logic         pcs_rate_req,
  input  logic         pcs_rate_half,
  output logic         pcs_rate_ack,

  // CORE TRANSMIT
  input  logic         core_tx_valid,
  input  logic [255:0] core_tx_data,
  input  logic         core_tx_sop,
  input  logic         core_tx_eop,
  input  logic [12:0]  core_tx_len,
  input  logic [11:0]  core_tx_seq,
  input  logic [2:0]   core_tx_tc,
  input  logic         core_tx_abort,
  output logic [3:0]   core_tx_free,
  output logic         core_tx_idle,

  // CORE RECEIVE
  output logic         core_rx_valid,
  input  logic         core_rx_ready,
  output logic [255:0] core_rx_data,
  output logic         core_rx_sop,
  output logic         core_rx_eop,
  output logic [12:0]  core_rx_len,
  output logic [2:0]   core_rx_tc,
  output logic         core_rx_err,
  input  logic         core_rx_credit_valid,
  input  logic [2:0]   core_rx_credit_tc,
  input  logic [7:0]   core_rx_credit_beats,

  // CORE LINK CONTROL
  output logic [11:0]  core_ack_seq,
  output logic         core_nack_valid,
  output logic [11:0]  core_nack_seq,
  output logic [95:0]  core_credit_ret,
  output logic         core_link_init,
  output logic         core_link_up,
  output logic         core_rate_req,
  output logic         core_rate_half,
  input  logic         core_clk_half,
  output logic         core_clk_is_half,
  input  logic         core_rate_ack,
  output logic         core_evt_crc,
  output logic         core_evt_drop
);

  logic clk_core_root;
  logic clk_port;
  logic rst_core_sync_n;
  logic rst_link_core_n;
  logic rst_port_sync_n;
  logic port_is_half;

  // Chains are stitched at the scan stage.
  assign scan_out0 = 1'b0;
  assign scan_out1 = 1'b0;
  assign scan_out2 = 1'b0;
  assign scan_out3 = 1'b0;
  assign scan_out4 = 1'b0;
  assign scan_out5 = 1'b0;
  assign scan_out6 = 1'b0;
  assign scan_out7 = 1'b0;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_pf          (clk_pf),
    .clk_ph          (clk_ph),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_port_n      (rst_port_n),
    .clk_half        (core_clk_half),
    .clk_core_root   (clk_core_root),
    .clk_port        (clk_port),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_link_core_n (rst_link_core_n),
    .rst_port_sync_n (rst_port_sync_n),
    .port_is_half    (port_is_half)
  );

  assign pcs_rx_ready = rst_port_sync_n;

  // The transmit register is reset only at the next port edge, so its valid is
  // also gated by the synchronized reset, which asserts at once. No beat then
  // leaves on the first edge inside a reset.
  logic tx_valid_registered;

  assign pcs_tx_valid = tx_valid_registered & rst_port_sync_n;

  // TRANSMIT
  logic         fifo_valid;
  logic [255:0] fifo_data;
  logic         fifo_sop;
  logic         fifo_eop;
  logic [12:0]  fifo_len;
  logic [11:0]  fifo_seq;
  logic [2:0]   fifo_tc;
  logic         fifo_abort;
  logic         fifo_pop;
  logic         tx_fifo_empty;
  logic         tx_busy;

  tx_fifo #(.DEPTH(FIFO_DEPTH)) u_tx_fifo (
    .clk_core      (clk_core_root),
    .rst_core_n    (rst_link_core_n),
    .core_tx_valid (core_tx_valid),
    .core_tx_data  (core_tx_data),
    .core_tx_sop   (core_tx_sop),
    .core_tx_eop   (core_tx_eop),
    .core_tx_len   (core_tx_len),
    .core_tx_seq   (core_tx_seq),
    .core_tx_tc    (core_tx_tc),
    .core_tx_abort (core_tx_abort),
    .core_tx_free  (core_tx_free),
    .core_empty    (tx_fifo_empty),
    .clk_port      (clk_port),
    .rst_port_n    (rst_port_sync_n),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .read_sop      (fifo_sop),
    .read_eop      (fifo_eop),
    .read_len      (fifo_len),
    .read_seq      (fifo_seq),
    .read_tc       (fifo_tc),
    .read_abort    (fifo_abort),
    .read_pop      (fifo_pop)
  );

  logic [1:0]  link_state_value;
  logic        restart;
  logic        ack_due;
  logic        nack_due;
  logic [11:0] expected_seq;
  logic [95:0] credit_returned;
  logic [95:0] epoch_base;
  logic        base_valid;
  logic        run_ctrl_sent;
  logic        run_nack_sent;
  logic [11:0] restart_tag;
  logic [11:0] answer_tag;
  logic        answer_owed;
  logic        init_sent;

  tx_link u_tx_link (
    .clk             (clk_port),
    .rst_n           (rst_port_sync_n),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_sop        (fifo_sop),
    .fifo_eop        (fifo_eop),
    .fifo_len        (fifo_len),
    .fifo_seq        (fifo_seq),
    .fifo_tc         (fifo_tc),
    .fifo_abort      (fifo_abort),
    .fifo_pop        (fifo_pop),
    .link_state      (link_state_value),
    .restart         (restart),
    .ack_due         (ack_due),
    .nack_due        (nack_due),
    .expected_seq    (expected_seq),
    .credit_returned (credit_returned),
    .epoch_base      (epoch_base),
    .base_valid      (base_valid),
    .restart_tag     (restart_tag),
    .answer_tag      (answer_tag),
    .answer_owed     (answer_owed),
    .run_ctrl_sent   (run_ctrl_sent),
    .run_nack_sent   (run_nack_sent),
    .init_sent       (init_sent),
    .busy            (tx_busy),
    .pcs_tx_valid    (tx_valid_registered),
    .pcs_tx_ready    (pcs_tx_ready),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_sop      (pcs_tx_sop),
    .pcs_tx_eop      (pcs_tx_eop),
    .pcs_tx_len      (pcs_tx_len)
  );

  // RECEIVE
  logic         write_valid;
  logic [255:0] write_data;
  logic         write_sop;
  logic         write_eop;
  logic [12:0]  write_len;
  logic         write_err;
  logic [3:0]   write_used;
  logic         ctrl_valid;
  logic [1:0]   ctrl_op;
  logic         ctrl_nack;
  logic [11:0]  ctrl_nack_seq;
  logic [11:0]  ctrl_ack;
  logic [95:0]  ctrl_credit;
  logic         data_good;
  logic         evt_crc;
  logic         evt_drop;

  rx_link #(.DEPTH(FIFO_DEPTH)) u_rx_link (
    .clk           (clk_port),
    .rst_n         (rst_port_sync_n),
    .pcs_rx_valid  (pcs_rx_valid),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_sop    (pcs_rx_sop),
    .pcs_rx_eop    (pcs_rx_eop),
    .pcs_rx_len    (pcs_rx_len),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_sop     (write_sop),
    .write_eop     (write_eop),
    .write_len     (write_len),
    .write_err     (write_err),
    .write_used    (write_used),
    .link_state    (link_state_value),
    .restart       (restart),
    .run_ctrl_sent (run_ctrl_sent),
    .run_nack_sent (run_nack_sent),
    .expected_seq  (expected_seq),
    .ack_due       (ack_due),
    .nack_due      (nack_due),
    .ctrl_valid    (ctrl_valid),
    .ctrl_op       (ctrl_op),
    .ctrl_nack     (ctrl_nack),
    .ctrl_nack_seq (ctrl_nack_seq),
    .ctrl_ack      (ctrl_ack),
    .ctrl_credit   (ctrl_credit),
    .data_good     (data_good),
    .evt_crc       (evt_crc),
    .evt_drop      (evt_drop)
  );

  logic rx_idle;

  rx_fifo #(.DEPTH(FIFO_DEPTH)) u_rx_fifo (
    .clk_port      (clk_port),
    .rst_port_n    (rst_port_sync_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_sop     (write_sop),
    .write_eop     (write_eop),
    .write_len     (write_len),
    .write_err     (write_err),
    .write_used    (write_used),
    .clk_core      (clk_core_root),
    .rst_core_n    (rst_core_sync_n),
    .rst_link_n    (rst_link_core_n),
    .core_rx_valid (core_rx_valid),
    .core_rx_ready (core_rx_ready),
    .core_rx_data  (core_rx_data),
    .core_rx_sop   (core_rx_sop),
    .core_rx_eop   (core_rx_eop),
    .core_rx_len   (core_rx_len),
    .core_rx_tc    (core_rx_tc),
    .core_rx_err   (core_rx_err),
    .core_idle     (rx_idle)
  );

  // LINK STATE
  logic take_base;
  logic run_frame;
  logic credit_settled;
  logic link_up;

  link_state u_link_state (
    .clk            (clk_port),
    .rst_n          (rst_port_sync_n),
    .ctrl_valid     (ctrl_valid),
    .ctrl_op        (ctrl_op),
    .ctrl_tag       (ctrl_nack_seq),
    .own_tag        (restart_tag),
    .data_good      (data_good),
    .init_sent      (init_sent),
    .credit_settled (credit_settled),
    .state          (link_state_value),
    .restart        (restart),
    .take_base      (take_base),
    .run_frame      (run_frame),
    .link_up        (link_up),
    .answer_tag     (answer_tag),
    .answer_owed    (answer_owed)
  );

  // CROSSINGS
  logic tx_idle_now;

  link_sync u_link_sync (
    .clk_port             (clk_port),
    .rst_port_n           (rst_port_sync_n),
    .restart              (restart),
    .take_base            (take_base),
    .run_frame            (run_frame),
    .ctrl_ack             (ctrl_ack),
    .ctrl_nack            (ctrl_nack),
    .ctrl_nack_seq        (ctrl_nack_seq),
    .ctrl_credit          (ctrl_credit),
    .link_up              (link_up),
    .tx_busy              (tx_busy),
    .evt_crc              (evt_crc),
    .evt_drop             (evt_drop),
    .port_is_half         (port_is_half),
    .pcs_rate_req         (pcs_rate_req),
    .pcs_rate_half        (pcs_rate_half),
    .pcs_rate_ack         (pcs_rate_ack),
    .credit_returned      (credit_returned),
    .epoch_base           (epoch_base),
    .base_valid           (base_valid),
    .credit_settled       (credit_settled),
    .restart_tag          (restart_tag),
    .clk_core             (clk_core_root),
    .rst_core_n           (rst_core_sync_n),
    .rst_link_n           (rst_link_core_n),
    .tx_fifo_empty        (tx_fifo_empty),
    .rx_idle              (rx_idle),
    .rx_valid             (core_rx_valid),
    .rx_ready             (core_rx_ready),
    .rx_sop               (core_rx_sop),
    .rx_eop               (core_rx_eop),
    .rx_err               (core_rx_err),
    .rx_tc                (core_rx_tc),
    .core_rx_credit_valid (core_rx_credit_valid),
    .core_rx_credit_tc    (core_rx_credit_tc),
    .core_rx_credit_beats (core_rx_credit_beats),
    .core_ack_seq         (core_ack_seq),
    .core_nack_valid      (core_nack_valid),
    .core_nack_seq        (core_nack_seq),
    .core_credit_ret      (core_credit_ret),
    .core_link_init       (core_link_init),
    .core_link_up         (core_link_up),
    .core_rate_req        (core_rate_req),
    .core_rate_half       (core_rate_half),
    .core_rate_ack        (core_rate_ack),
    .core_clk_is_half     (core_clk_is_half),
    .core_tx_idle         (tx_idle_now),
    .core_evt_crc         (core_evt_crc),
    .core_evt_drop        (core_evt_drop)
  );

  // TX IDLE REGISTER
  // The flag is taken from the synchronized read pointer through its Gray
  // decode and compare, which leaves no room for the output budget, so it goes
  // out one core cycle later from this register.
  always_ff @(posedge clk_core_root) begin
    if (!rst_link_core_n) begin
      core_tx_idle <= 1'b1;
    end else begin
      core_tx_idle <= tx_idle_now;
    end
  end

endmodule
