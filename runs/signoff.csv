name,figure,value
ops_lane,bench_lane_cycles,17739
ops_lane,cell_area_um2,3474.41
ops_lane,core_area_um2,17478.5
ops_lane,die_area_um2,17766.6
ops_lane,excepted_endpoints,0
ops_lane,exceptions,1
ops_lane,hold_slack_ns,0.008147
ops_lane,period_ns,1.25
ops_lane,power_mw,34.8879
ops_lane,setup_slack_ns,0.112366
ops_lane,synth_cells,19453
ops_lane,timed_endpoints,24614
ops_lane,wire_length_um,158024
ops_lane_900,bench_lane_cycles,17739
ops_lane_900,cell_area_um2,3457.56
ops_lane_900,core_area_um2,17478.5
ops_lane_900,die_area_um2,17766.6
ops_lane_900,excepted_endpoints,0
ops_lane_900,exceptions,1
ops_lane_900,hold_slack_ns,0.007852
ops_lane_900,period_ns,1.111
ops_lane_900,power_mw,39.1496
ops_lane_900,setup_slack_ns,0.065208
ops_lane_900,synth_cells,19573
ops_lane_900,timed_endpoints,24614
ops_lane_900,wire_length_um,160071
ops_lane_low_power,bench_lane_cycles,17739
ops_lane_low_power,cell_area_um2,3469.3
ops_lane_low_power,core_area_um2,17478.5
ops_lane_low_power,die_area_um2,17766.6
ops_lane_low_power,excepted_endpoints,0
ops_lane_low_power,exceptions,1
ops_lane_low_power,hold_slack_ns,0.008401
ops_lane_low_power,period_ns,1.25
ops_lane_low_power,power_mw,23.0187
ops_lane_low_power,setup_slack_ns,0.077041
ops_lane_low_power,synth_cells,19634
ops_lane_low_power,timed_endpoints,24635
ops_lane_low_power,wire_length_um,157059
ops_lane_release_1_6,bench_lane_cycles,17739
ops_lane_release_1_6,cell_area_um2,3597.66
ops_lane_release_1_6,core_area_um2,17478.5
ops_lane_release_1_6,die_area_um2,17766.6
ops_lane_release_1_6,excepted_endpoints,0
ops_lane_release_1_6,exceptions,1
ops_lane_release_1_6,hold_slack_ns,0.005011
ops_lane_release_1_6,period_ns,1.25
ops_lane_release_1_6,power_mw,23.1579
ops_lane_release_1_6,setup_slack_ns,0.101376
ops_lane_release_1_6,synth_cells,19631
ops_lane_release_1_6,timed_endpoints,24635
ops_lane_release_1_6,wire_length_um,157005
ops_lane_spares,bench_lane_cycles,17739
ops_lane_spares,cell_area_um2,3594.39
ops_lane_spares,core_area_um2,17478.5
ops_lane_spares,die_area_um2,17766.6
ops_lane_spares,excepted_endpoints,0
ops_lane_spares,exceptions,1
ops_lane_spares,hold_slack_ns,0.008958
ops_lane_spares,period_ns,1.25
ops_lane_spares,power_mw,23.0978
ops_lane_spares,setup_slack_ns,0.101111
ops_lane_spares,synth_cells,19634
ops_lane_spares,timed_endpoints,24635
ops_lane_spares,wire_length_um,159119
ops_top,bench_block_cycles,4189
ops_top,bench_lane_cycles,18148
ops_top,cell_area_um2,3464.66
ops_top,core_area_um2,103413
ops_top,die_area_um2,104808
ops_top,excepted_endpoints,8
ops_top,exceptions,5
ops_top,hold_slack_ns,0.011517
ops_top,max_delays_ns,0.65
ops_top,period_ns,1.25
ops_top,power_mw,171.234
ops_top,setup_slack_ns,0.232879
ops_top,synth_cells,14828
ops_top,timed_endpoints,26106
ops_top,wire_length_um,302664
ops_top_900,bench_block_cycles,4189
ops_top_900,bench_lane_cycles,18148
ops_top_900,bench_margin_block_cycles,4350
ops_top_900,cell_area_um2,3427.98
ops_top_900,core_area_um2,103413
ops_top_900,die_area_um2,104808
ops_top_900,excepted_endpoints,8
ops_top_900,exceptions,5
ops_top_900,hold_slack_ns,0.012621
ops_top_900,max_delays_ns,0.511
ops_top_900,period_ns,1.111
ops_top_900,power_mw,192.217
ops_top_900,setup_slack_ns,0.111581
ops_top_900,synth_cells,14690
ops_top_900,timed_endpoints,26211
ops_top_900,wire_length_um,297071
ops_top_eco_keep,bench_block_cycles,4189
ops_top_eco_keep,bench_lane_cycles,18148
ops_top_eco_keep,bench_margin_block_cycles,4350
ops_top_eco_keep,cell_area_um2,3648.35
ops_top_eco_keep,core_area_um2,103413
ops_top_eco_keep,die_area_um2,104808
ops_top_eco_keep,excepted_endpoints,8
ops_top_eco_keep,exceptions,5
ops_top_eco_keep,hold_slack_ns,0.011733
ops_top_eco_keep,max_delays_ns,0.65
ops_top_eco_keep,period_ns,1.25
ops_top_eco_keep,power_mw,116.157
ops_top_eco_keep,setup_slack_ns,0.220792
ops_top_eco_keep,synth_cells,14655
ops_top_eco_keep,timed_endpoints,26223
ops_top_eco_keep,wire_length_um,302031
ops_top_eco_margin,bench_block_cycles,4189
ops_top_eco_margin,bench_lane_cycles,18148
ops_top_eco_margin,bench_margin_block_cycles,4350
ops_top_eco_margin,cell_area_um2,3488.18
ops_top_eco_margin,core_area_um2,103413
ops_top_eco_margin,die_area_um2,104808
ops_top_eco_margin,excepted_endpoints,8
ops_top_eco_margin,exceptions,5
ops_top_eco_margin,hold_slack_ns,0.012034
ops_top_eco_margin,max_delays_ns,0.65
ops_top_eco_margin,period_ns,1.25
ops_top_eco_margin,power_mw,171.26
ops_top_eco_margin,setup_slack_ns,0.199113
ops_top_eco_margin,synth_cells,14689
ops_top_eco_margin,timed_endpoints,26211
ops_top_eco_margin,wire_length_um,309691
ops_top_low_power,bench_block_cycles,4189
ops_top_low_power,bench_lane_cycles,18148
ops_top_low_power,bench_margin_block_cycles,4350
ops_top_low_power,cell_area_um2,3429.17
ops_top_low_power,core_area_um2,103413
ops_top_low_power,die_area_um2,104808
ops_top_low_power,excepted_endpoints,8
ops_top_low_power,exceptions,5
ops_top_low_power,hold_slack_ns,0.010259
ops_top_low_power,max_delays_ns,0.65
ops_top_low_power,period_ns,1.25
ops_top_low_power,power_mw,115.588
ops_top_low_power,setup_slack_ns,0.246235
ops_top_low_power,synth_cells,14687
ops_top_low_power,timed_endpoints,26223
ops_top_low_power,wire_length_um,299221
ops_top_release_1_6,bench_block_cycles,4189
ops_top_release_1_6,bench_lane_cycles,18148
ops_top_release_1_6,bench_margin_block_cycles,4350
ops_top_release_1_6,cell_area_um2,3639.88
ops_top_release_1_6,core_area_um2,103413
ops_top_release_1_6,die_area_um2,104808
ops_top_release_1_6,excepted_endpoints,8
ops_top_release_1_6,exceptions,5
ops_top_release_1_6,hold_slack_ns,0.01082
ops_top_release_1_6,max_delays_ns,0.65
ops_top_release_1_6,period_ns,1.25
ops_top_release_1_6,power_mw,116.346
ops_top_release_1_6,setup_slack_ns,0.179866
ops_top_release_1_6,synth_cells,14920
ops_top_release_1_6,timed_endpoints,26223
ops_top_release_1_6,wire_length_um,304780
ops_top_spares,bench_block_cycles,4189
ops_top_spares,bench_lane_cycles,18148
ops_top_spares,bench_margin_block_cycles,4350
ops_top_spares,cell_area_um2,3648.35
ops_top_spares,core_area_um2,103413
ops_top_spares,die_area_um2,104808
ops_top_spares,excepted_endpoints,8
ops_top_spares,exceptions,5
ops_top_spares,hold_slack_ns,0.011733
ops_top_spares,max_delays_ns,0.65
ops_top_spares,period_ns,1.25
ops_top_spares,power_mw,116.157
ops_top_spares,setup_slack_ns,0.220796
ops_top_spares,synth_cells,14692
ops_top_spares,timed_endpoints,26223
ops_top_spares,wire_length_um,301637
