source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_3_global_route.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
set top_layer [dict get $level_layers top]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $report_dir/6_4_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

write_db $build_dir/6_4_route.odb
