name,figure,value
wewak,bench_idle_end_ns,6.59537e+06
wewak,bench_idle_start_ns,3.44694e+06
wewak,bench_latency_ns,824388
wewak,bench_solve_cycles,73728
wewak,bench_solve_end_ns,7.24537e+06
wewak,bench_solve_start_ns,6.66537e+06
wewak,cell_area_um2,797309
wewak,core_area_um2,5.14382e+06
wewak,die_area_um2,9.10832e+06
wewak,excepted_endpoints,703
wewak,exceptions,27
wewak,hold_slack_ns,0.088966
wewak,max_delays_ns,54.72
wewak,multicycles,6
wewak,period_ns,52.08
wewak,power_mw,39.7999
wewak,setup_slack_ns,1.1861
wewak,synth_cells,33571
wewak,timed_endpoints,34218
wewak,wire_length_um,2.72286e+06
wewak-eco1,bench_idle_end_ns,6.59537e+06
wewak-eco1,bench_idle_start_ns,3.44694e+06
wewak-eco1,bench_latency_ns,824388
wewak-eco1,bench_solve_cycles,73728
wewak-eco1,bench_solve_end_ns,7.24537e+06
wewak-eco1,bench_solve_start_ns,6.66537e+06
wewak-eco1,cell_area_um2,799356
wewak-eco1,core_area_um2,5.14382e+06
wewak-eco1,die_area_um2,9.10832e+06
wewak-eco1,excepted_endpoints,735
wewak-eco1,exceptions,27
wewak-eco1,hold_slack_ns,0.088966
wewak-eco1,max_delays_ns,54.72
wewak-eco1,multicycles,6
wewak-eco1,period_ns,52.08
wewak-eco1,power_mw,39.8991
wewak-eco1,setup_slack_ns,1.1861
wewak-eco1,synth_cells,33690
wewak-eco1,timed_endpoints,34362
wewak-eco1,wire_length_um,2.73696e+06
