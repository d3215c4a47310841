name,figure,value
garua_tre,bench_window_cycles,1078
garua_tre,bench_window_cycles_gaps,1078
garua_tre,bench_window_cycles_slow,1078
garua_tre,cell_area_um2,373247
garua_tre,core_area_um2,1.63928e+07
garua_tre,die_area_um2,1.65758e+07
garua_tre,excepted_endpoints,2734
garua_tre,exceptions,57
garua_tre,hold_slack_ns,0.040322
garua_tre,max_delays_ns,61.734
garua_tre,period_ns,8.696
garua_tre,power_mw,305.019
garua_tre,setup_slack_ns,0.380864
garua_tre,synth_cells,11665
garua_tre,timed_endpoints,26062
garua_tre,wire_length_um,3.05972e+06
tre_partition,bench_window_cycles,1078
tre_partition,bench_window_cycles_gaps,1078
tre_partition,bench_window_cycles_slow,1078
tre_partition,cell_area_um2,872017
tre_partition,core_area_um2,2.08933e+06
tre_partition,die_area_um2,2.15267e+06
tre_partition,excepted_endpoints,0
tre_partition,exceptions,5
tre_partition,hold_slack_ns,0.076469
tre_partition,period_ns,8.696
tre_partition,power_mw,66.9765
tre_partition,setup_slack_ns,0.065455
tre_partition,synth_cells,103320
tre_partition,timed_endpoints,36464
tre_partition,wire_length_um,2.76275e+06
