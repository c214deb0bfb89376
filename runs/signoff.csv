name,figure,value
xsa,bench_measure_end_ns,21099
xsa,bench_measure_start_ns,5741
xsa,bench_window_cycles,1536
xsa,cell_area_um2,9629.74
xsa,core_area_um2,35540.7
xsa,die_area_um2,35540.7
xsa,excepted_endpoints,435
xsa,exceptions,10
xsa,hold_slack_ns,0.008103
xsa,max_delays_ns,19.111
xsa,period_ns,1.111
xsa,power_mw,52.9748
xsa,setup_slack_ns,0.037531
xsa,synth_cells,53928
xsa,timed_endpoints,45848
xsa,wire_length_um,540871
