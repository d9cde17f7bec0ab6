name,figure,value
tcu_bank,bench_hit_latency_cycles,10
tcu_bank,bench_lookups_per_cycle,4
tcu_bank,bench_workload_end_ns,8003
tcu_bank,bench_workload_start_ns,6671.1
tcu_bank,cell_area_um2,3407.39
tcu_bank,core_area_um2,16956.7
tcu_bank,die_area_um2,17552
tcu_bank,excepted_endpoints,0
tcu_bank,exceptions,1
tcu_bank,hold_slack_ns,0.004975
tcu_bank,period_ns,0.938
tcu_bank,power_mw,54.0249
tcu_bank,setup_slack_ns,0.019341
tcu_bank,synth_cells,22163
tcu_bank,timed_endpoints,20406
tcu_bank,wire_length_um,172177
tcu_prefetch,bench_hit_latency_cycles,10
tcu_prefetch,bench_lookups_per_cycle,4
tcu_prefetch,bench_workload_end_ns,8003
tcu_prefetch,bench_workload_start_ns,6671.1
tcu_prefetch,cell_area_um2,1356.11
tcu_prefetch,core_area_um2,6363.88
tcu_prefetch,die_area_um2,6760.45
tcu_prefetch,excepted_endpoints,0
tcu_prefetch,exceptions,1
tcu_prefetch,hold_slack_ns,0.006041
tcu_prefetch,period_ns,0.938
tcu_prefetch,power_mw,17.0271
tcu_prefetch,setup_slack_ns,0.054897
tcu_prefetch,synth_cells,7238
tcu_prefetch,timed_endpoints,10577
tcu_prefetch,wire_length_um,50664.8
tcu_top,bench_hit_latency_cycles,10
tcu_top,bench_lookups_per_cycle,4
tcu_top,bench_workload_end_ns,8003
tcu_top,bench_workload_start_ns,6671.1
tcu_top,cell_area_um2,3717.27
tcu_top,core_area_um2,97777.9
tcu_top,die_area_um2,97777.9
tcu_top,excepted_endpoints,0
tcu_top,exceptions,1
tcu_top,hold_slack_ns,0.000881
tcu_top,period_ns,0.938
tcu_top,power_mw,242.075
tcu_top,setup_slack_ns,-0.007267
tcu_top,synth_cells,12760
tcu_top,timed_endpoints,23595
tcu_top,wire_length_um,839339
