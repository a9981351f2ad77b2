name,figure,value
edc_lane,bench_cycles,3217
edc_lane,bench_latency_lane_cycles,10
edc_lane,cell_area_um2,5138.95
edc_lane,core_area_um2,9761.37
edc_lane,die_area_um2,10215.8
edc_lane,excepted_endpoints,142
edc_lane,exceptions,24
edc_lane,hold_slack_ns,0.009495
edc_lane,max_delays_ns,0.6
edc_lane,period_ns,1
edc_lane,power_mw,41.5178
edc_lane,setup_slack_ns,0.051051
edc_lane,synth_cells,22214
edc_lane,timed_endpoints,32616
edc_lane,wire_length_um,149755
lowari_edc,bench_latency_lane0_cycles,27
lowari_edc,bench_latency_lane1_cycles,27
lowari_edc,bench_latency_lane2_cycles,27
lowari_edc,bench_latency_lane3_cycles,27
lowari_edc,bench_symbols_per_lane_cycle,8
lowari_edc,bench_workload_end_ns,6926
lowari_edc,bench_workload_start_ns,2926
lowari_edc,cell_area_um2,2390.54
lowari_edc,core_area_um2,158946
lowari_edc,die_area_um2,161749
lowari_edc,excepted_endpoints,90
lowari_edc,exceptions,17
lowari_edc,hold_slack_ns,0.01202
lowari_edc,max_delays_ns,0.6
lowari_edc,multicycles,3
lowari_edc,period_ns,1
lowari_edc,power_mw,209.748
lowari_edc,setup_slack_ns,0.033303
lowari_edc,synth_cells,9355
lowari_edc,timed_endpoints,13750
lowari_edc,wire_length_um,199595
lowari_edc_eco2,bench_latency_lane0_cycles,27
lowari_edc_eco2,bench_latency_lane1_cycles,27
lowari_edc_eco2,bench_latency_lane2_cycles,27
lowari_edc_eco2,bench_latency_lane3_cycles,27
lowari_edc_eco2,bench_symbols_per_lane_cycle,8
lowari_edc_eco2,bench_workload_end_ns,6926
lowari_edc_eco2,bench_workload_start_ns,2926
lowari_edc_eco2,cell_area_um2,2390.54
lowari_edc_eco2,core_area_um2,158946
lowari_edc_eco2,die_area_um2,161749
lowari_edc_eco2,excepted_endpoints,90
lowari_edc_eco2,exceptions,17
lowari_edc_eco2,hold_slack_ns,0.01202
lowari_edc_eco2,max_delays_ns,0.6
lowari_edc_eco2,multicycles,3
lowari_edc_eco2,period_ns,1
lowari_edc_eco2,power_mw,209.75
lowari_edc_eco2,setup_slack_ns,0.033246
lowari_edc_eco2,synth_cells,9398
lowari_edc_eco2,timed_endpoints,13754
lowari_edc_eco2,wire_length_um,199786
lowari_edc_eco3,bench_latency_lane0_cycles,27
lowari_edc_eco3,bench_latency_lane1_cycles,27
lowari_edc_eco3,bench_latency_lane2_cycles,27
lowari_edc_eco3,bench_latency_lane3_cycles,27
lowari_edc_eco3,bench_symbols_per_lane_cycle,8
lowari_edc_eco3,bench_workload_end_ns,6926
lowari_edc_eco3,bench_workload_start_ns,2926
lowari_edc_eco3,cell_area_um2,2390.54
lowari_edc_eco3,core_area_um2,158946
lowari_edc_eco3,die_area_um2,161749
lowari_edc_eco3,excepted_endpoints,90
lowari_edc_eco3,exceptions,17
lowari_edc_eco3,hold_slack_ns,0.01202
lowari_edc_eco3,max_delays_ns,0.6
lowari_edc_eco3,multicycles,3
lowari_edc_eco3,period_ns,1
lowari_edc_eco3,power_mw,209.75
lowari_edc_eco3,setup_slack_ns,0.033298
lowari_edc_eco3,synth_cells,9398
lowari_edc_eco3,timed_endpoints,13754
lowari_edc_eco3,wire_length_um,199794
