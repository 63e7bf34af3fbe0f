source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_3_global_route.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The route runs to convergence. The global route must leave no overflow first
# (top-route-2 held the router to two iterations after 1,860 edges of overflow
# and ended with 7,439 markers).
set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]
detailed_route -output_drc $report_dir/6_4_route_drc.rpt -save_guide_updates -verbose 1

write_db $build_dir/6_4_route.odb
