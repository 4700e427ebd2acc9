name,figure,value
smu,bench_atomic_latency_cycles,7
smu,bench_contended_ops_per_cycle,2.207
smu,bench_ops_per_cycle,4
smu,bench_random_ops_per_cycle,3.516
smu,bench_wakeup_latency_cycles,10
smu,bench_workload_queued_share,0.496
smu,cell_area_um2,1.9754e+06
smu,core_area_um2,4.42677e+06
smu,die_area_um2,4.56821e+06
smu,excepted_endpoints,8384
smu,exceptions,16
smu,hold_slack_ns,-0.109388
smu,max_delays_ns,7.14
smu,period_ns,7.14
smu,power_mw,198.346
smu,setup_slack_ns,-1.33315
smu,synth_cells,168650
smu,timed_endpoints,71342
smu,wire_length_um,7.5721e+06
