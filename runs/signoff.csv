name,figure,value
bfw_engine,bench_lanes,4
bfw_engine,bench_ue_cycles,17971
bfw_engine,cell_area_um2,7355.9
bfw_engine,core_area_um2,18801.8
bfw_engine,die_area_um2,20031.2
bfw_engine,excepted_endpoints,40
bfw_engine,exceptions,11
bfw_engine,hold_slack_ns,0.010208
bfw_engine,max_delays_ns,5.889
bfw_engine,period_ns,0.889
bfw_engine,power_mw,49.2973
bfw_engine,setup_slack_ns,0.034215
bfw_engine,synth_cells,45153
bfw_engine,timed_endpoints,40767
bfw_engine,ue_lane_cycles,71884
bfw_engine,wire_length_um,259024
bfw_engine_1g25,bench_lanes,4
bfw_engine_1g25,bench_ue_cycles,17971
bfw_engine_1g25,cell_area_um2,7498.28
bfw_engine_1g25,core_area_um2,18801.8
bfw_engine_1g25,die_area_um2,20031.2
bfw_engine_1g25,excepted_endpoints,40
bfw_engine_1g25,exceptions,11
bfw_engine_1g25,hold_slack_ns,0.010567
bfw_engine_1g25,max_delays_ns,5.8
bfw_engine_1g25,period_ns,0.8
bfw_engine_1g25,power_mw,55.448
bfw_engine_1g25,setup_slack_ns,0.035082
bfw_engine_1g25,synth_cells,45153
bfw_engine_1g25,timed_endpoints,40767
bfw_engine_1g25,ue_lane_cycles,71884
bfw_engine_1g25,wire_length_um,260930
bfw_engine_1g25_eco1,bench_lanes,4
bfw_engine_1g25_eco1,bench_ue_cycles,17971
bfw_engine_1g25_eco1,cell_area_um2,7523.05
bfw_engine_1g25_eco1,core_area_um2,18801.8
bfw_engine_1g25_eco1,die_area_um2,20031.2
bfw_engine_1g25_eco1,excepted_endpoints,40
bfw_engine_1g25_eco1,exceptions,11
bfw_engine_1g25_eco1,hold_slack_ns,0.010567
bfw_engine_1g25_eco1,max_delays_ns,5.8
bfw_engine_1g25_eco1,period_ns,0.8
bfw_engine_1g25_eco1,power_mw,55.5169
bfw_engine_1g25_eco1,setup_slack_ns,0.011636
bfw_engine_1g25_eco1,synth_cells,45549
bfw_engine_1g25_eco1,timed_endpoints,40937
bfw_engine_1g25_eco1,ue_lane_cycles,71884
bfw_engine_1g25_eco1,wire_length_um,266100
bfw_engine_eco1,bench_lanes,4
bfw_engine_eco1,bench_ue_cycles,17971
bfw_engine_eco1,cell_area_um2,7380.59
bfw_engine_eco1,core_area_um2,18801.8
bfw_engine_eco1,die_area_um2,20031.2
bfw_engine_eco1,excepted_endpoints,40
bfw_engine_eco1,exceptions,11
bfw_engine_eco1,hold_slack_ns,0.009965
bfw_engine_eco1,max_delays_ns,5.889
bfw_engine_eco1,period_ns,0.889
bfw_engine_eco1,power_mw,49.3599
bfw_engine_eco1,setup_slack_ns,0.034215
bfw_engine_eco1,synth_cells,45549
bfw_engine_eco1,timed_endpoints,40937
bfw_engine_eco1,ue_lane_cycles,71884
bfw_engine_eco1,wire_length_um,264217
bfw_engine_lanes8,bench_lanes,8
bfw_engine_lanes8,bench_ue_cycles,9209
bfw_engine_lanes8,cell_area_um2,10375.4
bfw_engine_lanes8,core_area_um2,24636.7
bfw_engine_lanes8,die_area_um2,26041
bfw_engine_lanes8,excepted_endpoints,40
bfw_engine_lanes8,exceptions,11
bfw_engine_lanes8,hold_slack_ns,0.010073
bfw_engine_lanes8,max_delays_ns,5.889
bfw_engine_lanes8,period_ns,0.889
bfw_engine_lanes8,power_mw,63.3601
bfw_engine_lanes8,setup_slack_ns,0.039567
bfw_engine_lanes8,synth_cells,62710
bfw_engine_lanes8,timed_endpoints,56059
bfw_engine_lanes8,ue_lane_cycles,73672
bfw_engine_lanes8,wire_length_um,469801
bfw_engine_lowpower,bench_lanes,4
bfw_engine_lowpower,bench_ue_cycles,17971
bfw_engine_lowpower,cell_area_um2,7326.38
bfw_engine_lowpower,core_area_um2,18801.8
bfw_engine_lowpower,die_area_um2,20031.2
bfw_engine_lowpower,excepted_endpoints,40
bfw_engine_lowpower,exceptions,11
bfw_engine_lowpower,hold_slack_ns,0.010491
bfw_engine_lowpower,max_delays_ns,5.889
bfw_engine_lowpower,period_ns,0.889
bfw_engine_lowpower,power_mw,38.6321
bfw_engine_lowpower,setup_slack_ns,0.041144
bfw_engine_lowpower,synth_cells,44010
bfw_engine_lowpower,timed_endpoints,41050
bfw_engine_lowpower,ue_lane_cycles,71884
bfw_engine_lowpower,wire_length_um,259507
