source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_corners {ss ff}
read_macro_libraries {ss ff}
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "6_3_repaired.odb"}]
read_db $build_dir/$source_db
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc
set_layer_parasitics
set_layout_dont_use

# ELECTRICAL REPAIR
# Without it, run top-route-1 reached sign-off with 2,778 pins over the slew
# limit and its worst setup path through an unbuffered 69 fF net. On
# global-route parasitics the repair routes each changed net again at once,
# and with overflow left at the channel mouths one pass had not finished after
# 30 minutes (run top-route-3), so it runs on placement parasitics ahead of the
# route, with twice the margins to cover the route's detours. The test
# controls are held by case analysis in this mode, and repair_design passes
# over such nets unless it is lifted.
estimate_parasitics -placement
set test_controls [get_ports {scan_en scan_mode scan_clk}]
unset_case_analysis $test_controls
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
join_regions $block
detailed_placement -max_displacement {60 60}
check_placement -verbose

# GLOBAL ROUTE
# The adjustments are the partition's. A first global route of the placement
# with no extra iterations left 7,513 edges of overflow at the foot of the macro
# row. After the tree and hold repair an extra iteration takes about two
# minutes, so the router gets ten, and the overflow that remains goes on to
# the detailed router and into the run record.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-[dict get $level_layers top] 0.1
# With overflow left after its iterations, the router takes the tree's
# non-default rule off one clock net at a time and runs ten more each time, so
# the rules are taken off every clock net first.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# The final route takes twenty iterations, which clear the overflow that ten
# left (51 edges in run top-gr-7). The detours cost about 55 ps of setup, and
# the repair on the route's own parasitics below wins it back (run top-gr-8).
# The first route estimate keeps ten, as make gives it.
set gr_iterations [expr {[info exists ::env(GR_ITERATIONS)] ? $::env(GR_ITERATIONS) : 20}]
global_route -congestion_iterations $gr_iterations -allow_congestion \
  -congestion_report_file $report_dir/6_3_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# The repair sessions before this route read a route estimate, and each net
# that they change falls back to a placement estimate. Some of those nets
# then detour in this route and reach 350 to 530 ps of slew at the bank
# channels' row select, -143.0 ps in all (run top-gr-8). Here the repair
# reads this route's own parasitics and reroutes what it changes. With no
# overflow left the incremental router keeps up, where run top-route-3 had
# not finished one pass in 30 minutes with 554 edges.
if {![info exists ::env(ROUTE_ESTIMATE)]} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 80
  global_route -start_incremental
  join_regions $block
  detailed_placement -max_displacement {60 60}
  global_route -end_incremental
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_utilization 85
  repair_timing -hold -hold_margin 5 -max_utilization 85 -max_buffer_percent 5
  global_route -start_incremental
  join_regions $block
  detailed_placement -max_displacement {60 60}
  check_placement -verbose
  global_route -end_incremental
}
write_guides $build_dir/6_3_global_route.guide

# ROUTE ESTIMATE FOR SETUP REPAIR
# The first route of the hold-repaired database only gives its parasitics to
# the repair stage, flow/top_route_repair.tcl. The repair runs in a session
# of its own, because repair with the router following each change took
# 17 minutes for one of 262 endpoints.
if {[info exists ::env(ROUTE_ESTIMATE)]} {
  estimate_parasitics -global_routing -spef_file $build_dir/6_3_route_estimate.spef
  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_db $build_dir/6_3_route_estimate.odb
  exit
}

global_connect
check_supplies

# TIMING ON ROUTED ESTIMATES
# The estimate is also written out, one SPEF per corner loaded, for the ECO's
# repair (flow/top_eco.tcl), which starts from this database.
estimate_parasitics -global_routing -spef_file $build_dir/6_3_global_route.spef
set timing_report $report_dir/6_3_global_route.rpt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_3_global_route_electrical.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $report_dir/6_3_setup_ends.rpt
report_checks -path_delay max -group_path_count 12 -fields {fanout cap slew input_pins} -digits 1 > $report_dir/6_3_setup_paths.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $report_dir/6_3_hold_ends.rpt

source [file join [file dirname [info script]] clock_latency.tcl]
write_clock_latency $report_dir/6_3_global_route_clock_latency.txt \
  "clock arrivals by group after global route (global-route parasitics)" \
  [partition_mean_insertion $build_dir/views/llr_port_func_full_ss.lib]

write_db $build_dir/6_3_global_route.odb
