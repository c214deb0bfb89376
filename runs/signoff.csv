name,figure,value
xsa,bench_measure_end_ns,21099
xsa,bench_measure_start_ns,5741
xsa,bench_window_cycles,1536
xsa,cell_area_um2,9155.19
xsa,core_area_um2,35540.7
xsa,die_area_um2,35540.7
xsa,excepted_endpoints,388
xsa,exceptions,10
xsa,hold_slack_ns,0.007858
xsa,max_delays_ns,19.111
xsa,period_ns,1.111
xsa,power_mw,49.5962
xsa,setup_slack_ns,0.154191
xsa,synth_cells,56072
xsa,timed_endpoints,40806
xsa,wire_length_um,553114
xsa_1ghz,bench_measure_end_ns,18991
xsa_1ghz,bench_measure_start_ns,5167
xsa_1ghz,bench_window_cycles,1536
xsa_1ghz,cell_area_um2,9155.19
xsa_1ghz,core_area_um2,35540.7
xsa_1ghz,die_area_um2,35540.7
xsa_1ghz,excepted_endpoints,388
xsa_1ghz,exceptions,10
xsa_1ghz,hold_slack_ns,0.007858
xsa_1ghz,max_delays_ns,19
xsa_1ghz,period_ns,1
xsa_1ghz,power_mw,54.9924
xsa_1ghz,setup_slack_ns,0.043191
xsa_1ghz,synth_cells,56072
xsa_1ghz,timed_endpoints,40806
xsa_1ghz,wire_length_um,553114
xsa_1ghz_eco1,bench_measure_end_ns,18991
xsa_1ghz_eco1,bench_measure_start_ns,5167
xsa_1ghz_eco1,bench_window_cycles,1536
xsa_1ghz_eco1,cell_area_um2,9389.9
xsa_1ghz_eco1,core_area_um2,35540.7
xsa_1ghz_eco1,die_area_um2,35540.7
xsa_1ghz_eco1,excepted_endpoints,435
xsa_1ghz_eco1,exceptions,10
xsa_1ghz_eco1,hold_slack_ns,0.008983
xsa_1ghz_eco1,max_delays_ns,19
xsa_1ghz_eco1,period_ns,1
xsa_1ghz_eco1,power_mw,58.5792
xsa_1ghz_eco1,setup_slack_ns,0.050914
xsa_1ghz_eco1,synth_cells,55616
xsa_1ghz_eco1,timed_endpoints,46398
xsa_1ghz_eco1,wire_length_um,532268
xsa_eco1,bench_measure_end_ns,21099
xsa_eco1,bench_measure_start_ns,5741
xsa_eco1,bench_window_cycles,1536
xsa_eco1,cell_area_um2,9389.9
xsa_eco1,core_area_um2,35540.7
xsa_eco1,die_area_um2,35540.7
xsa_eco1,excepted_endpoints,435
xsa_eco1,exceptions,10
xsa_eco1,hold_slack_ns,0.008983
xsa_eco1,max_delays_ns,19.111
xsa_eco1,period_ns,1.111
xsa_eco1,power_mw,52.8252
xsa_eco1,setup_slack_ns,0.161914
xsa_eco1,synth_cells,55616
xsa_eco1,timed_endpoints,46398
xsa_eco1,wire_length_um,532268
xsa_l3,bench_measure_end_ns,15965
xsa_l3,bench_measure_start_ns,4446
xsa_l3,bench_window_cycles,1152
xsa_l3,cell_area_um2,12539.6
xsa_l3,core_area_um2,41990.4
xsa_l3,die_area_um2,41990.4
xsa_l3,excepted_endpoints,388
xsa_l3,exceptions,10
xsa_l3,hold_slack_ns,0.008418
xsa_l3,max_delays_ns,19.111
xsa_l3,period_ns,1.111
xsa_l3,power_mw,55.939
xsa_l3,setup_slack_ns,0.062944
xsa_l3,synth_cells,77582
xsa_l3,timed_endpoints,52344
xsa_l3,wire_length_um,702362
