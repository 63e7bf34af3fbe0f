source [file join [file dirname [info script]] common.tcl]

read_corners {ss ff}
read_macro_libraries {ss ff}
read_db $build_dir/6_2_hold.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use

# GLOBAL ROUTE
# M2 and M3 carry the pin access and the short local nets, so they keep more
# room for the detailed router than the upper layers. With 0.45 on M2, 0.35 on
# M3 and 0.2 above, the partition overflowed at its PCS pins (312 edges, south
# edge x = 50 to 80 um), while the whole grid was used to only 36%.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-[dict get $level_layers top] 0.1
# The top's first global route still overflowed after ten minutes of its 50
# extra iterations, at about a minute each. The top therefore routes with ten
# iterations and goes on with the overflow, which the run record gives, and
# leaves the repair on routed estimates to the next pass.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/6_3_congestion.rpt -verbose

global_connect
check_supplies

estimate_parasitics -global_routing
set timing_report $report_dir/6_3_global_route.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

write_db $build_dir/6_3_global_route.odb
