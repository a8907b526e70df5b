name,figure,value
rfpm,bench_sample_interval_cycles,64
rfpm,bench_trip_adc_ns,5138
rfpm,bench_trip_fir_cycles,14
rfpm,cell_area_um2,1.11514e+06
rfpm,core_area_um2,6.64074e+06
rfpm,die_area_um2,6.75055e+06
rfpm,excepted_endpoints,34072
rfpm,exceptions,7
rfpm,hold_slack_ns,0.061
rfpm,max_delays_ns,12.5
rfpm,period_ns,12.5
rfpm,power_mw,160.258
rfpm,setup_slack_ns,0.135518
rfpm,synth_cells,56426
rfpm,timed_endpoints,128142
rfpm,wire_length_um,4.33223e+06
