// Clock roots and reset synchronizers of the port partition.
module clock_reset (
  input  logic clk_core,
  input  logic clk_pf,
  input  logic clk_ph,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_port_n,
  input  logic clk_half,            // rate select, core domain
  output logic clk_core_root,
  output logic clk_port,
  output logic rst_core_sync_n,     // core domain, core reset only
  output logic rst_link_core_n,     // core domain, core or link reset
  output logic rst_port_sync_n,     // port domain, core or link reset
  output logic port_is_half
);

  logic clk_rate;
  logic rst_link_raw_n;

  // CORE CLOCK ROOT
  clock_test_mux u_core_test_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  // PORT CLOCK ROOT
  // Only rst_core_n resets the rate mux, so the port clock keeps running
  // through a link reset for the synchronous resets behind it. The rescale
  // controller sets the select from pcs_rate_half in either reset, and the mux
  // switches to it as in a rate change.
  clock_rate_mux u_rate_mux (
    .clk_full (clk_pf),
    .clk_half (clk_ph),
    .rst_n    (rst_core_n),
    .sel_half (clk_half),
    .clk_out  (clk_rate),
    .is_half  (port_is_half)
  );

  clock_test_mux u_port_test_mux (
    .clk_func  (clk_rate),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_port)
  );

  // RESET SYNCHRONIZERS
  assign rst_link_raw_n = rst_core_n & rst_port_n;

  reset_sync u_core_reset (
    .clk       (clk_core_root),
    .rst_n_raw (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_core_sync_n)
  );

  reset_sync u_link_reset (
    .clk       (clk_core_root),
    .rst_n_raw (rst_link_raw_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_link_core_n)
  );

  reset_sync u_port_reset (
    .clk       (clk_port),
    .rst_n_raw (rst_link_raw_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_port_sync_n)
  );

endmodule
