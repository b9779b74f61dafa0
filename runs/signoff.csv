name,figure,value
kva,bench_allocations_per_cycle,1
kva,bench_releases_per_cycle,1
kva,bench_translation_latency_cycles,6
kva,bench_translations_per_cycle,8
kva,cell_area_um2,8367.99
kva,core_area_um2,43359.2
kva,die_area_um2,45196.7
kva,excepted_endpoints,7927
kva,exceptions,13
kva,hold_slack_ns,0.010211
kva,max_delays_ns,3.75
kva,period_ns,1.25
kva,power_mw,125.171
kva,setup_slack_ns,0.014529
kva,synth_cells,49385
kva,timed_endpoints,42624
kva,wire_length_um,470121
kva_a1,bench_allocations_per_cycle,1
kva_a1,bench_releases_per_cycle,1
kva_a1,bench_translation_latency_cycles,6
kva_a1,bench_translations_per_cycle,8
kva_a1,cell_area_um2,8367.99
kva_a1,core_area_um2,43359.2
kva_a1,die_area_um2,45196.7
kva_a1,excepted_endpoints,7936
kva_a1,exceptions,13
kva_a1,hold_slack_ns,0.010222
kva_a1,max_delays_ns,3.75
kva_a1,period_ns,1.25
kva_a1,power_mw,125.171
kva_a1,setup_slack_ns,0.014521
kva_a1,synth_cells,49677
kva_a1,timed_endpoints,42632
kva_a1,wire_length_um,471289
