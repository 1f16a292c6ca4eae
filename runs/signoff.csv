name,figure,value
dpd,bench_latency_cycles,19
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,6334.72
dpd,core_area_um2,16516.7
dpd,die_area_um2,17081.6
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.009056
dpd,latency_spread_cycles,0
dpd,max_delays_ns,0.8138
dpd,period_ns,0.8138
dpd,power_mw,61.415
dpd,setup_slack_ns,0.02655
dpd,synth_cells,34210
dpd,timed_endpoints,26512
dpd,wire_length_um,209294
