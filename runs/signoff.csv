name,figure,value
ops_lane,bench_block_cycles,4189
ops_lane,bench_lane_cycles,18148
ops_lane,cell_area_um2,3448.71
ops_lane,core_area_um2,17478.5
ops_lane,die_area_um2,17766.6
ops_lane,excepted_endpoints,0
ops_lane,exceptions,2
ops_lane,hold_slack_ns,0.008737
ops_lane,period_ns,1.25
ops_lane,power_mw,34.5476
ops_lane,setup_slack_ns,0.045246
ops_lane,synth_cells,19453
ops_lane,timed_endpoints,19984
ops_lane,wire_length_um,154530
