name,figure,value
edc_lane,bench_cycles,3217
edc_lane,bench_latency_lane_cycles,10
edc_lane,cell_area_um2,5196.81
edc_lane,core_area_um2,9761.37
edc_lane,die_area_um2,10215.8
edc_lane,excepted_endpoints,142
edc_lane,exceptions,24
edc_lane,hold_slack_ns,0.009065
edc_lane,max_delays_ns,0.6
edc_lane,period_ns,0.888
edc_lane,power_mw,46.4854
edc_lane,setup_slack_ns,0.047585
edc_lane,synth_cells,22476
edc_lane,timed_endpoints,32616
edc_lane,wire_length_um,150995
edc_lane_8gbd,bench_cycles,3217
edc_lane_8gbd,bench_latency_lane_cycles,10
edc_lane_8gbd,cell_area_um2,5196.81
edc_lane_8gbd,core_area_um2,9761.37
edc_lane_8gbd,die_area_um2,10215.8
edc_lane_8gbd,excepted_endpoints,142
edc_lane_8gbd,exceptions,24
edc_lane_8gbd,hold_slack_ns,0.009065
edc_lane_8gbd,max_delays_ns,0.6
edc_lane_8gbd,period_ns,1
edc_lane_8gbd,power_mw,41.8736
edc_lane_8gbd,setup_slack_ns,0.087585
edc_lane_8gbd,synth_cells,22476
edc_lane_8gbd,timed_endpoints,32616
edc_lane_8gbd,wire_length_um,150995
lowari_edc,bench_latency_lane0_cycles,27
lowari_edc,bench_latency_lane1_cycles,27
lowari_edc,bench_latency_lane2_cycles,27
lowari_edc,bench_latency_lane3_cycles,27
lowari_edc,bench_symbols_per_lane_cycle,8
lowari_edc,bench_workload_end_ns,6150
lowari_edc,bench_workload_start_ns,2598
lowari_edc,cell_area_um2,2345.28
lowari_edc,core_area_um2,158946
lowari_edc,die_area_um2,161749
lowari_edc,excepted_endpoints,90
lowari_edc,exceptions,17
lowari_edc,hold_slack_ns,0.012193
lowari_edc,max_delays_ns,0.6
lowari_edc,multicycles,3
lowari_edc,period_ns,0.888
lowari_edc,power_mw,233.682
lowari_edc,setup_slack_ns,0.017768
lowari_edc,synth_cells,9684
lowari_edc,timed_endpoints,13762
lowari_edc,wire_length_um,180532
lowari_edc_8gbd,bench_latency_lane0_cycles,27
lowari_edc_8gbd,bench_latency_lane1_cycles,27
lowari_edc_8gbd,bench_latency_lane2_cycles,27
lowari_edc_8gbd,bench_latency_lane3_cycles,27
lowari_edc_8gbd,bench_symbols_per_lane_cycle,8
lowari_edc_8gbd,bench_workload_end_ns,6926
lowari_edc_8gbd,bench_workload_start_ns,2926
lowari_edc_8gbd,cell_area_um2,2345.28
lowari_edc_8gbd,core_area_um2,158946
lowari_edc_8gbd,die_area_um2,161749
lowari_edc_8gbd,excepted_endpoints,90
lowari_edc_8gbd,exceptions,17
lowari_edc_8gbd,hold_slack_ns,0.012193
lowari_edc_8gbd,max_delays_ns,0.6
lowari_edc_8gbd,multicycles,3
lowari_edc_8gbd,period_ns,1
lowari_edc_8gbd,power_mw,211.839
lowari_edc_8gbd,setup_slack_ns,0.084392
lowari_edc_8gbd,synth_cells,9684
lowari_edc_8gbd,timed_endpoints,13762
lowari_edc_8gbd,wire_length_um,180532
