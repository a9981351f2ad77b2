name,figure,value
edc_lane,all_levels_cells,22204
edc_lane,bench_cycles,3217.0
edc_lane,bench_latency_lane_cycles,10.0
edc_lane,bench_max_cycles,18966.0
edc_lane,bench_max_latency_lane_cycles,10.0
edc_lane,bench_min_cycles,597.0
edc_lane,bench_min_latency_lane_cycles,10.0
edc_lane,branches_percent,100.0
edc_lane,cell_area_um2,5096.03076
edc_lane,clock_arrival_core_clk_func_FF_ns,0.08599747642079807
edc_lane,clock_arrival_core_clk_func_SS_ns,0.14086118258766625
edc_lane,clock_arrival_core_clk_func_TT_ns,0.10517672672309553
edc_lane,clock_arrival_lane_clk_func_FF_ns,0.11463462664611936
edc_lane,clock_arrival_lane_clk_func_SS_ns,0.18265907004763238
edc_lane,clock_arrival_lane_clk_func_TT_ns,0.13795018198374895
edc_lane,clock_arrival_scan_clk_shift_FF_ns,0.13867897451349653
edc_lane,clock_arrival_scan_clk_shift_SS_ns,0.23492139284369115
edc_lane,clock_arrival_scan_clk_shift_TT_ns,0.1720531467671061
edc_lane,clock_latency_ns,0.23492139284369115
edc_lane,clock_power_mw,2.7302637465140833
edc_lane,clock_skew_ns,0.04582799999999998
edc_lane,clock_slew_ps,31.372999999999998
edc_lane,combinational_power_mw,4.890017354913771
edc_lane,control_mutants_percent,100.0
edc_lane,core_area_um2,9761.36832
edc_lane,core_height_um,71.28
edc_lane,core_width_um,136.944
edc_lane,crossings,765
edc_lane,die_area_um2,10215.79776
edc_lane,die_height_um,73.44
edc_lane,die_width_um,139.104
edc_lane,drc_stock_markers,24517
edc_lane,drc_violations,0
edc_lane,excepted_endpoints,142
edc_lane,exceptions,24
edc_lane,hold_slack_func_FF_ns,0.005857
edc_lane,hold_slack_func_SS_ns,0.01836
edc_lane,hold_slack_func_TT_ns,0.012675
edc_lane,hold_slack_ns,0.005857
edc_lane,hold_slack_shift_FF_ns,0.005857
edc_lane,hold_slack_shift_SS_ns,0.01836
edc_lane,hold_slack_shift_TT_ns,0.012675
edc_lane,internal_power_mw,30.846443787294024
edc_lane,ir_drop_mv,1.2729999999999686
edc_lane,ir_drop_pct,0.2020634920634871
edc_lane,leakage_power_mw,1.2501927977571583
edc_lane,lines_percent,100.0
edc_lane,logic_cells,22204
edc_lane,macro_area_um2,493.696
edc_lane,macro_power_mw,26.564065409824252
edc_lane,max_delays_ns,0.6
edc_lane,mutants_percent,96.66666666666667
edc_lane,pad_power_mw,0.0
edc_lane,period_core_clk_ns,1.0
edc_lane,period_lane_clk_ns,1.0
edc_lane,period_ns,1.0
edc_lane,placed_cells,25792
edc_lane,port_skew_ns,0.034353392843691155
edc_lane,power_mw,41.255214208858874
edc_lane,registers,7957
edc_lane,router_violations,0
edc_lane,rtl_simulation_s,1.4020000000000001
edc_lane,sequential_power_mw,7.070867697606786
edc_lane,setup_slack_func_FF_ns,0.15122
edc_lane,setup_slack_func_SS_ns,0.039302
edc_lane,setup_slack_func_TT_ns,0.110361
edc_lane,setup_slack_ns,0.039302
edc_lane,setup_slack_shift_FF_ns,1.618112
edc_lane,setup_slack_shift_SS_ns,1.30612
edc_lane,setup_slack_shift_TT_ns,1.507257
edc_lane,switching_power_mw,5.158577949285488
edc_lane,synth_cells,22214
edc_lane,timed_endpoints,32616
edc_lane,utilisation_pct,57.79340820939333
edc_lane,vias,244391
edc_lane,wire_capacitance_FF_pf,21.840843872739985
edc_lane,wire_capacitance_SS_pf,21.840843872739985
edc_lane,wire_capacitance_TT_pf,21.840843872739985
edc_lane,wire_length_M1_um,0.0
edc_lane,wire_length_M2_um,24497.241
edc_lane,wire_length_M3_um,47492.37
edc_lane,wire_length_M4_um,36553.074
edc_lane,wire_length_M5_um,24346.204
edc_lane,wire_length_M6_um,16978.656
edc_lane,wire_length_M7_um,0.0
edc_lane,wire_length_M8_um,0.0
edc_lane,wire_length_M9_um,0.0
edc_lane,wire_length_Pad_um,0.0
edc_lane,wire_length_um,149867.545
edc_lane,workload_energy_nj,132.697479013223
edc_lane,workload_ns,3216.502
lowari_edc,all_levels_cells,98173
lowari_edc,bench_latency_lane0_cycles,27.0
lowari_edc,bench_latency_lane1_cycles,27.0
lowari_edc,bench_latency_lane2_cycles,27.0
lowari_edc,bench_latency_lane3_cycles,27.0
lowari_edc,bench_max_latency_lane0_cycles,27.0
lowari_edc,bench_max_latency_lane1_cycles,27.0
lowari_edc,bench_max_latency_lane2_cycles,27.0
lowari_edc,bench_max_latency_lane3_cycles,27.0
lowari_edc,bench_max_symbols_per_lane_cycle,8.0
lowari_edc,bench_max_workload_end_ns,6926.0
lowari_edc,bench_max_workload_start_ns,2926.0
lowari_edc,bench_min_latency_lane0_cycles,27.0
lowari_edc,bench_min_latency_lane1_cycles,27.0
lowari_edc,bench_min_latency_lane2_cycles,27.0
lowari_edc,bench_min_latency_lane3_cycles,27.0
lowari_edc,bench_min_symbols_per_lane_cycle,8.0
lowari_edc,bench_min_workload_end_ns,6926.0
lowari_edc,bench_min_workload_start_ns,2926.0
lowari_edc,bench_symbols_per_lane_cycle,8.0
lowari_edc,bench_workload_end_ns,6926.0
lowari_edc,bench_workload_start_ns,2926.0
lowari_edc,branches_percent,100.0
lowari_edc,cell_area_um2,2302.60482
lowari_edc,clock_arrival_core_clk_func_FF_ns,0.1977265167498218
lowari_edc,clock_arrival_core_clk_func_SS_ns,0.3469033660014255
lowari_edc,clock_arrival_core_clk_func_TT_ns,0.25062394440484675
lowari_edc,clock_arrival_scan_clk_shift_FF_ns,0.1390731646471846
lowari_edc,clock_arrival_scan_clk_shift_SS_ns,0.23854160121168924
lowari_edc,clock_arrival_scan_clk_shift_TT_ns,0.1735689312188168
lowari_edc,clock_latency_ns,0.3469033660014255
lowari_edc,clock_power_mw,1.6120240850057144
lowari_edc,clock_skew_ns,0.029859999999999998
lowari_edc,clock_slew_ps,28.923000000000002
lowari_edc,combinational_power_mw,1.7284927677413278
lowari_edc,control_mutants_percent,100.0
lowari_edc,core_area_um2,158946.02784
lowari_edc,core_height_um,252.18
lowari_edc,core_width_um,630.288
lowari_edc,crossings,25
lowari_edc,die_area_um2,161748.88704
lowari_edc,die_height_um,254.88
lowari_edc,die_width_um,634.608
lowari_edc,drc_stock_markers,291246
lowari_edc,drc_violations,1209
lowari_edc,excepted_endpoints,74
lowari_edc,exceptions,15
lowari_edc,hold_slack_func_FF_ns,0.009168
lowari_edc,hold_slack_func_SS_ns,0.02634
lowari_edc,hold_slack_func_TT_ns,0.016353
lowari_edc,hold_slack_ns,0.009168
lowari_edc,hold_slack_shift_FF_ns,0.009168
lowari_edc,hold_slack_shift_SS_ns,0.02634
lowari_edc,hold_slack_shift_TT_ns,0.016353
lowari_edc,internal_power_mw,24.57861472601793
lowari_edc,ir_drop_mv,9.189
lowari_edc,ir_drop_pct,1.4585714285714284
lowari_edc,leakage_power_mw,1.5026735373828572
lowari_edc,lines_percent,100.0
lowari_edc,logic_cells,9357
lowari_edc,macro_area_um2,46481.11104
lowari_edc,macro_power_mw,203.60191911507712
lowari_edc,max_delays_ns,0.6
lowari_edc,mutants_percent,100.0
lowari_edc,pad_power_mw,0.0
lowari_edc,period_core_clk_ns,1.0
lowari_edc,period_lane_clk0_ns,1.0
lowari_edc,period_lane_clk1_ns,1.0
lowari_edc,period_lane_clk2_ns,1.0
lowari_edc,period_lane_clk3_ns,1.0
lowari_edc,period_ns,1.0
lowari_edc,placed_cells,14149
lowari_edc,port_skew_ns,0.012358164647184616
lowari_edc,power_mw,208.88472562171984
lowari_edc,registers,2798
lowari_edc,router_violations,0
lowari_edc,rtl_simulation_s,5.542
lowari_edc,sequential_power_mw,1.9422896538956458
lowari_edc,setup_slack_func_FF_ns,0.18161
lowari_edc,setup_slack_func_SS_ns,0.008031
lowari_edc,setup_slack_func_TT_ns,0.119417
lowari_edc,setup_slack_ns,0.008031
lowari_edc,setup_slack_shift_FF_ns,1.889131
lowari_edc,setup_slack_shift_SS_ns,1.789597
lowari_edc,setup_slack_shift_TT_ns,1.852523
lowari_edc,switching_power_mw,1.7825813308420075
lowari_edc,synth_cells,9366
lowari_edc,timed_endpoints,13750
lowari_edc,utilisation_pct,30.739938332516186
lowari_edc,vias,171329
lowari_edc,wire_capacitance_FF_pf,30.984889168520063
lowari_edc,wire_capacitance_SS_pf,30.984889168520063
lowari_edc,wire_capacitance_TT_pf,30.984889168520063
lowari_edc,wire_length_M1_um,0.0
lowari_edc,wire_length_M2_um,44293.234
lowari_edc,wire_length_M3_um,33571.668
lowari_edc,wire_length_M4_um,50065.804
lowari_edc,wire_length_M5_um,24977.204
lowari_edc,wire_length_M6_um,28595.244
lowari_edc,wire_length_M7_um,16004.352
lowari_edc,wire_length_M8_um,0.0
lowari_edc,wire_length_M9_um,0.0
lowari_edc,wire_length_Pad_um,0.0
lowari_edc,wire_length_um,197507.506
lowari_edc,workload_energy_nj,1491.7502680275122
lowari_edc,workload_ns,7141.5
