name,figure,value
scc,bench_acquire_cycles,267
scc,bench_lookup_cycles,4095
scc,bench_release_cycles,8219
scc,cell_area_um2,6219.55
scc,core_area_um2,17668.1
scc,die_area_um2,20055.9
scc,excepted_endpoints,1494
scc,exceptions,10
scc,hold_slack_ns,-0.069843
scc,max_delays_ns,1.111
scc,period_ns,1.111
scc,setup_slack_ns,-0.012226
scc,synth_cells,37470
scc,timed_endpoints,30565
scc,wire_length_um,344842
