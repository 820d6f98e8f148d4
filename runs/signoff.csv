name,figure,value
owr,bench_gsamples_per_s,3.913
owr,bench_power_end_ns,430474
owr,bench_power_start_ns,304914
owr,cell_area_um2,12061
owr,core_area_um2,47701.1
owr,die_area_um2,49726
owr,excepted_endpoints,6176
owr,exceptions,17
owr,hold_slack_ns,0.009341
owr,max_delays_ns,1
owr,period_ns,1
owr,power_mw,87.7114
owr,setup_slack_ns,0.047454
owr,synth_cells,59105
owr,timed_endpoints,103543
owr,wire_length_um,608363
