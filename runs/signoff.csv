name,figure,value
zdec_lane,bench_cycles_per_block,115
zdec_lane,cell_area_um2,4588.98
zdec_lane,core_area_um2,9841.06
zdec_lane,die_area_um2,10282.5
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,2
zdec_lane,hold_slack_ns,0.005349
zdec_lane,period_ns,0.952
zdec_lane,power_mw,19.8085
zdec_lane,setup_slack_ns,0.043561
zdec_lane,synth_cells,23118
zdec_lane,timed_endpoints,28756
zdec_lane,wire_length_um,175422
