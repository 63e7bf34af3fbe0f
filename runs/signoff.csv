name,figure,value
llr_port,bench_cycles,5237
llr_port,bench_gbps_half_min,81
llr_port,bench_gbps_min,200
llr_port,bench_rescale_cycles,25
llr_port,cell_area_um2,7614.73
llr_port,core_area_um2,11799.3
llr_port,die_area_um2,12299.7
llr_port,excepted_endpoints,4336
llr_port,exceptions,16
llr_port,hold_slack_ns,-0.021095
llr_port,max_delays_ns,0.888889
llr_port,period_ns,0.888889
llr_port,power_mw,15.7145
llr_port,setup_slack_ns,-0.059069
llr_port,synth_cells,37236
llr_port,timed_endpoints,74442
llr_port,wire_length_um,286027
