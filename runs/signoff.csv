name,figure,value
scc,bench_acquire_cycles,267
scc,bench_lookup_cycles,4095
scc,bench_release_cycles,8218
scc,bench_release_limit16_cycles,15934
scc,cell_area_um2,6661.28
scc,core_area_um2,17668.1
scc,die_area_um2,20055.9
scc,excepted_endpoints,1556
scc,exceptions,11
scc,hold_slack_ns,0.008583
scc,max_delays_ns,1.111
scc,period_ns,1.111
scc,power_mw,84.5708
scc,setup_slack_ns,0.006006
scc,synth_cells,37639
scc,timed_endpoints,31530
scc,wire_length_um,346737
scc_eco,bench_acquire_cycles,267
scc_eco,bench_lookup_cycles,4095
scc_eco,bench_release_cycles,8218
scc_eco,bench_release_limit16_cycles,15934
scc_eco,cell_area_um2,6661.28
scc_eco,core_area_um2,17668.1
scc_eco,die_area_um2,20055.9
scc_eco,excepted_endpoints,1556
scc_eco,exceptions,11
scc_eco,hold_slack_ns,0.010712
scc_eco,max_delays_ns,1.111
scc_eco,period_ns,1.111
scc_eco,power_mw,84.6883
scc_eco,setup_slack_ns,0.012791
scc_eco,synth_cells,37639
scc_eco,timed_endpoints,31530
scc_eco,wire_length_um,346737
scc_wb_limit,bench_acquire_cycles,267
scc_wb_limit,bench_lookup_cycles,4095
scc_wb_limit,bench_release_cycles,8219
scc_wb_limit,bench_release_limit16_cycles,15934
scc_wb_limit,cell_area_um2,6781.54
scc_wb_limit,core_area_um2,17668.1
scc_wb_limit,die_area_um2,20055.9
scc_wb_limit,excepted_endpoints,1530
scc_wb_limit,exceptions,11
scc_wb_limit,hold_slack_ns,0.007973
scc_wb_limit,max_delays_ns,1.111
scc_wb_limit,period_ns,1.111
scc_wb_limit,power_mw,85.1143
scc_wb_limit,setup_slack_ns,0.016995
scc_wb_limit,synth_cells,38239
scc_wb_limit,timed_endpoints,31639
scc_wb_limit,wire_length_um,357076
