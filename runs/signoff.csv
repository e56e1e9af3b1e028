name,figure,value
bearing_prach,bench_report_latency_cycles,6469
bearing_prach,bench_segment_cycles,4096
bearing_prach,cell_area_um2,736249
bearing_prach,core_area_um2,2.85369e+06
bearing_prach,die_area_um2,2.92743e+06
bearing_prach,excepted_endpoints,14634
bearing_prach,exceptions,13
bearing_prach,hold_slack_ns,0.110967
bearing_prach,max_delays_ns,47.2338
bearing_prach,period_ns,7.2338
bearing_prach,power_mw,23.1637
bearing_prach,setup_slack_ns,0.657536
bearing_prach,synth_cells,27644
bearing_prach,timed_endpoints,50940
bearing_prach,wire_length_um,2.71983e+06
bearing_prach_eco,bench_report_latency_cycles,6433
bearing_prach_eco,bench_segment_cycles,4096
bearing_prach_eco,cell_area_um2,738038
bearing_prach_eco,core_area_um2,2.85369e+06
bearing_prach_eco,die_area_um2,2.92743e+06
bearing_prach_eco,excepted_endpoints,14634
bearing_prach_eco,exceptions,13
bearing_prach_eco,hold_slack_ns,0.12048
bearing_prach_eco,max_delays_ns,47.2338
bearing_prach_eco,period_ns,7.2338
bearing_prach_eco,power_mw,23.2337
bearing_prach_eco,setup_slack_ns,0.707857
bearing_prach_eco,synth_cells,27694
bearing_prach_eco,timed_endpoints,50940
bearing_prach_eco,wire_length_um,2.70524e+06
