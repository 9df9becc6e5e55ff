name,figure,value
flm,bench_busy_end_ns,12169.1
flm,bench_busy_start_ns,11569.1
flm,bench_core_cycles_per_flit,4
flm,bench_idle_end_ns,12769.1
flm,bench_idle_start_ns,12269.1
flm,cell_area_um2,15681.3
flm,core_area_um2,82557.3
flm,die_area_um2,85129.7
flm,excepted_endpoints,474
flm,exceptions,19
flm,hold_slack_ns,0.012816
flm,max_delays_ns,11.728
flm,period_ns,0.678
flm,power_mw,230.324
flm,setup_slack_ns,0.043515
flm,synth_cells,80248
flm,timed_endpoints,112111
flm,wire_length_um,1.06783e+06
flm_eco,bench_busy_end_ns,12169.1
flm_eco,bench_busy_start_ns,11569.1
flm_eco,bench_core_cycles_per_flit,4
flm_eco,bench_idle_end_ns,12769.1
flm_eco,bench_idle_start_ns,12269.1
flm_eco,cell_area_um2,15822.2
flm_eco,core_area_um2,82557.3
flm_eco,die_area_um2,85129.7
flm_eco,excepted_endpoints,418
flm_eco,exceptions,17
flm_eco,hold_slack_ns,0.012131
flm_eco,max_delays_ns,11.728
flm_eco,period_ns,0.678
flm_eco,power_mw,231.019
flm_eco,setup_slack_ns,0.0618
flm_eco,synth_cells,80279
flm_eco,timed_endpoints,112107
flm_eco,wire_length_um,1.07073e+06
