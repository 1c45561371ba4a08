name,figure,value
galago_pea,bench_cycles,7644
galago_pea,bench_mac_utilization_pct,84.23
galago_pea,cell_area_um2,4884.4
galago_pea,core_area_um2,155043
galago_pea,die_area_um2,156764
galago_pea,die_aspect,1.3125
galago_pea,excepted_endpoints,412
galago_pea,exceptions,14
galago_pea,hold_slack_ns,0.008798
galago_pea,max_delays_ns,0.8
galago_pea,period_ns,0.833
galago_pea,power_mw,144.414
galago_pea,setup_slack_ns,0.051535
galago_pea,synth_cells,16149
galago_pea,timed_endpoints,31452
galago_pea,wire_length_um,585231
galago_tile,bench_cycles,7644
galago_tile,bench_mac_utilization_pct,84.23
galago_tile,cell_area_um2,9180.44
galago_tile,core_area_um2,13651.5
galago_tile,die_area_um2,14171.8
galago_tile,excepted_endpoints,0
galago_tile,exceptions,2
galago_tile,hold_slack_ns,0.00875
galago_tile,period_ns,0.833
galago_tile,power_mw,19.2423
galago_tile,setup_slack_ns,0.039387
galago_tile,synth_cells,48095
galago_tile,timed_endpoints,54014
galago_tile,wire_length_um,418493
