name,figure,value
zdec,bench_cycles_per_block,115
zdec,cell_area_um2,11128.9
zdec,core_area_um2,126135
zdec,die_area_um2,204800
zdec,excepted_endpoints,245
zdec,exceptions,15
zdec,hold_slack_ns,0.007618
zdec,max_delays_ns,10.952
zdec,period_ns,0.952
zdec,power_mw,191.445
zdec,setup_slack_ns,0.098316
zdec,synth_cells,56460
zdec,timed_endpoints,67434
zdec,wire_length_um,784922
zdec_eco,bench_cycles_per_block,115
zdec_eco,cell_area_um2,11155.3
zdec_eco,core_area_um2,126135
zdec_eco,die_area_um2,204800
zdec_eco,eco_cells,1252
zdec_eco,excepted_endpoints,245
zdec_eco,exceptions,15
zdec_eco,hold_slack_ns,0.007607
zdec_eco,max_delays_ns,10.952
zdec_eco,period_ns,0.952
zdec_eco,power_mw,192.554
zdec_eco,setup_slack_ns,0.017218
zdec_eco,synth_cells,56460
zdec_eco,timed_endpoints,67434
zdec_eco,wire_length_um,874171
zdec_lane,bench_cycles_per_block,115
zdec_lane,cell_area_um2,4549.25
zdec_lane,core_area_um2,10323.3
zdec_lane,die_area_um2,10773.5
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,2
zdec_lane,hold_slack_ns,0.004711
zdec_lane,period_ns,0.952
zdec_lane,power_mw,19.5657
zdec_lane,setup_slack_ns,0.037001
zdec_lane,synth_cells,23118
zdec_lane,timed_endpoints,28756
zdec_lane,wire_length_um,172326
