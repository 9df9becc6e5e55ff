name,figure,value
flm_1600,bench_busy_end_ns,12169.1
flm_1600,bench_busy_start_ns,11569.1
flm_1600,bench_core_cycles_per_flit,4
flm_1600,bench_idle_end_ns,12769.1
flm_1600,bench_idle_start_ns,12269.1
flm_1600,cell_area_um2,15561.4
flm_1600,core_area_um2,82557.3
flm_1600,die_area_um2,85129.7
flm_1600,excepted_endpoints,474
flm_1600,exceptions,19
flm_1600,hold_slack_ns,0.014177
flm_1600,max_delays_ns,11.675
flm_1600,period_ns,0.625
flm_1600,power_mw,122.626
flm_1600,setup_slack_ns,0.02399
flm_1600,synth_cells,80608
flm_1600,timed_endpoints,112163
flm_1600,wire_length_um,1.04495e+06
