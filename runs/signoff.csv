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
wewak,power_mw,34.9999
wewak,setup_slack_ns,1.1861
wewak,synth_cells,33571
wewak,timed_endpoints,34218
wewak,wire_length_um,2.72286e+06
wewak-134,bench_idle_end_ns,6.60894e+06
wewak-134,bench_idle_start_ns,3.46051e+06
wewak-134,bench_latency_ns,706843
wewak-134,bench_solve_cycles,73728
wewak-134,bench_solve_end_ns,7.25894e+06
wewak-134,bench_solve_start_ns,6.67894e+06
wewak-134,cell_area_um2,815341
wewak-134,core_area_um2,5.14382e+06
wewak-134,die_area_um2,9.10832e+06
wewak-134,excepted_endpoints,735
wewak-134,exceptions,27
wewak-134,hold_slack_ns,0.092562
wewak-134,max_delays_ns,53.48
wewak-134,multicycles,6
wewak-134,period_ns,52.08
wewak-134,power_mw,36.4277
wewak-134,setup_slack_ns,0.107655
wewak-134,synth_cells,33697
wewak-134,timed_endpoints,34752
wewak-134,wire_length_um,2.72948e+06
wewak-4lane,bench_idle_end_ns,6.18433e+06
wewak-4lane,bench_idle_start_ns,3.44694e+06
wewak-4lane,bench_latency_ns,1.14547e+06
wewak-4lane,bench_solve_cycles,110592
wewak-4lane,bench_solve_end_ns,6.83433e+06
wewak-4lane,bench_solve_start_ns,6.25433e+06
wewak-4lane,cell_area_um2,658353
wewak-4lane,core_area_um2,3.62948e+06
wewak-4lane,die_area_um2,7.05434e+06
wewak-4lane,excepted_endpoints,739
wewak-4lane,exceptions,27
wewak-4lane,hold_slack_ns,0.09277
wewak-4lane,max_delays_ns,54.72
wewak-4lane,multicycles,6
wewak-4lane,period_ns,52.08
wewak-4lane,power_mw,36.0227
wewak-4lane,setup_slack_ns,1.19656
wewak-4lane,synth_cells,25206
wewak-4lane,timed_endpoints,30122
wewak-4lane,wire_length_um,1.97142e+06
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
wewak-eco1,power_mw,35.0991
wewak-eco1,setup_slack_ns,1.1861
wewak-eco1,synth_cells,33690
wewak-eco1,timed_endpoints,34362
wewak-eco1,wire_length_um,2.73696e+06
wewak-eco2,bench_idle_end_ns,6.59537e+06
wewak-eco2,bench_idle_start_ns,3.44694e+06
wewak-eco2,bench_latency_ns,824388
wewak-eco2,bench_solve_cycles,73728
wewak-eco2,bench_solve_end_ns,7.24537e+06
wewak-eco2,bench_solve_start_ns,6.66537e+06
wewak-eco2,cell_area_um2,811567
wewak-eco2,core_area_um2,5.14382e+06
wewak-eco2,die_area_um2,9.10832e+06
wewak-eco2,excepted_endpoints,735
wewak-eco2,exceptions,27
wewak-eco2,hold_slack_ns,0.091372
wewak-eco2,max_delays_ns,54.72
wewak-eco2,multicycles,6
wewak-eco2,period_ns,52.08
wewak-eco2,power_mw,35.3342
wewak-eco2,setup_slack_ns,1.18568
wewak-eco2,synth_cells,33726
wewak-eco2,timed_endpoints,34616
wewak-eco2,wire_length_um,2.75275e+06
wewak-lp,bench_idle_end_ns,6.59537e+06
wewak-lp,bench_idle_start_ns,3.44694e+06
wewak-lp,bench_latency_ns,824388
wewak-lp,bench_solve_cycles,73728
wewak-lp,bench_solve_end_ns,7.24537e+06
wewak-lp,bench_solve_start_ns,6.66537e+06
wewak-lp,cell_area_um2,821754
wewak-lp,core_area_um2,5.14382e+06
wewak-lp,die_area_um2,9.10832e+06
wewak-lp,excepted_endpoints,745
wewak-lp,exceptions,27
wewak-lp,hold_slack_ns,0.088895
wewak-lp,max_delays_ns,54.72
wewak-lp,multicycles,6
wewak-lp,period_ns,52.08
wewak-lp,power_mw,32.0385
wewak-lp,setup_slack_ns,1.05794
wewak-lp,synth_cells,34545
wewak-lp,timed_endpoints,34920
wewak-lp,wire_length_um,2.86422e+06
wewak-spares,bench_idle_end_ns,6.59537e+06
wewak-spares,bench_idle_start_ns,3.44694e+06
wewak-spares,bench_latency_ns,824388
wewak-spares,bench_solve_cycles,73728
wewak-spares,bench_solve_end_ns,7.24537e+06
wewak-spares,bench_solve_start_ns,6.66537e+06
wewak-spares,cell_area_um2,811567
wewak-spares,core_area_um2,5.14382e+06
wewak-spares,die_area_um2,9.10832e+06
wewak-spares,excepted_endpoints,735
wewak-spares,exceptions,27
wewak-spares,hold_slack_ns,0.091372
wewak-spares,max_delays_ns,54.72
wewak-spares,multicycles,6
wewak-spares,period_ns,52.08
wewak-spares,power_mw,35.3339
wewak-spares,setup_slack_ns,1.18568
wewak-spares,synth_cells,33690
wewak-spares,timed_endpoints,34614
wewak-spares,wire_length_um,2.75199e+06
