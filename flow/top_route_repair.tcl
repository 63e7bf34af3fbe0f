source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] regions.tcl]

# Setup and hold repair on the parasitics of the first global route. The tree
# stage repairs on placement parasitics, which missed the long runs from the
# north band to the far banks and to the partitions' beat pins: -116.4 ps on
# the route estimate of run top-route-5, with a BUFx2 stage of 176 ps, where
# the tree stage had read -7.5 ps (top-gr-4). The parasitics are read before
# the SDC, so that the reference registers of the port budgets are picked on
# them. Nets that the repair changes fall back to placement estimates.
read_corners {ss ff}
read_macro_libraries {ss ff}
read_db $build_dir/6_3_route_estimate.odb
set block [ord::get_db_block]

set_layer_parasitics
set_layout_dont_use
# With several corners loaded the estimate is written once a corner, with the
# corner's name added to the file name.
foreach corner {ss ff} {
  set spef [lindex [glob -nocomplain $build_dir/6_3_route_estimate*$corner*.spef] 0]
  if {$spef eq ""} {
    error "no route estimate for corner $corner in $build_dir"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc_strict $sdc_dir/${level}_func_full.sdc

set timing_report $report_dir/6_3_route_repair.rpt
puts $timing_report
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

repair_timing -setup -skip_pin_swap -repair_tns 100 -max_utilization 60
repair_timing -hold -hold_margin 5 -max_utilization 85 -max_buffer_percent 5

join_regions $block
detailed_placement -max_displacement {60 60}
check_placement -verbose

report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report

write_db $build_dir/6_3_repaired.odb
