# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name hclk -period 4000 [get_ports hclk]

# Each clk_phN comes from port N's PHY on its own pin with its rising edges on those
# of clk_pfN (1:2 synchronous). It is declared with the same time origin rather than
# generated from clk_pfN, because the top holds no divider to trace a latency along.
foreach port {0 1 2 3} {
  create_clock -name clk_pf$port -period 1280 [get_ports clk_pf$port]
  create_clock -name clk_ph$port -period 2560 [get_ports clk_ph$port]
}

# Sign-off times each partition by one view per corner that holds the arcs of
# both port clocks. The partition's rate mux passes only the mode's clock, so
# the other one is held at its pins, as the mux's enables hold it inside.
set idle_clock [expr {$port_clock eq "clk_pf" ? "clk_ph" : "clk_pf"}]
set_case_analysis 0 [get_ports ${idle_clock}*]

set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks clk_pf*]
set_clock_uncertainty -setup 76.8 [get_clocks clk_ph*]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional modes select the functional clock at every test mux and keep the scan
# muxes on their data inputs. The partitions' rate muxes are set inside their
# timing views, which are written for this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside shift, which also keeps it off the
# partitions' scan clock pins.
set_case_analysis 0 [get_ports scan_clk]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partition's view gives its input pins no slew limit, and one BUFx24 drove
# the four scan_clk pins at 3.2 ns unseen by repair. The design limit gives
# them the kit's 320 ps. Pins with a limit of their own keep the lower one.
set_max_transition 320 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# PCS INTERFACE
# The PCS pins pass straight to the partition below them and are timed against the
# port's own clock.
foreach port {0 1 2 3} {
  set pcs_clock [at_mean_arrival $port_clock$port]
  set pcs_inputs [get_ports [string map [list N $port] {pcsN_tx_ready pcsN_rx_valid pcsN_rx_data
    pcsN_rx_sop pcsN_rx_eop pcsN_rx_len}]]
  set pcs_outputs [get_ports [string map [list N $port] {pcsN_tx_valid pcsN_tx_data pcsN_tx_sop
    pcsN_tx_eop pcsN_tx_len pcsN_rx_ready}]]
  set_input_delay {*}$pcs_clock -max $pcs_budget $pcs_inputs
  set_input_delay {*}$pcs_clock -min 0 $pcs_inputs
  set_output_delay {*}$pcs_clock -max $pcs_budget $pcs_outputs
  set_output_delay {*}$pcs_clock -min 0 $pcs_outputs
}

# SWITCH-CORE INTERFACE
set core_clock [at_mean_arrival clk_core]
set switch_inputs [get_ports sw* -filter "direction == input"]
set switch_outputs [get_ports sw* -filter "direction == output"]
set_input_delay {*}$core_clock -max 440 $switch_inputs
set_input_delay {*}$core_clock -min 0 $switch_inputs
set_output_delay {*}$core_clock -max 440 $switch_outputs
set_output_delay {*}$core_clock -min 0 $switch_outputs

# AHB-LITE INTERFACE
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$ahb_clock -max 1800 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1800 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# SCAN PORTS
# The top's own chains 0 to 9 run on the clk_core tree and chain 10 on the hclk tree.
# Top chains 8p+11 to 8p+18 pass straight to partition p, whose chains 0 to 2 run on
# its clk_core tree and chains 3 to 7 on its port clock tree. The inputs carry no
# functional data and get half of their tree's period. The tester samples the
# outputs only in shift, so here they get 100 ps.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend core_scan_inputs scan_in$chain
  lappend core_scan_outputs scan_out$chain
}
foreach port {0 1 2 3} {
  set port_scan_inputs {}
  set port_scan_outputs {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set top_chain [expr {8 * $port + 11 + $chain}]
    if {$chain < 3} {
      lappend core_scan_inputs scan_in$top_chain
      lappend core_scan_outputs scan_out$top_chain
    } else {
      lappend port_scan_inputs scan_in$top_chain
      lappend port_scan_outputs scan_out$top_chain
    }
  }
  set pcs_clock [at_mean_arrival $port_clock$port]
  set half_period [expr {[get_property [get_clocks $port_clock$port] period] / 2}]
  set_input_delay {*}$pcs_clock -max $half_period [get_ports $port_scan_inputs]
  set_input_delay {*}$pcs_clock -min 0 [get_ports $port_scan_inputs]
  set_output_delay {*}$pcs_clock -max 100 [get_ports $port_scan_outputs]
  set_output_delay {*}$pcs_clock -min 0 [get_ports $port_scan_outputs]
}
# The top's chains start on negative-edge macro input registers, which leave
# half a cycle from the scan inputs, so those budgets are 200 ps.
set_input_delay {*}$core_clock -max 200 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ahb_clock -max 2000 [get_ports scan_in10]
set_input_delay {*}$ahb_clock -min 0 [get_ports scan_in10]
set_output_delay {*}$ahb_clock -max 100 [get_ports scan_out10]
set_output_delay {*}$ahb_clock -min 0 [get_ports scan_out10]

# ASYNCHRONOUS INPUTS
# The resets assert asynchronously and are released through reset synchronizers,
# and the PHY's rate request and rate enter two-flop synchronizers in the partition.
# Each is bounded to one core period so that the bits of a request reach their
# synchronizers together, and has no hold check. The zero input delay on the
# sender's clock only makes each pin the start of a timed path, since OpenSTA
# applies the bound but counts a path from an unclocked pin as unconstrained.
set async_inputs {}
foreach port {0 1 2 3} {
  set phy_inputs [get_ports "rst_port${port}_n pcs${port}_rate_req pcs${port}_rate_half"]
  set_input_delay 0 -clock $port_clock$port $phy_inputs
  set async_inputs [concat $async_inputs $phy_inputs]
}
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock hclk [get_ports rst_ahb_n]
set async_inputs [concat $async_inputs [get_ports {rst_core_n rst_ahb_n}]]
set_max_delay 888.889 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# pcsN_rate_ack is a level from the rescale controller that the PHY synchronizes.
# It is bounded like the inputs above and has no hold check.
foreach port {0 1 2 3} {
  set_output_delay 0 -clock $port_clock$port [get_ports pcs${port}_rate_ack]
}
set_max_delay 888.889 -ignore_clock_latency -to [get_ports pcs*_rate_ack]
set_false_path -hold -to [get_ports pcs*_rate_ack]

# CLOCK-DOMAIN CROSSINGS
# The rate select and the rate acknowledge from the rescale controller enter
# two-flop synchronizers on the partition's port clock (the rate mux's and the
# one ahead of pcs_rate_ack). Both are bounded to the shorter period, clk_core's,
# and have no hold check.
set rate_controls [get_pins {u_port*/core_clk_half u_port*/core_rate_ack}]
set_max_delay 888.889 -ignore_clock_latency -to $rate_controls
set_false_path -hold -to $rate_controls

# Every path between hclk and clk_core ends in ahb_regs, in the synchronizer of a
# request or acknowledge toggle or of the other side's reset, or in data that the
# synchronized toggle qualifies. Each is bounded to clk_core's period and has no
# hold check.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
