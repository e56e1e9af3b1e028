name,figure,value
bearing_prach,bench_report_latency_cycles,10529
bearing_prach,bench_segment_cycles,8192
bearing_prach,cell_area_um2,709989
bearing_prach,core_area_um2,2.85369e+06
bearing_prach,die_area_um2,2.92743e+06
bearing_prach,excepted_endpoints,14158
bearing_prach,exceptions,13
bearing_prach,hold_slack_ns,0.116525
bearing_prach,max_delays_ns,47.2338
bearing_prach,period_ns,7.2338
bearing_prach,power_mw,22.8099
bearing_prach,setup_slack_ns,0.540692
bearing_prach,synth_cells,26868
bearing_prach,timed_endpoints,49582
bearing_prach,wire_length_um,2.4799e+06
bearing_prach_eco,bench_report_latency_cycles,10529
bearing_prach_eco,bench_segment_cycles,8192
bearing_prach_eco,cell_area_um2,714006
bearing_prach_eco,core_area_um2,2.85369e+06
bearing_prach_eco,die_area_um2,2.92743e+06
bearing_prach_eco,excepted_endpoints,14318
bearing_prach_eco,exceptions,13
bearing_prach_eco,hold_slack_ns,0.110084
bearing_prach_eco,max_delays_ns,47.2338
bearing_prach_eco,period_ns,7.2338
bearing_prach_eco,power_mw,22.839
bearing_prach_eco,setup_slack_ns,0.515813
bearing_prach_eco,synth_cells,26850
bearing_prach_eco,timed_endpoints,49886
bearing_prach_eco,wire_length_um,2.50787e+06
