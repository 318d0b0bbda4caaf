name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,674578
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3848
acqmem,exceptions,10
acqmem,hold_slack_ns,0.017777
acqmem,max_delays_ns,7
acqmem,period_ns,7.1428
acqmem,power_mw,43.7968
acqmem,setup_slack_ns,0.745507
acqmem,synth_cells,18903
acqmem,timed_endpoints,32334
acqmem,wire_length_um,3.40276e+06
acqmem_eco1,bench_cycles,12438
acqmem_eco1,bench_link_words_per_cycle,0.999
acqmem_eco1,bench_samples_per_cycle,16
acqmem_eco1,bench_trigger_latency_cycles,5
acqmem_eco1,cell_area_um2,675704
acqmem_eco1,core_area_um2,3.64582e+06
acqmem_eco1,die_area_um2,3.73513e+06
acqmem_eco1,eco_cells_spent,214
acqmem_eco1,excepted_endpoints,3860
acqmem_eco1,exceptions,10
acqmem_eco1,hold_slack_ns,0.017908
acqmem_eco1,max_delays_ns,7
acqmem_eco1,period_ns,7.1428
acqmem_eco1,power_mw,47.8394
acqmem_eco1,setup_slack_ns,0.160782
acqmem_eco1,synth_cells,19049
acqmem_eco1,timed_endpoints,32372
acqmem_eco1,wire_length_um,3.42357e+06
acqmem_eco2,bench_cycles,12543
acqmem_eco2,bench_link_words_per_cycle,0.999
acqmem_eco2,bench_samples_per_cycle,16
acqmem_eco2,bench_trigger_latency_cycles,5
acqmem_eco2,cell_area_um2,675015
acqmem_eco2,core_area_um2,3.64582e+06
acqmem_eco2,die_area_um2,3.73513e+06
acqmem_eco2,eco_cells_spent,52
acqmem_eco2,excepted_endpoints,3848
acqmem_eco2,exceptions,10
acqmem_eco2,hold_slack_ns,0.017126
acqmem_eco2,max_delays_ns,7
acqmem_eco2,period_ns,7.1428
acqmem_eco2,power_mw,43.7989
acqmem_eco2,setup_slack_ns,0.735423
acqmem_eco2,synth_cells,18921
acqmem_eco2,timed_endpoints,32334
acqmem_eco2,wire_length_um,3.4052e+06
