name,figure,value
ulfh_lane,bench_columns,4
ulfh_lane,bench_lane_latency,7
ulfh_lane,bench_peak_cycles,209671
ulfh_lane,bench_peak_end_ns,171380
ulfh_lane,bench_peak_prbs,69888
ulfh_lane,bench_peak_start_ns,706.552
ulfh_lane,bench_prb_cycles,3
ulfh_lane,cell_area_um2,3049.57
ulfh_lane,compress_cycles_per_prb_x_columns,12
ulfh_lane,core_area_um2,10869
ulfh_lane,die_area_um2,11329
ulfh_lane,excepted_endpoints,0
ulfh_lane,exceptions,4
ulfh_lane,hold_slack_ns,0.018363
ulfh_lane,period_ns,0.8138
ulfh_lane,power_mw,56.6446
ulfh_lane,setup_slack_ns,0.060456
ulfh_lane,synth_cells,14330
ulfh_lane,timed_endpoints,35089
ulfh_lane,wire_length_um,194680
ulfh_top,bench_columns,4
ulfh_top,bench_full_load_pct,89.3
ulfh_top,bench_lane_latency,8
ulfh_top,bench_prb_cycles,3
ulfh_top,cell_area_um2,14893.1
ulfh_top,core_area_um2,98495.8
ulfh_top,die_area_um2,100000
ulfh_top,excepted_endpoints,44548
ulfh_top,exceptions,14
ulfh_top,hold_slack_ns,0.011984
ulfh_top,max_delays_ns,10.8138
ulfh_top,period_ns,0.8138
ulfh_top,power_mw,340.772
ulfh_top,setup_slack_ns,0.033404
ulfh_top,synth_cells,57465
ulfh_top,timed_endpoints,163683
ulfh_top,wire_length_um,902253
