name,figure,value
flm_1600,bench_busy_end_ns,12169.1
flm_1600,bench_busy_start_ns,11569.1
flm_1600,bench_core_cycles_per_flit,4
flm_1600,bench_idle_end_ns,12769.1
flm_1600,bench_idle_start_ns,12269.1
flm_1600,cell_area_um2,15678.7
flm_1600,core_area_um2,82557.3
flm_1600,die_area_um2,85129.7
flm_1600,excepted_endpoints,474
flm_1600,exceptions,19
flm_1600,hold_slack_ns,0.01353
flm_1600,max_delays_ns,11.675
flm_1600,period_ns,0.625
flm_1600,power_mw,122.764
flm_1600,setup_slack_ns,0.016264
flm_1600,synth_cells,81049
flm_1600,timed_endpoints,112483
flm_1600,wire_length_um,1.07562e+06
flm_compact,bench_busy_end_ns,12169.1
flm_compact,bench_busy_start_ns,11569.1
flm_compact,bench_core_cycles_per_flit,4
flm_compact,bench_idle_end_ns,12769.1
flm_compact,bench_idle_start_ns,12269.1
flm_compact,cell_area_um2,15863.4
flm_compact,core_area_um2,73533
flm_compact,die_area_um2,75961.7
flm_compact,excepted_endpoints,474
flm_compact,exceptions,19
flm_compact,hold_slack_ns,0.010911
flm_compact,max_delays_ns,11.675
flm_compact,period_ns,0.625
flm_compact,power_mw,123.338
flm_compact,setup_slack_ns,0.01207
flm_compact,synth_cells,81049
flm_compact,timed_endpoints,112483
flm_compact,wire_length_um,1.10537e+06
