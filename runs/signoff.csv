name,figure,value
edc_lane,bench_cycles,3217.0
edc_lane,bench_latency_lane_cycles,10.0
edc_lane,cell_area_um2,5096.03076
edc_lane,core_area_um2,9761.36832
edc_lane,die_area_um2,10215.79776
edc_lane,excepted_endpoints,142
edc_lane,exceptions,24
edc_lane,hold_slack_ns,0.005857
edc_lane,max_delays_ns,0.6
edc_lane,period_ns,1.0
edc_lane,power_mw,41.255214208858874
edc_lane,setup_slack_ns,0.039302
edc_lane,synth_cells,22214
edc_lane,timed_endpoints,32616
edc_lane,wire_length_um,149867.545
lowari_edc,bench_latency_lane0_cycles,27.0
lowari_edc,bench_latency_lane1_cycles,27.0
lowari_edc,bench_latency_lane2_cycles,27.0
lowari_edc,bench_latency_lane3_cycles,27.0
lowari_edc,bench_symbols_per_lane_cycle,8.0
lowari_edc,bench_workload_end_ns,6926.0
lowari_edc,bench_workload_start_ns,2926.0
lowari_edc,cell_area_um2,2302.60482
lowari_edc,core_area_um2,158946.02784
lowari_edc,die_area_um2,161748.88704
lowari_edc,excepted_endpoints,74
lowari_edc,exceptions,15
lowari_edc,hold_slack_ns,0.009168
lowari_edc,max_delays_ns,0.6
lowari_edc,period_ns,1.0
lowari_edc,power_mw,208.88472562171984
lowari_edc,setup_slack_ns,0.008031
lowari_edc,synth_cells,9366
lowari_edc,timed_endpoints,13750
lowari_edc,wire_length_um,197507.506
