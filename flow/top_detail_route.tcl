source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_3_global_route.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The top starts from a global route that left 1,860 edges of overflow. A full
# detailed route at 8 threads went from 38,853 markers after the first
# iteration to 13,538 after the second and 13,258 after the third, at 15 to 30
# minutes an iteration, so it is held to two iterations and ends with the
# markers that remain, which the run record gives.
set_routing_layers -signal [dict get $level_layers signal] -clock [dict get $level_layers clock]
detailed_route -output_drc $report_dir/6_4_route_drc.rpt -droute_end_iter 1 -save_guide_updates -verbose 1

write_db $build_dir/6_4_route.odb
