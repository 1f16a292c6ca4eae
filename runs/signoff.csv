name,figure,value
dpd,bench_latency_cycles,19
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,6229.14
dpd,core_area_um2,16207.3
dpd,die_area_um2,16775.9
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.00781
dpd,latency_spread_cycles,0
dpd,max_delays_ns,0.8138
dpd,period_ns,0.8138
dpd,power_mw,61.0603
dpd,setup_slack_ns,0.014482
dpd,synth_cells,33636
dpd,timed_endpoints,25024
dpd,wire_length_um,205775
