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
