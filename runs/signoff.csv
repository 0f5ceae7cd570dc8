name,figure,value
bsu_part,bench_candidate_cycles,32.011
bsu_part,bench_credit_loop,8
bsu_part,bench_lanes,8
bsu_part,bench_query_start_words,34
bsu_part,cell_area_um2,5935.88
bsu_part,core_area_um2,18529.7
bsu_part,die_area_um2,19138.8
bsu_part,excepted_endpoints,8
bsu_part,exceptions,4
bsu_part,hold_slack_ns,0.020001
bsu_part,max_delays_ns,1
bsu_part,period_ns,1
bsu_part,power_mw,44.0727
bsu_part,setup_slack_ns,0.04442
bsu_part,synth_cells,27913
bsu_part,timed_endpoints,32874
bsu_part,wire_length_um,284180
bsu_part16,bench_candidate_cycles,16.25
bsu_part16,bench_credit_loop,8
bsu_part16,bench_lanes,16
bsu_part16,bench_query_start_words,34
bsu_part16,cell_area_um2,6340.87
bsu_part16,core_area_um2,19316.5
bsu_part16,die_area_um2,19938.4
bsu_part16,excepted_endpoints,8
bsu_part16,exceptions,4
bsu_part16,hold_slack_ns,0.020005
bsu_part16,max_delays_ns,1
bsu_part16,period_ns,1
bsu_part16,power_mw,48.7478
bsu_part16,setup_slack_ns,0.045485
bsu_part16,synth_cells,32010
bsu_part16,timed_endpoints,35442
bsu_part16,wire_length_um,300238
bsu_part16_1100,bench_candidate_cycles,16.25
bsu_part16_1100,bench_credit_loop,8
bsu_part16_1100,bench_lanes,16
bsu_part16_1100,bench_query_start_words,34
bsu_part16_1100,cell_area_um2,6359.58
bsu_part16_1100,core_area_um2,19316.5
bsu_part16_1100,die_area_um2,19938.4
bsu_part16_1100,excepted_endpoints,8
bsu_part16_1100,exceptions,4
bsu_part16_1100,hold_slack_ns,0.020019
bsu_part16_1100,max_delays_ns,0.909
bsu_part16_1100,period_ns,0.909
bsu_part16_1100,power_mw,53.6845
bsu_part16_1100,setup_slack_ns,0.04196
bsu_part16_1100,synth_cells,31493
bsu_part16_1100,timed_endpoints,35442
bsu_part16_1100,wire_length_um,313800
bsu_top,bench_candidate_cycles,32.011
bsu_top,bench_credit_loop,8
bsu_top,bench_lanes,8
bsu_top,bench_query_start_words,34
bsu_top,cell_area_um2,3920.37
bsu_top,core_area_um2,19091.6
bsu_top,cycles_per_lane_dimension,1.00034
bsu_top,die_area_um2,99685.7
bsu_top,excepted_endpoints,144
bsu_top,exceptions,8
bsu_top,hold_slack_ns,0.020003
bsu_top,max_delays_ns,1
bsu_top,period_ns,1
bsu_top,power_mw,184.335
bsu_top,setup_slack_ns,0.040051
bsu_top,synth_cells,14219
bsu_top,timed_endpoints,31102
bsu_top,wire_length_um,671977
bsu_top16,bench_candidate_cycles,16.25
bsu_top16,bench_credit_loop,8
bsu_top16,bench_lanes,16
bsu_top16,bench_query_start_words,34
bsu_top16,cell_area_um2,3948.22
bsu_top16,core_area_um2,20027.6
bsu_top16,cycles_per_lane_dimension,1.01562
bsu_top16,die_area_um2,103903
bsu_top16,excepted_endpoints,144
bsu_top16,exceptions,8
bsu_top16,hold_slack_ns,0.020006
bsu_top16,max_delays_ns,1
bsu_top16,period_ns,1
bsu_top16,power_mw,205.937
bsu_top16,setup_slack_ns,0.07574
bsu_top16,synth_cells,14258
bsu_top16,timed_endpoints,31086
bsu_top16,wire_length_um,653325
bsu_top16_1100,bench_candidate_cycles,16.25
bsu_top16_1100,bench_credit_loop,8
bsu_top16_1100,bench_lanes,16
bsu_top16_1100,bench_query_start_words,34
bsu_top16_1100,cell_area_um2,3852.2
bsu_top16_1100,core_area_um2,20027.6
bsu_top16_1100,cycles_per_lane_dimension,1.01562
bsu_top16_1100,die_area_um2,103903
bsu_top16_1100,excepted_endpoints,144
bsu_top16_1100,exceptions,8
bsu_top16_1100,hold_slack_ns,0.019824
bsu_top16_1100,max_delays_ns,0.909
bsu_top16_1100,period_ns,0.909
bsu_top16_1100,power_mw,227.2
bsu_top16_1100,setup_slack_ns,0.026616
bsu_top16_1100,synth_cells,14150
bsu_top16_1100,timed_endpoints,31086
bsu_top16_1100,wire_length_um,605085
