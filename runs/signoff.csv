name,figure,value
owr,bench_gsamples_per_s,3.914
owr,bench_power_end_ns,553184
owr,bench_power_start_ns,304874
owr,cell_area_um2,12052.2
owr,core_area_um2,47701.1
owr,die_area_um2,49726
owr,excepted_endpoints,5878
owr,exceptions,17
owr,hold_slack_ns,0.006907
owr,max_delays_ns,1
owr,period_ns,1
owr,power_mw,90.5102
owr,setup_slack_ns,0.035647
owr,synth_cells,60926
owr,timed_endpoints,104923
owr,wire_length_um,603739
