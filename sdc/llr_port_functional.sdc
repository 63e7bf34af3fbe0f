# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_pf -period 1280 [get_ports clk_pf]

# clk_ph comes from the PHY on its own pin, with its rising edges on those of clk_pf
# (1:2 synchronous). It is declared with the same time origin as clk_pf rather than as
# a clock generated from clk_pf, because the partition holds no divider: a generated
# clock would have no path from its master along which to trace its latency.
create_clock -name clk_ph -period 2560 [get_ports clk_ph]

set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks clk_pf]
set_clock_uncertainty -setup 76.8 [get_clocks clk_ph]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional modes select the functional clock at both test muxes and keep the
# scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside scan shift.
set_case_analysis 0 [get_ports scan_clk]

# The rate mux passes one clock: the enable flop of the live side holds its AND gate
# open and the other enable holds its gate shut, so only one clock reaches the port
# registers and the mux output is never timed as a mix of both.
set_case_analysis [expr {$port_clock eq "clk_pf"}] [get_pins *.u_full_enable/QN]
set_case_analysis [expr {$port_clock eq "clk_ph"}] [get_pins *.u_half_enable/QN]

# The clock arc of the stopped side's AND gate is disabled as well. OpenSTA's clock
# network ignores case analysis, so without this check_setup would find both port
# clocks on every port register.
set stopped_gate [expr {$port_clock eq "clk_pf" ? "u_half_gate" : "u_full_gate"}]
set_disable_timing -from A -to Y [get_cells *.$stopped_gate]

# ENVIRONMENT
# The partition's timing views are written with set_driving_cell switched off,
# because write_timing_model would count the clock pins' driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# PCS INTERFACE
# The PHY launches and captures on the port clock as it reaches our pin, and our
# registers see that clock up to 420 ps later. The PCS delays therefore name the
# clock alone and start at its ideal edge at the pin, at every corner. The
# earliest input change then lies a whole insertion before the capturing edge,
# which hold repair pays for with delay on each input, and an output keeps what
# the insertion leaves of its budget.
set pcs_inputs [get_ports {pcs_tx_ready pcs_rx_valid pcs_rx_data pcs_rx_sop pcs_rx_eop pcs_rx_len}]
set pcs_outputs [get_ports {pcs_tx_valid pcs_tx_data pcs_tx_sop pcs_tx_eop pcs_tx_len pcs_rx_ready}]
set_input_delay -clock $port_clock -max $pcs_budget $pcs_inputs
set_input_delay -clock $port_clock -min 0 $pcs_inputs
set_output_delay -clock $port_clock -max $pcs_budget $pcs_outputs
set_output_delay -clock $port_clock -min 0 $pcs_outputs

# CORE INTERFACE
# The top and the partition share one clk_core cycle on every core-side path. The
# transmit beat leaves the top's staging register through the in-order select
# and reaches its bit in every TX FIFO entry. Only core_tx_valid also waits for
# the decision on core_tx_free, and it reaches just the write pointer. The switch core's 440 ps reaches the partition after the top's
# pass-through wire. Registered outputs must leave within 250 ps, and core_tx_free
# within 300 ps of its synchronizer, because the top decides core_tx_valid from it
# in the same cycle.
set core_clock [at_mean_arrival clk_core]
set core_tx_valid [get_ports core_tx_valid]
set core_tx_beat [get_ports {core_tx_data core_tx_sop core_tx_eop core_tx_len core_tx_seq core_tx_tc
  core_tx_abort}]
set core_rx_inputs [get_ports {core_rx_ready core_rx_credit_valid core_rx_credit_tc core_rx_credit_beats}]
set core_outputs [get_ports {core_rx_valid core_rx_data core_rx_sop core_rx_eop core_rx_len core_rx_tc
  core_rx_err core_ack_seq core_nack_valid core_nack_seq core_credit_ret core_link_init core_link_up
  core_rate_req core_rate_half core_clk_is_half core_tx_idle core_evt_crc core_evt_drop}]
