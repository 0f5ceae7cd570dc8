name,figure,value
bsu_part,bench_candidate_cycles,32.011
bsu_part,bench_credit_loop,8
bsu_part,bench_lanes,8
bsu_part,cell_area_um2,6025.81
bsu_part,core_area_um2,18606.4
bsu_part,die_area_um2,19216.9
bsu_part,excepted_endpoints,8
bsu_part,exceptions,4
bsu_part,hold_slack_ns,0.016203
bsu_part,max_delays_ns,1
bsu_part,period_ns,1
bsu_part,power_mw,45.9488
bsu_part,setup_slack_ns,0.037824
bsu_part,synth_cells,29982
bsu_part,timed_endpoints,32626
bsu_part,wire_length_um,300411
bsu_top,bench_candidate_cycles,32.011
bsu_top,bench_credit_loop,8
bsu_top,bench_lanes,8
bsu_top,cell_area_um2,3996.51
bsu_top,core_area_um2,19362.2
bsu_top,cycles_per_lane_dimension,1.00034
bsu_top,die_area_um2,100277
bsu_top,excepted_endpoints,144
bsu_top,exceptions,8
bsu_top,hold_slack_ns,0.008863
bsu_top,max_delays_ns,1
bsu_top,period_ns,1
bsu_top,power_mw,192.058
bsu_top,setup_slack_ns,0.038843
bsu_top,synth_cells,14225
bsu_top,timed_endpoints,31086
bsu_top,wire_length_um,682923
