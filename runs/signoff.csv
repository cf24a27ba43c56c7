name,figure,value
scc,bench_acquire_cycles,267
scc,bench_lookup_cycles,4095
scc,bench_release_cycles,8219
scc,cell_area_um2,6534.67
scc,core_area_um2,17668.1
scc,die_area_um2,20055.9
scc,excepted_endpoints,1510
scc,exceptions,11
scc,hold_slack_ns,0.008057
scc,max_delays_ns,1.111
scc,period_ns,1.111
scc,power_mw,84.9776
scc,setup_slack_ns,0.023114
scc,synth_cells,37470
scc,timed_endpoints,31481
scc,wire_length_um,342297
