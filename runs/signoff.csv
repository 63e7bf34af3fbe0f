name,figure,value
llr_port,bench_cycles,5350
llr_port,bench_gbps_half_min,100
llr_port,bench_gbps_min,199
llr_port,bench_rescale_cycles,26
llr_port,cell_area_um2,7759.3
llr_port,core_area_um2,13122
llr_port,die_area_um2,13659.1
llr_port,excepted_endpoints,4404
llr_port,exceptions,17
llr_port,hold_slack_ns,-0.007751
llr_port,max_delays_ns,0.888889
llr_port,period_ns,0.888889
llr_port,power_mw,16.204
llr_port,setup_slack_ns,-0.003815
llr_port,synth_cells,37615
llr_port,timed_endpoints,65846
llr_port,wire_length_um,298549
llr_port_eco,bench_cycles,5350
llr_port_eco,bench_gbps_half_min,100
llr_port_eco,bench_gbps_min,199
llr_port_eco,bench_rescale_cycles,26
llr_port_eco,cell_area_um2,7759.3
llr_port_eco,core_area_um2,13122
llr_port_eco,die_area_um2,13659.1
llr_port_eco,excepted_endpoints,4404
llr_port_eco,exceptions,17
llr_port_eco,hold_slack_ns,-0.007751
llr_port_eco,max_delays_ns,0.888889
llr_port_eco,period_ns,0.888889
llr_port_eco,power_mw,16.2048
llr_port_eco,setup_slack_ns,0.00022
llr_port_eco,synth_cells,37615
llr_port_eco,timed_endpoints,65846
llr_port_eco,wire_length_um,298549
llr_top,bench_cycles,5350
llr_top,bench_gbps_half_min,100
llr_top,bench_gbps_min,199
llr_top,bench_rescale_cycles,26
llr_top,cell_area_um2,12524.1
llr_top,core_area_um2,143255
llr_top,die_area_um2,149899
llr_top,excepted_endpoints,368
llr_top,exceptions,17
llr_top,hold_slack_ns,-0.009319
llr_top,max_delays_ns,0.888889
llr_top,period_ns,0.888889
llr_top,power_mw,216.33
llr_top,setup_slack_ns,-0.093939
llr_top,synth_cells,61707
llr_top,timed_endpoints,73537
llr_top,wire_length_um,1.96879e+06
llr_top_eco,bench_cycles,5350
llr_top_eco,bench_gbps_half_min,100
llr_top_eco,bench_gbps_min,199
llr_top_eco,bench_rescale_cycles,26
llr_top_eco,cell_area_um2,12364.4
llr_top_eco,core_area_um2,143255
llr_top_eco,die_area_um2,149899
llr_top_eco,excepted_endpoints,370
llr_top_eco,exceptions,18
llr_top_eco,hold_slack_ns,-0.005156
llr_top_eco,max_delays_ns,3.57778
llr_top_eco,period_ns,0.888889
llr_top_eco,power_mw,216.099
llr_top_eco,setup_slack_ns,-0.02627
llr_top_eco,synth_cells,60714
llr_top_eco,timed_endpoints,73305
llr_top_eco,wire_length_um,1.95078e+06
