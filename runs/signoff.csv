name,figure,value
smu,bench_atomic_latency_cycles,7
smu,bench_contended_ops_per_cycle,2.207
smu,bench_ops_per_cycle,4
smu,bench_random_ops_per_cycle,3.516
smu,bench_wakeup_latency_cycles,10
smu,bench_workload_queued_share,0.496
smu,cell_area_um2,1.93618e+06
smu,core_area_um2,4.42677e+06
smu,die_area_um2,4.55625e+06
smu,excepted_endpoints,8219
smu,exceptions,13
smu,hold_slack_ns,0.075113
smu,max_delays_ns,7.14
smu,period_ns,7.14
smu,power_mw,195.504
smu,setup_slack_ns,0.039997
smu,synth_cells,169565
smu,timed_endpoints,72085
smu,wire_length_um,7.41338e+06
