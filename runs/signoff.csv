name,figure,value
dpc_unit,bench_cpl_latency_cycles,10
dpc_unit,bench_desc_per_kcycle,500
dpc_unit,bench_drain_cycles,264
dpc_unit,bench_idle_end_ns,4152
dpc_unit,bench_idle_start_ns,344
dpc_unit,bench_workload_end_ns,4431
dpc_unit,bench_workload_start_ns,242
dpc_unit,cell_area_um2,19288.4
dpc_unit,core_area_um2,30815.8
dpc_unit,die_area_um2,31599.9
dpc_unit,excepted_endpoints,332
dpc_unit,exceptions,22
dpc_unit,hold_slack_ns,0.004115
dpc_unit,max_delays_ns,0.952
dpc_unit,period_ns,0.952
dpc_unit,power_mw,117.641
dpc_unit,setup_slack_ns,0.049396
dpc_unit,synth_cells,86464
dpc_unit,timed_endpoints,156500
dpc_unit,wire_length_um,739013
dpc_unit_eco1,bench_cpl_latency_cycles,10
dpc_unit_eco1,bench_desc_per_kcycle,500
dpc_unit_eco1,bench_drain_cycles,264
dpc_unit_eco1,bench_idle_end_ns,4152
dpc_unit_eco1,bench_idle_start_ns,344
dpc_unit_eco1,bench_workload_end_ns,4431
dpc_unit_eco1,bench_workload_start_ns,242
dpc_unit_eco1,cell_area_um2,18561.5
dpc_unit_eco1,core_area_um2,30815.8
dpc_unit_eco1,die_area_um2,31599.9
dpc_unit_eco1,excepted_endpoints,322
dpc_unit_eco1,exceptions,22
dpc_unit_eco1,hold_slack_ns,0.004328
dpc_unit_eco1,max_delays_ns,0.952
dpc_unit_eco1,period_ns,0.952
dpc_unit_eco1,power_mw,116.278
dpc_unit_eco1,setup_slack_ns,0.037716
dpc_unit_eco1,synth_cells,86500
dpc_unit_eco1,timed_endpoints,155912
dpc_unit_eco1,wire_length_um,703372
dpc_unit_eco2,bench_cpl_latency_cycles,10
dpc_unit_eco2,bench_desc_per_kcycle,500
dpc_unit_eco2,bench_drain_cycles,264
dpc_unit_eco2,bench_idle_end_ns,4152
dpc_unit_eco2,bench_idle_start_ns,344
dpc_unit_eco2,bench_workload_end_ns,4431
dpc_unit_eco2,bench_workload_start_ns,242
dpc_unit_eco2,cell_area_um2,18862.2
dpc_unit_eco2,core_area_um2,30815.8
dpc_unit_eco2,die_area_um2,31599.9
dpc_unit_eco2,excepted_endpoints,322
dpc_unit_eco2,exceptions,22
dpc_unit_eco2,hold_slack_ns,0.004515
dpc_unit_eco2,max_delays_ns,0.952
dpc_unit_eco2,period_ns,0.952
dpc_unit_eco2,power_mw,117.039
dpc_unit_eco2,setup_slack_ns,0.041269
dpc_unit_eco2,synth_cells,85654
dpc_unit_eco2,timed_endpoints,156502
dpc_unit_eco2,wire_length_um,720598
