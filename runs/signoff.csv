name,figure,value
dpd,bench_latency_cycles,19
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,6306.05
dpd,core_area_um2,16271.2
dpd,die_area_um2,16823.2
dpd,die_aspect_ratio,1.4
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.00936
dpd,latency_spread_cycles,0
dpd,max_delays_ns,0.8138
dpd,period_ns,0.8138
dpd,power_mw,60.6931
dpd,setup_slack_ns,0.01928
dpd,synth_cells,33636
dpd,timed_endpoints,25024
dpd,wire_length_um,205796
dpd-eco,bench_latency_cycles,19
dpd-eco,bench_samples_per_cycle,1
dpd-eco,cell_area_um2,6306.05
dpd-eco,core_area_um2,16271.2
dpd-eco,die_area_um2,16823.2
dpd-eco,die_aspect_ratio,1.4
dpd-eco,excepted_endpoints,4
dpd-eco,exceptions,6
dpd-eco,hold_slack_ns,0.00936
dpd-eco,latency_spread_cycles,0
dpd-eco,max_delays_ns,0.8138
dpd-eco,period_ns,0.8138
dpd-eco,power_mw,60.7127
dpd-eco,setup_slack_ns,0.01928
dpd-eco,synth_cells,33689
dpd-eco,timed_endpoints,25024
dpd-eco,wire_length_um,206933
