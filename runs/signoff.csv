name,figure,value
lze_lane,bench_lane_end_ns,6214
lze_lane,bench_lane_start_ns,4282
lze_lane,bench_load_cycles,655
lze_lane,bench_peak_end_ns,6214
lze_lane,bench_peak_records_open,3
lze_lane,bench_peak_start_ns,5125
lze_lane,bench_phrase_cycles,2136
lze_lane,bench_record_cycles,2144
lze_lane,bench_two_positions_cycles,2123
lze_lane,bench_two_positions_groups,2048
lze_lane,cell_area_um2,6619.64
lze_lane,core_area_um2,27631.5
lze_lane,die_area_um2,27713.7
lze_lane,excepted_endpoints,0
lze_lane,exceptions,3
lze_lane,hold_slack_ns,0.008316
lze_lane,period_ns,0.909
lze_lane,power_mw,58.3893
lze_lane,setup_slack_ns,0.022379
lze_lane,synth_cells,31245
lze_lane,timed_endpoints,64639
lze_lane,wire_length_um,381388
