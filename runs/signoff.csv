name,figure,value
dpd,bench_latency_cycles,19
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,5549.32
dpd,core_area_um2,15387
dpd,die_area_um2,15923.9
dpd,die_aspect_ratio,1.4
dpd,excepted_endpoints,4
dpd,exceptions,6
dpd,hold_slack_ns,0.009755
dpd,latency_spread_cycles,0
dpd,max_delays_ns,0.8138
dpd,period_ns,0.8138
dpd,power_mw,56.5034
dpd,setup_slack_ns,0.028885
dpd,synth_cells,31361
dpd,timed_endpoints,22712
dpd,wire_length_um,201404
dpd-1474,bench_latency_cycles,23
dpd-1474,bench_samples_per_cycle,1
dpd-1474,cell_area_um2,6075.59
dpd-1474,core_area_um2,15387
dpd-1474,die_area_um2,15923.9
dpd-1474,die_aspect_ratio,1.4
dpd-1474,excepted_endpoints,4
dpd-1474,exceptions,6
dpd-1474,hold_slack_ns,0.010066
dpd-1474,latency_spread_cycles,0
dpd-1474,max_delays_ns,0.6781
dpd-1474,period_ns,0.6781
dpd-1474,power_mw,71.1717
dpd-1474,setup_slack_ns,0.01165
dpd-1474,synth_cells,33236
dpd-1474,timed_endpoints,27200
dpd-1474,wire_length_um,215653
dpd-1474-return,bench_latency_cycles,23
dpd-1474-return,bench_samples_per_cycle,1
dpd-1474-return,cell_area_um2,6075.59
dpd-1474-return,core_area_um2,15387
dpd-1474-return,die_area_um2,15923.9
dpd-1474-return,die_aspect_ratio,1.4
dpd-1474-return,excepted_endpoints,4
dpd-1474-return,exceptions,6
dpd-1474-return,hold_slack_ns,0.010066
dpd-1474-return,latency_spread_cycles,0
dpd-1474-return,max_delays_ns,0.6781
dpd-1474-return,period_ns,0.6781
dpd-1474-return,power_mw,71.179
dpd-1474-return,setup_slack_ns,0.011123
dpd-1474-return,synth_cells,32735
dpd-1474-return,timed_endpoints,27204
dpd-1474-return,wire_length_um,216331
dpd-eco,bench_latency_cycles,19
dpd-eco,bench_samples_per_cycle,1
dpd-eco,cell_area_um2,5549.32
dpd-eco,core_area_um2,15387
dpd-eco,die_area_um2,15923.9
dpd-eco,die_aspect_ratio,1.4
dpd-eco,excepted_endpoints,4
dpd-eco,exceptions,6
dpd-eco,hold_slack_ns,0.009748
dpd-eco,latency_spread_cycles,0
dpd-eco,max_delays_ns,0.8138
dpd-eco,period_ns,0.8138
dpd-eco,power_mw,56.5249
dpd-eco,setup_slack_ns,0.028802
dpd-eco,synth_cells,31460
dpd-eco,timed_endpoints,22712
dpd-eco,wire_length_um,202648
dpd-return,bench_latency_cycles,19
dpd-return,bench_samples_per_cycle,1
dpd-return,cell_area_um2,5549.32
dpd-return,core_area_um2,15387
dpd-return,die_area_um2,15923.9
dpd-return,die_aspect_ratio,1.4
dpd-return,excepted_endpoints,4
dpd-return,exceptions,6
dpd-return,hold_slack_ns,0.009755
dpd-return,latency_spread_cycles,0
dpd-return,max_delays_ns,0.8138
dpd-return,period_ns,0.8138
dpd-return,power_mw,56.5087
dpd-return,setup_slack_ns,0.012585
dpd-return,synth_cells,31654
dpd-return,timed_endpoints,22716
dpd-return,wire_length_um,202217
dpd-rf,bench_latency_cycles,19
dpd-rf,bench_samples_per_cycle,1
dpd-rf,cell_area_um2,5606.08
dpd-rf,core_area_um2,14145
dpd-rf,die_area_um2,14660
dpd-rf,die_aspect_ratio,1.4
dpd-rf,excepted_endpoints,4
dpd-rf,exceptions,6
dpd-rf,hold_slack_ns,0.009296
dpd-rf,latency_spread_cycles,0
dpd-rf,max_delays_ns,0.8138
dpd-rf,period_ns,0.8138
dpd-rf,power_mw,41.8305
dpd-rf,setup_slack_ns,0.023952
dpd-rf,synth_cells,31741
dpd-rf,timed_endpoints,22860
dpd-rf,wire_length_um,201508
