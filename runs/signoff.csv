name,figure,value
xsa,bench_measure_end_ns,21099
xsa,bench_measure_start_ns,5741
xsa,bench_window_cycles,1536
xsa,cell_area_um2,9232.3
xsa,core_area_um2,35540.7
xsa,die_area_um2,35540.7
xsa,excepted_endpoints,435
xsa,exceptions,10
xsa,hold_slack_ns,0.009175
xsa,max_delays_ns,19.111
xsa,period_ns,1.111
xsa,power_mw,53.1748
xsa,setup_slack_ns,0.051246
xsa,synth_cells,54287
xsa,timed_endpoints,46398
xsa,wire_length_um,537934
