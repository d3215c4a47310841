name,figure,value
tre_partition,bench_window_cycles,1078
tre_partition,cell_area_um2,545427
tre_partition,core_area_um2,1.60575e+06
tre_partition,die_area_um2,1.66314e+06
tre_partition,excepted_endpoints,0
tre_partition,exceptions,5
tre_partition,hold_slack_ns,0.084955
tre_partition,period_ns,8.696
tre_partition,power_mw,44.8463
tre_partition,setup_slack_ns,0.065095
tre_partition,synth_cells,44526
tre_partition,timed_endpoints,21231
tre_partition,wire_length_um,1.80931e+06
