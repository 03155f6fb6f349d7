name,figure,value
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
