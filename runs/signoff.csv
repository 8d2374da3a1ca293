name,figure,value
zdec,bench_cycles_per_block,115
zdec,cell_area_um2,11152.4
zdec,core_area_um2,126135
zdec,die_area_um2,204800
zdec,excepted_endpoints,253
zdec,exceptions,15
zdec,hold_slack_ns,0.00575
zdec,max_delays_ns,10.952
zdec,period_ns,0.952
zdec,power_mw,191.626
zdec,setup_slack_ns,0.104169
zdec,synth_cells,55805
zdec,timed_endpoints,67440
zdec,wire_length_um,752849
zdec_1200,bench_cycles_per_block,115
zdec_1200,cell_area_um2,11180.9
zdec_1200,core_area_um2,126135
zdec_1200,die_area_um2,204800
zdec_1200,excepted_endpoints,253
zdec_1200,exceptions,15
zdec_1200,hold_slack_ns,0.007239
zdec_1200,max_delays_ns,10.833
zdec_1200,period_ns,0.833
zdec_1200,power_mw,222.421
zdec_1200,setup_slack_ns,0.047918
zdec_1200,synth_cells,56267
zdec_1200,timed_endpoints,67440
zdec_1200,wire_length_um,779312
zdec_eco,bench_cycles_per_block,115
zdec_eco,cell_area_um2,11247.2
zdec_eco,core_area_um2,126135
zdec_eco,die_area_um2,204800
zdec_eco,eco_cells,2092
zdec_eco,excepted_endpoints,253
zdec_eco,exceptions,15
zdec_eco,hold_slack_ns,0.010491
zdec_eco,max_delays_ns,10.952
zdec_eco,period_ns,0.952
zdec_eco,power_mw,193.147
zdec_eco,setup_slack_ns,0.018383
zdec_eco,synth_cells,55805
zdec_eco,timed_endpoints,67440
zdec_eco,wire_length_um,863111
zdec_lane,bench_cycles_per_block,115
zdec_lane,cell_area_um2,4583.84
zdec_lane,core_area_um2,10323.3
zdec_lane,die_area_um2,10773.5
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,2
zdec_lane,hold_slack_ns,0.006264
zdec_lane,period_ns,0.952
zdec_lane,power_mw,19.5849
zdec_lane,setup_slack_ns,0.035665
zdec_lane,synth_cells,23118
zdec_lane,timed_endpoints,28756
zdec_lane,wire_length_um,173621
zdec_lane_1200,bench_cycles_per_block,115
zdec_lane_1200,cell_area_um2,4625.2
zdec_lane_1200,core_area_um2,10362.4
zdec_lane_1200,die_area_um2,10813.3
zdec_lane_1200,excepted_endpoints,0
zdec_lane_1200,exceptions,2
zdec_lane_1200,hold_slack_ns,0.005519
zdec_lane_1200,period_ns,0.833
zdec_lane_1200,power_mw,22.8118
zdec_lane_1200,setup_slack_ns,0.035888
zdec_lane_1200,synth_cells,23166
zdec_lane_1200,timed_endpoints,28756
zdec_lane_1200,wire_length_um,184842
zdec_meco,bench_cycles_per_block,115
zdec_meco,cell_area_um2,11152.4
zdec_meco,core_area_um2,126135
zdec_meco,die_area_um2,204800
zdec_meco,excepted_endpoints,257
zdec_meco,exceptions,15
zdec_meco,hold_slack_ns,0.00575
zdec_meco,max_delays_ns,10.952
zdec_meco,period_ns,0.952
zdec_meco,power_mw,191.628
zdec_meco,setup_slack_ns,0.104146
zdec_meco,synth_cells,56263
zdec_meco,timed_endpoints,67448
zdec_meco,wire_length_um,753310
