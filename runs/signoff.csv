name,figure,value
cre,bench_center_latency,22
cre,bench_cycles,777107
cre,bench_pixels_per_kcycle,2000
cre,cell_area_um2,947886
cre,core_area_um2,4.05714e+06
cre,die_area_um2,4.14648e+06
cre,excepted_endpoints,1632
cre,exceptions,7
cre,hold_slack_ns,0.054484
cre,max_delays_ns,8.33
cre,period_ns,8.33
cre,power_mw,82.9985
cre,setup_slack_ns,0.329517
cre,synth_cells,47295
cre,timed_endpoints,33880
cre,wire_length_um,3.48964e+06
cre_eco,bench_center_latency,22
cre_eco,bench_cycles,777107
cre_eco,bench_pixels_per_kcycle,2000
cre_eco,cell_area_um2,948514
cre_eco,core_area_um2,4.05714e+06
cre_eco,die_area_um2,4.14648e+06
cre_eco,excepted_endpoints,1636
cre_eco,exceptions,7
cre_eco,hold_slack_ns,0.082999
cre_eco,max_delays_ns,8.33
cre_eco,period_ns,8.33
cre_eco,power_mw,82.8188
cre_eco,setup_slack_ns,0.305747
cre_eco,synth_cells,47247
cre_eco,timed_endpoints,33882
cre_eco,wire_length_um,3.5046e+06
