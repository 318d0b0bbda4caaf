name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,679315
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3848
acqmem,exceptions,10
acqmem,hold_slack_ns,0.042231
acqmem,max_delays_ns,6
acqmem,period_ns,7.1428
acqmem,power_mw,44.1076
acqmem,setup_slack_ns,1.20111
acqmem,synth_cells,18976
acqmem,timed_endpoints,32334
acqmem,wire_length_um,3.39426e+06
acqmem_160,bench_cycles,13493
acqmem_160,bench_link_words_per_cycle,0.999
acqmem_160,bench_samples_per_cycle,16
acqmem_160,bench_trigger_latency_cycles,5
acqmem_160,cell_area_um2,679315
acqmem_160,core_area_um2,3.64582e+06
acqmem_160,die_area_um2,3.73513e+06
acqmem_160,excepted_endpoints,3848
acqmem_160,exceptions,10
acqmem_160,hold_slack_ns,0.042231
acqmem_160,max_delays_ns,6
acqmem_160,period_ns,6.25
acqmem_160,power_mw,48.3723
acqmem_160,setup_slack_ns,0.66017
acqmem_160,synth_cells,18976
acqmem_160,timed_endpoints,32334
acqmem_160,wire_length_um,3.39426e+06
acqmem_eco1,bench_cycles,12438
acqmem_eco1,bench_link_words_per_cycle,0.999
acqmem_eco1,bench_samples_per_cycle,16
acqmem_eco1,bench_trigger_latency_cycles,5
acqmem_eco1,cell_area_um2,680547
acqmem_eco1,core_area_um2,3.64582e+06
acqmem_eco1,die_area_um2,3.73513e+06
acqmem_eco1,eco_cells_spent,232
acqmem_eco1,excepted_endpoints,3860
acqmem_eco1,exceptions,10
acqmem_eco1,hold_slack_ns,0.042172
acqmem_eco1,max_delays_ns,6
acqmem_eco1,period_ns,7.1428
acqmem_eco1,power_mw,48.1497
acqmem_eco1,setup_slack_ns,1.09676
acqmem_eco1,synth_cells,19014
acqmem_eco1,timed_endpoints,32372
acqmem_eco1,wire_length_um,3.41319e+06
acqmem_eco1_160,bench_cycles,13414
acqmem_eco1_160,bench_link_words_per_cycle,0.999
acqmem_eco1_160,bench_samples_per_cycle,16
acqmem_eco1_160,bench_trigger_latency_cycles,5
acqmem_eco1_160,cell_area_um2,680547
acqmem_eco1_160,core_area_um2,3.64582e+06
acqmem_eco1_160,die_area_um2,3.73513e+06
acqmem_eco1_160,eco_cells_spent,232
acqmem_eco1_160,excepted_endpoints,3860
acqmem_eco1_160,exceptions,10
acqmem_eco1_160,hold_slack_ns,0.042172
acqmem_eco1_160,max_delays_ns,6
acqmem_eco1_160,period_ns,6.25
acqmem_eco1_160,power_mw,53.3666
acqmem_eco1_160,setup_slack_ns,0.203963
acqmem_eco1_160,synth_cells,19014
acqmem_eco1_160,timed_endpoints,32372
acqmem_eco1_160,wire_length_um,3.41319e+06
acqmem_eco2,bench_cycles,12543
acqmem_eco2,bench_link_words_per_cycle,0.999
acqmem_eco2,bench_samples_per_cycle,16
acqmem_eco2,bench_trigger_latency_cycles,5
acqmem_eco2,cell_area_um2,679738
acqmem_eco2,core_area_um2,3.64582e+06
acqmem_eco2,die_area_um2,3.73513e+06
acqmem_eco2,eco_cells_spent,52
acqmem_eco2,excepted_endpoints,3848
acqmem_eco2,exceptions,10
acqmem_eco2,hold_slack_ns,0.042231
acqmem_eco2,max_delays_ns,6
acqmem_eco2,period_ns,7.1428
acqmem_eco2,power_mw,44.1103
acqmem_eco2,setup_slack_ns,1.20111
acqmem_eco2,synth_cells,19016
acqmem_eco2,timed_endpoints,32334
acqmem_eco2,wire_length_um,3.39609e+06
acqmem_eco2_160,bench_cycles,13493
acqmem_eco2_160,bench_link_words_per_cycle,0.999
acqmem_eco2_160,bench_samples_per_cycle,16
acqmem_eco2_160,bench_trigger_latency_cycles,5
acqmem_eco2_160,cell_area_um2,679738
acqmem_eco2_160,core_area_um2,3.64582e+06
acqmem_eco2_160,die_area_um2,3.73513e+06
acqmem_eco2_160,eco_cells_spent,52
acqmem_eco2_160,excepted_endpoints,3848
acqmem_eco2_160,exceptions,10
acqmem_eco2_160,hold_slack_ns,0.042231
acqmem_eco2_160,max_delays_ns,6
acqmem_eco2_160,period_ns,6.25
acqmem_eco2_160,power_mw,48.3752
acqmem_eco2_160,setup_slack_ns,0.66017
acqmem_eco2_160,synth_cells,19016
acqmem_eco2_160,timed_endpoints,32334
acqmem_eco2_160,wire_length_um,3.39609e+06
