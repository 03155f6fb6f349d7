name,figure,value
koel_lze,bench_lane_end_ns,6222
koel_lze,bench_lane_start_ns,4290
koel_lze,bench_load_cycles,655
koel_lze,bench_peak_end_ns,6222
koel_lze,bench_peak_records_open,3
koel_lze,bench_peak_start_ns,5725
koel_lze,bench_phrase_cycles,2136
koel_lze,bench_record_cycles,2144
koel_lze,bench_two_positions_cycles,2123
koel_lze,bench_two_positions_groups,2048
koel_lze,cell_area_um2,4014.53
koel_lze,core_area_um2,214427
koel_lze,die_area_um2,214691
koel_lze,excepted_endpoints,378
koel_lze,exceptions,11
koel_lze,hold_slack_ns,0.017497
koel_lze,max_delays_ns,10.909
koel_lze,period_ns,0.909
koel_lze,power_mw,333.024
koel_lze,setup_slack_ns,0.008113
koel_lze,synth_cells,15283
koel_lze,timed_endpoints,37779
koel_lze,wire_length_um,1.16373e+06
lze_lane,bench_lane_end_ns,6222
lze_lane,bench_lane_start_ns,4290
lze_lane,bench_load_cycles,655
lze_lane,bench_peak_end_ns,6222
lze_lane,bench_peak_records_open,3
lze_lane,bench_peak_start_ns,5725
lze_lane,bench_phrase_cycles,2136
lze_lane,bench_record_cycles,2144
lze_lane,bench_two_positions_cycles,2123
lze_lane,bench_two_positions_groups,2048
lze_lane,cell_area_um2,6892.88
lze_lane,core_area_um2,29261
lze_lane,die_area_um2,29345.5
lze_lane,excepted_endpoints,0
lze_lane,exceptions,3
lze_lane,hold_slack_ns,0.014632
lze_lane,period_ns,0.909
lze_lane,power_mw,58.4084
lze_lane,setup_slack_ns,0.024261
lze_lane,synth_cells,31245
lze_lane,timed_endpoints,64639
lze_lane,wire_length_um,371263
