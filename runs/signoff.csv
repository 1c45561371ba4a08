name,figure,value
galago_pea,bench_cycles,7644
galago_pea,bench_mac_utilization_pct,84.23
galago_pea,cell_area_um2,5182.34
galago_pea,core_area_um2,155043
galago_pea,die_area_um2,156764
galago_pea,die_aspect,1.3125
galago_pea,excepted_endpoints,7907
galago_pea,exceptions,13
galago_pea,hold_slack_ns,0.011896
galago_pea,max_delays_ns,0.8
galago_pea,period_ns,0.833
galago_pea,power_mw,147.191
galago_pea,setup_slack_ns,0.016138
galago_pea,synth_cells,16547
galago_pea,timed_endpoints,39203
galago_pea,wire_length_um,604645
galago_pea_1375,bench_cycles,7644
galago_pea_1375,bench_mac_utilization_pct,84.23
galago_pea_1375,cell_area_um2,5223.94
galago_pea_1375,core_area_um2,155043
galago_pea_1375,die_area_um2,156764
galago_pea_1375,die_aspect,1.3125
galago_pea_1375,excepted_endpoints,7907
galago_pea_1375,exceptions,13
galago_pea_1375,hold_slack_ns,0.007557
galago_pea_1375,max_delays_ns,0.7
galago_pea_1375,period_ns,0.727
galago_pea_1375,power_mw,173.407
galago_pea_1375,setup_slack_ns,0.021961
galago_pea_1375,synth_cells,16532
galago_pea_1375,timed_endpoints,39203
galago_pea_1375,wire_length_um,621216
galago_pea_eco,bench_cycles,7644
galago_pea_eco,bench_mac_utilization_pct,84.23
galago_pea_eco,cell_area_um2,5194.12
galago_pea_eco,core_area_um2,155043
galago_pea_eco,die_area_um2,156764
galago_pea_eco,die_aspect,1.3125
galago_pea_eco,eco_nets_rerouted,8
galago_pea_eco,excepted_endpoints,540
galago_pea_eco,exceptions,14
galago_pea_eco,hold_slack_ns,0.011867
galago_pea_eco,max_delays_ns,0.8
galago_pea_eco,period_ns,0.833
galago_pea_eco,power_mw,147.349
galago_pea_eco,setup_slack_ns,0.024117
galago_pea_eco,synth_cells,16561
galago_pea_eco,timed_endpoints,31848
galago_pea_eco,wire_length_um,604808
galago_tile,bench_cycles,7644
galago_tile,bench_mac_utilization_pct,84.23
galago_tile,cell_area_um2,9284.27
galago_tile,core_area_um2,13651.5
galago_tile,die_area_um2,14171.8
galago_tile,excepted_endpoints,0
galago_tile,exceptions,1
galago_tile,hold_slack_ns,0.00896
galago_tile,period_ns,0.833
galago_tile,power_mw,19.5924
galago_tile,setup_slack_ns,0.036803
galago_tile,synth_cells,48095
galago_tile,timed_endpoints,67614
galago_tile,wire_length_um,417803
galago_tile_1375,bench_cycles,7644
galago_tile_1375,bench_mac_utilization_pct,84.23
galago_tile_1375,cell_area_um2,9681.82
galago_tile_1375,core_area_um2,13651.5
galago_tile_1375,die_area_um2,14171.8
galago_tile_1375,excepted_endpoints,0
galago_tile_1375,exceptions,1
galago_tile_1375,hold_slack_ns,0.00955
galago_tile_1375,period_ns,0.727
galago_tile_1375,power_mw,23.0687
galago_tile_1375,setup_slack_ns,0.024124
galago_tile_1375,synth_cells,48307
galago_tile_1375,timed_endpoints,67614
galago_tile_1375,wire_length_um,440950
