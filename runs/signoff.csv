name,figure,value
bfw_engine,bench_lanes,4
bfw_engine,bench_ue_cycles,17971
bfw_engine,cell_area_um2,7346.66
bfw_engine,core_area_um2,18801.8
bfw_engine,die_area_um2,20031.2
bfw_engine,excepted_endpoints,40
bfw_engine,exceptions,11
bfw_engine,hold_slack_ns,0.010898
bfw_engine,max_delays_ns,5.889
bfw_engine,period_ns,0.889
bfw_engine,power_mw,49.2628
bfw_engine,setup_slack_ns,0.03406
bfw_engine,synth_cells,45255
bfw_engine,timed_endpoints,40757
bfw_engine,ue_lane_cycles,71880
bfw_engine,wire_length_um,251337
bfw_engine_1g25,bench_lanes,4
bfw_engine_1g25,bench_ue_cycles,17971
bfw_engine_1g25,cell_area_um2,7418.26
bfw_engine_1g25,core_area_um2,18801.8
bfw_engine_1g25,die_area_um2,20031.2
bfw_engine_1g25,excepted_endpoints,40
bfw_engine_1g25,exceptions,11
bfw_engine_1g25,hold_slack_ns,0.010007
bfw_engine_1g25,max_delays_ns,5.8
bfw_engine_1g25,period_ns,0.8
bfw_engine_1g25,power_mw,55.2021
bfw_engine_1g25,setup_slack_ns,0.021875
bfw_engine_1g25,synth_cells,45255
bfw_engine_1g25,timed_endpoints,40757
bfw_engine_1g25,ue_lane_cycles,71884
bfw_engine_1g25,wire_length_um,256185
bfw_engine_1g25_eco1,bench_lanes,4
bfw_engine_1g25_eco1,bench_ue_cycles,17971
bfw_engine_1g25_eco1,cell_area_um2,7445.5
bfw_engine_1g25_eco1,core_area_um2,18801.8
bfw_engine_1g25_eco1,die_area_um2,20031.2
bfw_engine_1g25_eco1,excepted_endpoints,40
bfw_engine_1g25_eco1,exceptions,11
bfw_engine_1g25_eco1,hold_slack_ns,0.010007
bfw_engine_1g25_eco1,max_delays_ns,5.8
bfw_engine_1g25_eco1,period_ns,0.8
bfw_engine_1g25_eco1,power_mw,55.278
bfw_engine_1g25_eco1,setup_slack_ns,0.021822
bfw_engine_1g25_eco1,synth_cells,45526
bfw_engine_1g25_eco1,timed_endpoints,40927
bfw_engine_1g25_eco1,ue_lane_cycles,71884
bfw_engine_1g25_eco1,wire_length_um,261503
bfw_engine_eco1,bench_lanes,4
bfw_engine_eco1,bench_ue_cycles,17971
bfw_engine_eco1,cell_area_um2,7373.38
bfw_engine_eco1,core_area_um2,18801.8
bfw_engine_eco1,die_area_um2,20031.2
bfw_engine_eco1,excepted_endpoints,40
bfw_engine_eco1,exceptions,11
bfw_engine_eco1,hold_slack_ns,0.010898
bfw_engine_eco1,max_delays_ns,5.889
bfw_engine_eco1,period_ns,0.889
bfw_engine_eco1,power_mw,49.3311
bfw_engine_eco1,setup_slack_ns,0.03406
bfw_engine_eco1,synth_cells,45526
bfw_engine_eco1,timed_endpoints,40927
bfw_engine_eco1,ue_lane_cycles,71884
bfw_engine_eco1,wire_length_um,256591
bfw_engine_lanes8,bench_lanes,8
bfw_engine_lanes8,bench_ue_cycles,9209
bfw_engine_lanes8,cell_area_um2,10382.5
bfw_engine_lanes8,core_area_um2,24636.7
bfw_engine_lanes8,die_area_um2,26041
bfw_engine_lanes8,excepted_endpoints,40
bfw_engine_lanes8,exceptions,11
bfw_engine_lanes8,hold_slack_ns,0.010817
bfw_engine_lanes8,max_delays_ns,5.889
bfw_engine_lanes8,period_ns,0.889
bfw_engine_lanes8,power_mw,63.4233
bfw_engine_lanes8,setup_slack_ns,0.03528
bfw_engine_lanes8,synth_cells,62780
bfw_engine_lanes8,timed_endpoints,56049
bfw_engine_lanes8,ue_lane_cycles,73672
bfw_engine_lanes8,wire_length_um,468323
bfw_engine_lowpower,bench_lanes,4
bfw_engine_lowpower,bench_ue_cycles,17971
bfw_engine_lowpower,cell_area_um2,7283.05
bfw_engine_lowpower,core_area_um2,18801.8
bfw_engine_lowpower,die_area_um2,20031.2
bfw_engine_lowpower,excepted_endpoints,40
bfw_engine_lowpower,exceptions,11
bfw_engine_lowpower,hold_slack_ns,0.010772
bfw_engine_lowpower,max_delays_ns,5.889
bfw_engine_lowpower,period_ns,0.889
bfw_engine_lowpower,power_mw,38.4125
bfw_engine_lowpower,setup_slack_ns,0.021184
bfw_engine_lowpower,synth_cells,43923
bfw_engine_lowpower,timed_endpoints,41040
bfw_engine_lowpower,ue_lane_cycles,71884
bfw_engine_lowpower,wire_length_um,253163
