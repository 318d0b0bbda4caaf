name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,693841
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3776
acqmem,exceptions,10
acqmem,hold_slack_ns,0.047808
acqmem,max_delays_ns,7
acqmem,period_ns,7.1428
acqmem,power_mw,51.9241
acqmem,setup_slack_ns,1.24827
acqmem,synth_cells,20848
acqmem,timed_endpoints,32276
acqmem,wire_length_um,3.46916e+06
acqmem_eco1,bench_cycles,12438
acqmem_eco1,bench_link_words_per_cycle,0.999
acqmem_eco1,bench_samples_per_cycle,16
acqmem_eco1,bench_trigger_latency_cycles,5
acqmem_eco1,cell_area_um2,695445
acqmem_eco1,core_area_um2,3.64582e+06
acqmem_eco1,die_area_um2,3.73513e+06
acqmem_eco1,eco_cells_spent,240
acqmem_eco1,excepted_endpoints,3788
acqmem_eco1,exceptions,10
acqmem_eco1,hold_slack_ns,0.047995
acqmem_eco1,max_delays_ns,7
acqmem_eco1,period_ns,7.1428
acqmem_eco1,power_mw,55.9707
acqmem_eco1,setup_slack_ns,0.194637
acqmem_eco1,synth_cells,20877
acqmem_eco1,timed_endpoints,32314
acqmem_eco1,wire_length_um,3.48922e+06
acqmem_eco2,bench_cycles,12543
acqmem_eco2,bench_link_words_per_cycle,0.999
acqmem_eco2,bench_samples_per_cycle,16
acqmem_eco2,bench_trigger_latency_cycles,5
acqmem_eco2,cell_area_um2,694275
acqmem_eco2,core_area_um2,3.64582e+06
acqmem_eco2,die_area_um2,3.73513e+06
acqmem_eco2,eco_cells_spent,53
acqmem_eco2,excepted_endpoints,3776
acqmem_eco2,exceptions,10
acqmem_eco2,hold_slack_ns,0.044906
acqmem_eco2,max_delays_ns,7
acqmem_eco2,period_ns,7.1428
acqmem_eco2,power_mw,51.928
acqmem_eco2,setup_slack_ns,0.3181
acqmem_eco2,synth_cells,20841
acqmem_eco2,timed_endpoints,32276
acqmem_eco2,wire_length_um,3.47572e+06