set core_free [get_ports core_tx_free]
set_input_delay {*}$core_clock -max 700 $core_tx_valid
set_input_delay {*}$core_clock -max 500 $core_tx_beat
set_input_delay {*}$core_clock -max 600 $core_rx_inputs
# Minimum input delays. core_tx_valid, the beat fields and core_rx_ready leave
# registers of the top (the staging entries, the receive boundary buffer's ready
# flop) and reach the pin no earlier than that register's clock-to-output at FF,
# about 37 ps for SDFHx1 with the early derate: the partition counts 25 ps of it.
# The top times its side of each of these paths against the hold arcs of the
# partition's timing view, so the top's sign-off binds this figure. The credit
# inputs pass straight from the switch-core pins and keep 0.
set core_registered_inputs [concat $core_tx_valid $core_tx_beat [get_ports core_rx_ready]]
set core_passed_inputs [get_ports {core_rx_credit_valid core_rx_credit_tc core_rx_credit_beats}]
set_input_delay {*}$core_clock -min 25 $core_registered_inputs
set_input_delay {*}$core_clock -min 0 $core_passed_inputs
set_output_delay {*}$core_clock -max 639 $core_outputs
set_output_delay {*}$core_clock -max 589 $core_free
set_output_delay {*}$core_clock -min 0 [concat $core_outputs $core_free]

# SCAN PORTS
# Chains 0 to 2 run on the clk_core tree and chains 3 to 7 on the port clock tree.
# Their ports carry no functional data and get half of their tree's period.
set port_half_period [expr {[get_property [get_clocks $port_clock] period] / 2}]
set port_tree_clock [at_mean_arrival $port_clock]
set core_scan_in [get_ports {scan_in0 scan_in1 scan_in2}]
set core_scan_out [get_ports {scan_out0 scan_out1 scan_out2}]
set port_scan_in [get_ports {scan_in3 scan_in4 scan_in5 scan_in6 scan_in7}]
set port_scan_out [get_ports {scan_out3 scan_out4 scan_out5 scan_out6 scan_out7}]
set_input_delay {*}$core_clock -max 444 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 444 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$port_tree_clock -max $port_half_period $port_scan_in
set_input_delay {*}$port_tree_clock -min 0 $port_scan_in
set_output_delay {*}$port_tree_clock -max $port_half_period $port_scan_out
set_output_delay {*}$port_tree_clock -min 0 $port_scan_out

# ASYNCHRONOUS PINS
# Their delays only name a launching side. The bound on each path is set below.
set phy_async [get_ports {rst_port_n pcs_rate_req pcs_rate_half}]
set core_async [get_ports {rst_core_n core_clk_half core_rate_ack}]
set_input_delay {*}$port_tree_clock 0 $phy_async
set_input_delay {*}$core_clock 0 $core_async
set_output_delay {*}$port_tree_clock 0 [get_ports pcs_rate_ack]

# The resets assert asynchronously and are released through reset synchronizers, and
# pcs_rate_req, pcs_rate_half and core_clk_half enter two-flop synchronizers, as
# rst_port_n also does on clk_core for the restart tag. Each
# path is bounded to one core period, so that the bits of a request reach their
# synchronizers together, and has no hold check.
set_max_delay 888.889 -ignore_clock_latency -from [concat $phy_async $core_async]
set_false_path -hold -from [concat $phy_async $core_async]

# core_rate_ack leaves as pcs_rate_ack to a synchronizer in the PHY, bounded like the
# inputs above and without a hold check.
set_max_delay 888.889 -ignore_clock_latency -to [get_ports pcs_rate_ack]
set_false_path -hold -to [get_ports pcs_rate_ack]

# CLOCK-DOMAIN CROSSINGS
# Every path between clk_core and the port clock ends in a synchronizer or in data
# that a synchronized pointer or toggle qualifies (FIFO words, held handshake data).
# Each is bounded to the shorter period, clk_core's, and has no hold check.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_pf clk_ph}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_pf clk_ph}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_pf clk_ph}]
set_false_path -hold -from [get_clocks {clk_pf clk_ph}] -to [get_clocks clk_core]
