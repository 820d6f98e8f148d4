name,figure,value
owr,bench_gsamples_per_s,3.913
owr,bench_power_end_ns,430474
owr,bench_power_start_ns,304914
owr,cell_area_um2,12016.1
owr,core_area_um2,47701.1
owr,die_area_um2,49726
owr,excepted_endpoints,6168
owr,exceptions,17
owr,hold_slack_ns,0.00987
owr,max_delays_ns,1
owr,period_ns,1
owr,power_mw,87.2493
owr,setup_slack_ns,0.025726
owr,synth_cells,59039
owr,timed_endpoints,103509
owr,wire_length_um,616431
