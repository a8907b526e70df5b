name,figure,value
rfpm,bench_sample_interval_cycles,64
rfpm,bench_trip_adc_ns,5138
rfpm,bench_trip_fir_cycles,14
rfpm,cell_area_um2,1.077e+06
rfpm,core_area_um2,6.64074e+06
rfpm,die_area_um2,6.75055e+06
rfpm,excepted_endpoints,11960
rfpm,exceptions,7
rfpm,hold_slack_ns,0.050568
rfpm,max_delays_ns,12.5
rfpm,period_ns,12.5
rfpm,power_mw,186.441
rfpm,setup_slack_ns,0.868962
rfpm,synth_cells,54001
rfpm,timed_endpoints,113269
rfpm,wire_length_um,3.91086e+06
rfpm_eco1,bench_sample_interval_cycles,64
rfpm_eco1,bench_trip_adc_ns,5138
rfpm_eco1,bench_trip_fir_cycles,14
rfpm_eco1,cell_area_um2,1.21025e+06
rfpm_eco1,core_area_um2,6.64074e+06
rfpm_eco1,die_area_um2,6.75055e+06
rfpm_eco1,excepted_endpoints,34308
rfpm_eco1,exceptions,7
rfpm_eco1,hold_slack_ns,0.005666
rfpm_eco1,max_delays_ns,12.5
rfpm_eco1,period_ns,12.5
rfpm_eco1,power_mw,192.291
rfpm_eco1,setup_slack_ns,1.05604
rfpm_eco1,synth_cells,57338
rfpm_eco1,timed_endpoints,137749
rfpm_eco1,wire_length_um,4.52991e+06
