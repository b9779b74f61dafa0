name,figure,value
kva,bench_allocations_per_cycle,1
kva,bench_releases_per_cycle,1
kva,bench_translation_latency_cycles,6
kva,bench_translations_per_cycle,8
kva,cell_area_um2,8683.94
kva,core_area_um2,43359.2
kva,die_area_um2,45196.7
kva,excepted_endpoints,16
kva,exceptions,10
kva,hold_slack_ns,0.000411
kva,max_delays_ns,3.75
kva,period_ns,1.25
kva,power_mw,125.043
kva,setup_slack_ns,0.006714
kva,synth_cells,48898
kva,timed_endpoints,42619
kva,wire_length_um,472621
kva_a1,bench_allocations_per_cycle,1
kva_a1,bench_releases_per_cycle,1
kva_a1,bench_translation_latency_cycles,6
kva_a1,bench_translations_per_cycle,8
kva_a1,cell_area_um2,8683.94
kva_a1,core_area_um2,43359.2
kva_a1,die_area_um2,45196.7
kva_a1,excepted_endpoints,16
kva_a1,exceptions,10
kva_a1,hold_slack_ns,0.000408
kva_a1,max_delays_ns,3.75
kva_a1,period_ns,1.25
kva_a1,power_mw,125.045
kva_a1,setup_slack_ns,0.006714
kva_a1,synth_cells,49497
kva_a1,timed_endpoints,42627
kva_a1,wire_length_um,473728
