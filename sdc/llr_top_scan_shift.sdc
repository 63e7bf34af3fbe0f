# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Every test mux, the top's and the partitions', passes scan_clk, and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops the functional clocks during shift. Flops that are on no chain
# (the partitions' rate-mux flops) then hold their state instead of being clocked by
# no defined clock.
set functional_clocks [get_ports {clk_core hclk clk_pf* clk_ph*}]
set_case_analysis 0 $functional_clocks

# ENVIRONMENT
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $functional_clocks} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# TESTER INTERFACE
# Every pin is driven and sampled by the tester on scan_clk, which leaves 2 ns on
# each side for the scan wiring across the top.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 2000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
