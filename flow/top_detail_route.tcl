source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_3_global_route.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]
# The top starts from an overflowed global route, so its detailed route is held
# to two iterations and ends with the markers that remain, which the run record
# gives. The partition's first iteration alone took ten minutes.
detailed_route -output_drc $report_dir/6_4_route_drc.rpt -droute_end_iter 2 -save_guide_updates -verbose 1

write_db $build_dir/6_4_route.odb
