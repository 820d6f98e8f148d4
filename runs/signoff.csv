name,figure,value
owr,bench_gsamples_per_s,3.914
owr,bench_power_end_ns,429894
owr,bench_power_start_ns,304874
owr,cell_area_um2,12022.2
owr,core_area_um2,47701.1
owr,die_area_um2,49726
owr,excepted_endpoints,6172
owr,exceptions,17
owr,hold_slack_ns,0.009232
owr,max_delays_ns,1
owr,period_ns,1
owr,power_mw,87.5177
owr,setup_slack_ns,0.032226
owr,synth_cells,58801
owr,timed_endpoints,103137
owr,wire_length_um,615527
