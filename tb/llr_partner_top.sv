`timescale 1ns/1ps

module llr_partner_top (
  input  logic          clk_core,
  input  logic          clk_pf0,
  input  logic          clk_pf1,
  input  logic          clk_pf2,
  input  logic          clk_pf3,
  input  logic          clk_ph0,
  input  logic          clk_ph1,
  input  logic          clk_ph2,
  input  logic          clk_ph3,
  input  logic          hclk,
  input  logic          scan_clk,
  input  logic          rst_core_n,
  input  logic          rst_port0_n,
  input  logic          rst_port1_n,
  input  logic          rst_port2_n,
  input  logic          rst_port3_n,
  input  logic          rst_ahb_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  output logic          pcs0_tx_valid,
  input  logic          pcs0_tx_ready,
  output logic [255:0]  pcs0_tx_data,
  output logic          pcs0_tx_sop,
  output logic          pcs0_tx_eop,
  output logic [12:0]   pcs0_tx_len,
  input  logic          pcs0_rx_valid,
  output logic          pcs0_rx_ready,
  input  logic [255:0]  pcs0_rx_data,
  input  logic          pcs0_rx_sop,
  input  logic          pcs0_rx_eop,
  input  logic [12:0]   pcs0_rx_len,
  input  logic          pcs0_rate_req,
  input  logic          pcs0_rate_half,
  output logic          pcs0_rate_ack,
  input  logic          sw0_tx_valid,
  output logic          sw0_tx_ready,
  input  logic [255:0]  sw0_tx_data,
  input  logic          sw0_tx_sop,
  input  logic          sw0_tx_eop,
  input  logic [12:0]   sw0_tx_len,
  input  logic [2:0]    sw0_tx_tc,
  output logic [7:0]    sw0_tx_tc_ready,
  output logic          sw0_rx_valid,
  input  logic          sw0_rx_ready,
  output logic [255:0]  sw0_rx_data,
  output logic          sw0_rx_sop,
  output logic          sw0_rx_eop,
  output logic [12:0]   sw0_rx_len,
  output logic [2:0]    sw0_rx_tc,
  output logic          sw0_rx_err,
  input  logic          sw0_rx_credit_valid,
  input  logic [2:0]    sw0_rx_credit_tc,
  input  logic [7:0]    sw0_rx_credit_beats,
  output logic          pcs1_tx_valid,
  input  logic          pcs1_tx_ready,
  output logic [255:0]  pcs1_tx_data,
  output logic          pcs1_tx_sop,
  output logic          pcs1_tx_eop,
  output logic [12:0]   pcs1_tx_len,
  input  logic          pcs1_rx_valid,
  output logic          pcs1_rx_ready,
  input  logic [255:0]  pcs1_rx_data,
  input  logic          pcs1_rx_sop,
  input  logic          pcs1_rx_eop,
  input  logic [12:0]   pcs1_rx_len,
  input  logic          pcs1_rate_req,
  input  logic          pcs1_rate_half,
  output logic          pcs1_rate_ack,
  input  logic          sw1_tx_valid,
  output logic          sw1_tx_ready,
  input  logic [255:0]  sw1_tx_data,
  input  logic          sw1_tx_sop,
  input  logic          sw1_tx_eop,
  input  logic [12:0]   sw1_tx_len,
  input  logic [2:0]    sw1_tx_tc,
  output logic [7:0]    sw1_tx_tc_ready,
  output logic          sw1_rx_valid,
  input  logic          sw1_rx_ready,
  output logic [255:0]  sw1_rx_data,
  output logic          sw1_rx_sop,
  output logic          sw1_rx_eop,
  output logic [12:0]   sw1_rx_len,
  output logic [2:0]    sw1_rx_tc,
  output logic          sw1_rx_err,
  input  logic          sw1_rx_credit_valid,
  input  logic [2:0]    sw1_rx_credit_tc,
  input  logic [7:0]    sw1_rx_credit_beats,
  output logic          pcs2_tx_valid,
  input  logic          pcs2_tx_ready,
  output logic [255:0]  pcs2_tx_data,
  output logic          pcs2_tx_sop,
  output logic          pcs2_tx_eop,
  output logic [12:0]   pcs2_tx_len,
  input  logic          pcs2_rx_valid,
  output logic          pcs2_rx_ready,
  input  logic [255:0]  pcs2_rx_data,
  input  logic          pcs2_rx_sop,
  input  logic          pcs2_rx_eop,
  input  logic [12:0]   pcs2_rx_len,
  input  logic          pcs2_rate_req,
  input  logic          pcs2_rate_half,
  output logic          pcs2_rate_ack,
  input  logic          sw2_tx_valid,
  output logic          sw2_tx_ready,
  input  logic [255:0]  sw2_tx_data,
  input  logic          sw2_tx_sop,
  input  logic          sw2_tx_eop,
  input  logic [12:0]   sw2_tx_len,
  input  logic [2:0]    sw2_tx_tc,
  output logic [7:0]    sw2_tx_tc_ready,
  output logic          sw2_rx_valid,
  input  logic          sw2_rx_ready,
  output logic [255:0]  sw2_rx_data,
  output logic          sw2_rx_sop,
  output logic          sw2_rx_eop,
  output logic [12:0]   sw2_rx_len,
  output logic [2:0]    sw2_rx_tc,
  output logic          sw2_rx_err,
  input  logic          sw2_rx_credit_valid,
  input  logic [2:0]    sw2_rx_credit_tc,
  input  logic [7:0]    sw2_rx_credit_beats,
  output logic          pcs3_tx_valid,
  input  logic          pcs3_tx_ready,
  output logic [255:0]  pcs3_tx_data,
  output logic          pcs3_tx_sop,
  output logic          pcs3_tx_eop,
  output logic [12:0]   pcs3_tx_len,
  input  logic          pcs3_rx_valid,
  output logic          pcs3_rx_ready,
  input  logic [255:0]  pcs3_rx_data,
  input  logic          pcs3_rx_sop,
  input  logic          pcs3_rx_eop,
  input  logic [12:0]   pcs3_rx_len,
  input  logic          pcs3_rate_req,
  input  logic          pcs3_rate_half,
  output logic          pcs3_rate_ack,
  input  logic          sw3_tx_valid,
  output logic          sw3_tx_ready,
  input  logic [255:0]  sw3_tx_data,
  input  logic          sw3_tx_sop,
  input  logic          sw3_tx_eop,
  input  logic [12:0]   sw3_tx_len,
  input  logic [2:0]    sw3_tx_tc,
  output logic [7:0]    sw3_tx_tc_ready,
  output logic          sw3_rx_valid,
  input  logic          sw3_rx_ready,
  output logic [255:0]  sw3_rx_data,
  output logic          sw3_rx_sop,
  output logic          sw3_rx_eop,
  output logic [12:0]   sw3_rx_len,
  output logic [2:0]    sw3_rx_tc,
  output logic          sw3_rx_err,
  input  logic          sw3_rx_credit_valid,
  input  logic [2:0]    sw3_rx_credit_tc,
  input  logic [7:0]    sw3_rx_credit_beats,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp
);

  // REGISTERS
  logic [15:0] replay_timeout;
  logic [95:0] limit_full;
  logic [95:0] limit_half;

  always @(posedge clk_core)
    if (!rst_core_n) begin
      replay_timeout <= 16'h0800;
      limit_full     <= {8{12'h400}};
      limit_half     <= {8{12'h200}};
    end

  logic link_clock0;
  logic link_half0;
  logic link_select0;

  bench_clock_select u_clock0 (
    .clk_full    (clk_pf0),
    .clk_half    (clk_ph0),
    .select_half (link_select0),
    .clk         (link_clock0),
    .is_half     (link_half0)
  );

  llr_partner #(.PORT(0), .REGION_BEATS(512)) u_port0 (
    .clk_link       (link_clock0),
    .clk_client     (clk_core),
    .rst_client_n   (rst_core_n),
    .rst_link_n     (rst_port0_n),
    .tx_valid       (pcs0_tx_valid),
    .tx_ready       (pcs0_tx_ready),
    .tx_data        (pcs0_tx_data),
    .tx_sop         (pcs0_tx_sop),
    .tx_eop         (pcs0_tx_eop),
    .tx_len         (pcs0_tx_len),
    .rx_valid       (pcs0_rx_valid),
    .rx_ready       (pcs0_rx_ready),
    .rx_data        (pcs0_rx_data),
    .rx_sop         (pcs0_rx_sop),
    .rx_eop         (pcs0_rx_eop),
    .rx_len         (pcs0_rx_len),
    .rate_req       (pcs0_rate_req),
    .rate_half      (pcs0_rate_half),
    .rate_ack       (pcs0_rate_ack),
    .clk_half       (link_select0),
    .clk_is_half    (link_half0),
    .c_tx_valid     (sw0_tx_valid),
    .c_tx_ready     (sw0_tx_ready),
    .c_tx_data      (sw0_tx_data),
    .c_tx_sop       (sw0_tx_sop),
    .c_tx_eop       (sw0_tx_eop),
    .c_tx_len       (sw0_tx_len),
    .c_tx_tc        (sw0_tx_tc),
    .c_tx_tc_ready  (sw0_tx_tc_ready),
    .c_rx_valid     (sw0_rx_valid),
    .c_rx_ready     (sw0_rx_ready),
    .c_rx_data      (sw0_rx_data),
    .c_rx_sop       (sw0_rx_sop),
    .c_rx_eop       (sw0_rx_eop),
    .c_rx_len       (sw0_rx_len),
    .c_rx_tc        (sw0_rx_tc),
    .c_rx_err       (sw0_rx_err),
    .c_credit_valid (sw0_rx_credit_valid),
    .c_credit_tc    (sw0_rx_credit_tc),
    .c_credit_beats (sw0_rx_credit_beats),
    .replay_timeout (replay_timeout),
    .limit_full     (limit_full),
    .limit_half     (limit_half)
  );

  logic link_clock1;
  logic link_half1;
  logic link_select1;

  bench_clock_select u_clock1 (
    .clk_full    (clk_pf1),
    .clk_half    (clk_ph1),
    .select_half (link_select1),
    .clk         (link_clock1),
    .is_half     (link_half1)
  );

  llr_partner #(.PORT(1), .REGION_BEATS(512)) u_port1 (
    .clk_link       (link_clock1),
    .clk_client     (clk_core),
    .rst_client_n   (rst_core_n),
    .rst_link_n     (rst_port1_n),
    .tx_valid       (pcs1_tx_valid),
    .tx_ready       (pcs1_tx_ready),
    .tx_data        (pcs1_tx_data),
    .tx_sop         (pcs1_tx_sop),
    .tx_eop         (pcs1_tx_eop),
    .tx_len         (pcs1_tx_len),
    .rx_valid       (pcs1_rx_valid),
    .rx_ready       (pcs1_rx_ready),
    .rx_data        (pcs1_rx_data),
    .rx_sop         (pcs1_rx_sop),
    .rx_eop         (pcs1_rx_eop),
    .rx_len         (pcs1_rx_len),
    .rate_req       (pcs1_rate_req),
    .rate_half      (pcs1_rate_half),
    .rate_ack       (pcs1_rate_ack),
    .clk_half       (link_select1),
    .clk_is_half    (link_half1),
    .c_tx_valid     (sw1_tx_valid),
    .c_tx_ready     (sw1_tx_ready),
    .c_tx_data      (sw1_tx_data),
    .c_tx_sop       (sw1_tx_sop),
    .c_tx_eop       (sw1_tx_eop),
    .c_tx_len       (sw1_tx_len),
    .c_tx_tc        (sw1_tx_tc),
    .c_tx_tc_ready  (sw1_tx_tc_ready),
    .c_rx_valid     (sw1_rx_valid),
    .c_rx_ready     (sw1_rx_ready),
    .c_rx_data      (sw1_rx_data),
    .c_rx_sop       (sw1_rx_sop),
    .c_rx_eop       (sw1_rx_eop),
    .c_rx_len       (sw1_rx_len),
    .c_rx_tc        (sw1_rx_tc),
    .c_rx_err       (sw1_rx_err),
    .c_credit_valid (sw1_rx_credit_valid),
    .c_credit_tc    (sw1_rx_credit_tc),
    .c_credit_beats (sw1_rx_credit_beats),
    .replay_timeout (replay_timeout),
    .limit_full     (limit_full),
    .limit_half     (limit_half)
  );

  logic link_clock2;
  logic link_half2;
  logic link_select2;

  bench_clock_select u_clock2 (
    .clk_full    (clk_pf2),
    .clk_half    (clk_ph2),
    .select_half (link_select2),
    .clk         (link_clock2),
    .is_half     (link_half2)
  );

  llr_partner #(.PORT(2), .REGION_BEATS(512)) u_port2 (
    .clk_link       (link_clock2),
    .clk_client     (clk_core),
    .rst_client_n   (rst_core_n),
    .rst_link_n     (rst_port2_n),
    .tx_valid       (pcs2_tx_valid),
    .tx_ready       (pcs2_tx_ready),
    .tx_data        (pcs2_tx_data),
    .tx_sop         (pcs2_tx_sop),
    .tx_eop         (pcs2_tx_eop),
    .tx_len         (pcs2_tx_len),
    .rx_valid       (pcs2_rx_valid),
    .rx_ready       (pcs2_rx_ready),
    .rx_data        (pcs2_rx_data),
    .rx_sop         (pcs2_rx_sop),
    .rx_eop         (pcs2_rx_eop),
    .rx_len         (pcs2_rx_len),
    .rate_req       (pcs2_rate_req),
    .rate_half      (pcs2_rate_half),
    .rate_ack       (pcs2_rate_ack),
    .clk_half       (link_select2),
    .clk_is_half    (link_half2),
    .c_tx_valid     (sw2_tx_valid),
    .c_tx_ready     (sw2_tx_ready),
    .c_tx_data      (sw2_tx_data),
    .c_tx_sop       (sw2_tx_sop),
    .c_tx_eop       (sw2_tx_eop),
    .c_tx_len       (sw2_tx_len),
    .c_tx_tc        (sw2_tx_tc),
    .c_tx_tc_ready  (sw2_tx_tc_ready),
    .c_rx_valid     (sw2_rx_valid),
    .c_rx_ready     (sw2_rx_ready),
    .c_rx_data      (sw2_rx_data),
    .c_rx_sop       (sw2_rx_sop),
    .c_rx_eop       (sw2_rx_eop),
    .c_rx_len       (sw2_rx_len),
    .c_rx_tc        (sw2_rx_tc),
    .c_rx_err       (sw2_rx_err),
    .c_credit_valid (sw2_rx_credit_valid),
    .c_credit_tc    (sw2_rx_credit_tc),
    .c_credit_beats (sw2_rx_credit_beats),
    .replay_timeout (replay_timeout),
    .limit_full     (limit_full),
    .limit_half     (limit_half)
  );

  logic link_clock3;
  logic link_half3;
  logic link_select3;

  bench_clock_select u_clock3 (
    .clk_full    (clk_pf3),
    .clk_half    (clk_ph3),
    .select_half (link_select3),
    .clk         (link_clock3),
    .is_half     (link_half3)
  );

  llr_partner #(.PORT(3), .REGION_BEATS(512)) u_port3 (
    .clk_link       (link_clock3),
    .clk_client     (clk_core),
    .rst_client_n   (rst_core_n),
    .rst_link_n     (rst_port3_n),
    .tx_valid       (pcs3_tx_valid),
    .tx_ready       (pcs3_tx_ready),
    .tx_data        (pcs3_tx_data),
    .tx_sop         (pcs3_tx_sop),
    .tx_eop         (pcs3_tx_eop),
    .tx_len         (pcs3_tx_len),
    .rx_valid       (pcs3_rx_valid),
    .rx_ready       (pcs3_rx_ready),
    .rx_data        (pcs3_rx_data),
    .rx_sop         (pcs3_rx_sop),
    .rx_eop         (pcs3_rx_eop),
    .rx_len         (pcs3_rx_len),
    .rate_req       (pcs3_rate_req),
    .rate_half      (pcs3_rate_half),
    .rate_ack       (pcs3_rate_ack),
    .clk_half       (link_select3),
    .clk_is_half    (link_half3),
    .c_tx_valid     (sw3_tx_valid),
    .c_tx_ready     (sw3_tx_ready),
    .c_tx_data      (sw3_tx_data),
    .c_tx_sop       (sw3_tx_sop),
    .c_tx_eop       (sw3_tx_eop),
    .c_tx_len       (sw3_tx_len),
    .c_tx_tc        (sw3_tx_tc),
    .c_tx_tc_ready  (sw3_tx_tc_ready),
    .c_rx_valid     (sw3_rx_valid),
    .c_rx_ready     (sw3_rx_ready),
    .c_rx_data      (sw3_rx_data),
    .c_rx_sop       (sw3_rx_sop),
    .c_rx_eop       (sw3_rx_eop),
    .c_rx_len       (sw3_rx_len),
    .c_rx_tc        (sw3_rx_tc),
    .c_rx_err       (sw3_rx_err),
    .c_credit_valid (sw3_rx_credit_valid),
    .c_credit_tc    (sw3_rx_credit_tc),
    .c_credit_beats (sw3_rx_credit_beats),
    .replay_timeout (replay_timeout),
    .limit_full     (limit_full),
    .limit_half     (limit_half)
  );


  // AHB-LITE SLAVE
  logic        access_pending;
  logic        access_write;
  logic [11:0] access_address;
  int          access_wait;

  function automatic logic [31:0] read_value(logic [11:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      12'h000: value = 32'h4C4C5201;
      12'h004: value = {16'd0, replay_timeout};
      12'h100: value = {28'd0, u_port0.replay_active(), u_port0.rate_stop, u_port0.current_half, u_port0.link_up};
      12'h104: value = 32'(u_port0.replays & 16'hFFFF);
      12'h108: value = 32'(u_port0.discards & 16'hFFFF);
      12'h10C: value = 32'(u_port0.crc_errors & 16'hFFFF);
      12'h110: value = 32'h0;
      12'h120: value = {28'd0, u_port1.replay_active(), u_port1.rate_stop, u_port1.current_half, u_port1.link_up};
      12'h124: value = 32'(u_port1.replays & 16'hFFFF);
      12'h128: value = 32'(u_port1.discards & 16'hFFFF);
      12'h12C: value = 32'(u_port1.crc_errors & 16'hFFFF);
      12'h130: value = 32'h0;
      12'h140: value = {28'd0, u_port2.replay_active(), u_port2.rate_stop, u_port2.current_half, u_port2.link_up};
      12'h144: value = 32'(u_port2.replays & 16'hFFFF);
      12'h148: value = 32'(u_port2.discards & 16'hFFFF);
      12'h14C: value = 32'(u_port2.crc_errors & 16'hFFFF);
      12'h150: value = 32'h0;
      12'h160: value = {28'd0, u_port3.replay_active(), u_port3.rate_stop, u_port3.current_half, u_port3.link_up};
      12'h164: value = 32'(u_port3.replays & 16'hFFFF);
      12'h168: value = 32'(u_port3.discards & 16'hFFFF);
      12'h16C: value = 32'(u_port3.crc_errors & 16'hFFFF);
      12'h170: value = 32'h0;
      default: begin
        if (address >= 12'h040 && address < 12'h060 && address[1:0] == 0)
          value = {20'd0, limit_full[12*((address - 12'h040) >> 2) +: 12]};
        if (address >= 12'h060 && address < 12'h080 && address[1:0] == 0)
          value = {20'd0, limit_half[12*((address - 12'h060) >> 2) +: 12]};
      end
    endcase
    return value;
  endfunction

  always @(posedge hclk) begin
    if (!rst_ahb_n) begin
      access_pending <= 0;
      ahb_hreadyout  <= 1;
      ahb_hrdata     <= '0;
    end else if (access_pending) begin
      access_wait <= access_wait + 1;
      if (access_wait == 4) begin
        access_pending <= 0;
        ahb_hreadyout  <= 1;
        if (access_write) begin
          if (access_address == 12'h004)
            replay_timeout <= ahb_hwdata[15:0];
          else if (access_address >= 12'h040 && access_address < 12'h060 && access_address[1:0] == 0)
            limit_full[12*((access_address - 12'h040) >> 2) +: 12] <= ahb_hwdata[11:0];
          else if (access_address >= 12'h060 && access_address < 12'h080 && access_address[1:0] == 0)
            limit_half[12*((access_address - 12'h060) >> 2) +: 12] <= ahb_hwdata[11:0];
        end else begin
          ahb_hrdata <= read_value(access_address);
        end
      end
    end else if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      access_pending <= 1;
      access_write   <= ahb_hwrite;
      access_address <= ahb_haddr;
      access_wait    <= 0;
      ahb_hreadyout  <= 0;
    end
  end

  assign ahb_hresp = 1'b0;

endmodule
