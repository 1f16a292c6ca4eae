name,figure,value
dpd,bench_latency_cycles,19
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,6125.34
dpd,core_area_um2,16271.2
dpd,die_area_um2,16823.2
dpd,die_aspect_ratio,1.4
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.008883
dpd,latency_spread_cycles,0
dpd,max_delays_ns,0.8138
dpd,period_ns,0.8138
dpd,power_mw,58.3497
dpd,setup_slack_ns,0.020468
dpd,synth_cells,33636
dpd,timed_endpoints,25024
dpd,wire_length_um,208438
dpd-eco,bench_latency_cycles,19
dpd-eco,bench_samples_per_cycle,1
dpd-eco,cell_area_um2,6125.34
dpd-eco,core_area_um2,16271.2
dpd-eco,die_area_um2,16823.2
dpd-eco,die_aspect_ratio,1.4
dpd-eco,excepted_endpoints,4
dpd-eco,exceptions,6
dpd-eco,hold_slack_ns,0.008883
dpd-eco,latency_spread_cycles,0
dpd-eco,max_delays_ns,0.8138
dpd-eco,period_ns,0.8138
dpd-eco,power_mw,58.369
dpd-eco,setup_slack_ns,0.020452
dpd-eco,synth_cells,33689
dpd-eco,timed_endpoints,25024
dpd-eco,wire_length_um,209527
