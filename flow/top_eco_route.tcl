source [file join [file dirname [info script]] common.tcl]

# The top ECO's route: every signal net of the repaired and legalized top
# (6_eco_placed.odb, written by top_eco.tcl) is routed again with the top's own
# global and detailed route settings, then filled and extracted. An incremental
# route that kept the unchanged nets' wires stalled at 7,036 markers over 64
# iterations in run top-eco-2.
set corners {ss tt ff}

read_corners $corners
read_macro_libraries $corners
read_db $build_dir/6_eco_placed.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use

# UNROUTE
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "nets unrouted: $unrouted"

# GLOBAL ROUTE
# The top's settings (flow/top_global_route.tcl): its layer adjustments, no
# non-default rule on the clock nets, and twenty congestion iterations.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-[dict get $level_layers top] 0.1
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $report_dir/6_eco_congestion.rpt -verbose
write_db $build_dir/6_eco_global_route.odb

# DETAILED ROUTE
# The route runs to convergence, as the top's own route does.
set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]
detailed_route -output_drc $report_dir/6_eco_route_drc.rpt -save_guide_updates -verbose 1
write_db $build_dir/6_eco_routed.odb

# FILL
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set path $report_dir/6_eco_final.rpt
report_worst_slack -max -digits 1 > $path
report_worst_slack -min -digits 1 >> $path
report_tns -digits 1 >> $path
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -digits 1 >> $path
  report_checks -path_delay min -scenes $corner -digits 1 >> $path
}
report_checks -path_delay max -scenes ss -group_path_count 60 -format end -digits 1 > $report_dir/6_eco_final_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 60 -format end -digits 1 >> $report_dir/6_eco_final_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_final_electrical.rpt
