name,figure,value
galago_tile,bench_cycles,7896
galago_tile,bench_mac_utilization_pct,81.53
galago_tile,cell_area_um2,9180.44
galago_tile,core_area_um2,13651.5
galago_tile,die_area_um2,14171.8
galago_tile,excepted_endpoints,0
galago_tile,exceptions,2
galago_tile,hold_slack_ns,0.009283
galago_tile,period_ns,0.833
galago_tile,power_mw,18.3512
galago_tile,setup_slack_ns,0.038273
galago_tile,synth_cells,48095
galago_tile,timed_endpoints,54014
galago_tile,wire_length_um,418385
