name,figure,value
rfpm,bench_sample_interval_cycles,64
rfpm,bench_trip_adc_ns,5138
rfpm,bench_trip_fir_cycles,14
rfpm,cell_area_um2,1.19655e+06
rfpm,core_area_um2,6.64074e+06
rfpm,die_area_um2,6.75055e+06
rfpm,excepted_endpoints,34306
rfpm,exceptions,7
rfpm,hold_slack_ns,0.057505
rfpm,max_delays_ns,12.5
rfpm,period_ns,12.5
rfpm,power_mw,191.896
rfpm,setup_slack_ns,0.564246
rfpm,synth_cells,57338
rfpm,timed_endpoints,137748
rfpm,wire_length_um,4.51445e+06
