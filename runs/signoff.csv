name,figure,value
denc,aspect_ratio,1.3
denc,bench_cycles,12506
denc,bench_new_keys,907
denc,bench_rows,11601
denc,cell_area_um2,12151.4
denc,core_area_um2,71883.6
denc,die_area_um2,73056.7
denc,excepted_endpoints,16
denc,exceptions,4
denc,excess_cycles,-2
denc,hold_slack_ns,0.001289
denc,max_delays_ns,1
denc,period_ns,1
denc,power_mw,141.946
denc,setup_slack_ns,0.000497
denc,synth_cells,50155
denc,timed_endpoints,57466
denc,wire_length_um,822698
