name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,685406
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3882
acqmem,exceptions,10
acqmem,hold_slack_ns,0.046207
acqmem,max_delays_ns,6
acqmem,period_ns,7.1428
acqmem,power_mw,44.4052
acqmem,setup_slack_ns,0.832065
acqmem,synth_cells,18976
acqmem,timed_endpoints,32402
acqmem,wire_length_um,3.47722e+06
acqmem_160,bench_cycles,13493
acqmem_160,bench_link_words_per_cycle,0.999
acqmem_160,bench_samples_per_cycle,16
acqmem_160,bench_trigger_latency_cycles,5
acqmem_160,cell_area_um2,685406
acqmem_160,core_area_um2,3.64582e+06
acqmem_160,die_area_um2,3.73513e+06
acqmem_160,excepted_endpoints,3882
acqmem_160,exceptions,10
acqmem_160,hold_slack_ns,0.046207
acqmem_160,max_delays_ns,6
acqmem_160,period_ns,6.25
acqmem_160,power_mw,48.6988
acqmem_160,setup_slack_ns,0.413632
acqmem_160,synth_cells,18976
acqmem_160,timed_endpoints,32402
acqmem_160,wire_length_um,3.47722e+06
acqmem_16k,bench_cycles,18006
acqmem_16k,bench_link_words_per_cycle,1
acqmem_16k,bench_samples_per_cycle,16
acqmem_16k,bench_trigger_latency_cycles,5
acqmem_16k,cell_area_um2,691094
acqmem_16k,core_area_um2,4.40881e+06
acqmem_16k,die_area_um2,4.4986e+06
acqmem_16k,excepted_endpoints,3936
acqmem_16k,exceptions,10
acqmem_16k,hold_slack_ns,0.054135
acqmem_16k,max_delays_ns,6
acqmem_16k,period_ns,7.1428
acqmem_16k,power_mw,54.1555
acqmem_16k,setup_slack_ns,0.342926
acqmem_16k,synth_cells,19074
acqmem_16k,timed_endpoints,32583
acqmem_16k,wire_length_um,3.57346e+06
acqmem_16k_eco1,bench_cycles,17929
acqmem_16k_eco1,bench_link_words_per_cycle,1
acqmem_16k_eco1,bench_samples_per_cycle,16
acqmem_16k_eco1,bench_trigger_latency_cycles,5
acqmem_16k_eco1,cell_area_um2,692243
acqmem_16k_eco1,core_area_um2,4.40881e+06
acqmem_16k_eco1,die_area_um2,4.4986e+06
acqmem_16k_eco1,eco_cells_spent,241
acqmem_16k_eco1,excepted_endpoints,3948
acqmem_16k_eco1,exceptions,10
acqmem_16k_eco1,hold_slack_ns,0.053987
acqmem_16k_eco1,max_delays_ns,6
acqmem_16k_eco1,period_ns,7.1428
acqmem_16k_eco1,power_mw,60.1007
acqmem_16k_eco1,setup_slack_ns,0.342925
acqmem_16k_eco1,synth_cells,19174
acqmem_16k_eco1,timed_endpoints,32621
acqmem_16k_eco1,wire_length_um,3.59465e+06
acqmem_16k_eco2,bench_cycles,18006
acqmem_16k_eco2,bench_link_words_per_cycle,1
acqmem_16k_eco2,bench_samples_per_cycle,16
acqmem_16k_eco2,bench_trigger_latency_cycles,5
acqmem_16k_eco2,cell_area_um2,691094
acqmem_16k_eco2,core_area_um2,4.40881e+06
acqmem_16k_eco2,die_area_um2,4.4986e+06
acqmem_16k_eco2,eco_cells_spent,0
acqmem_16k_eco2,excepted_endpoints,3936
acqmem_16k_eco2,exceptions,10
acqmem_16k_eco2,hold_slack_ns,0.054135
acqmem_16k_eco2,max_delays_ns,6
acqmem_16k_eco2,period_ns,7.1428
acqmem_16k_eco2,power_mw,54.1576
acqmem_16k_eco2,setup_slack_ns,0.342922
acqmem_16k_eco2,synth_cells,19176
acqmem_16k_eco2,timed_endpoints,32583
acqmem_16k_eco2,wire_length_um,3.577e+06
acqmem_eco1,bench_cycles,12438
acqmem_eco1,bench_link_words_per_cycle,0.999
acqmem_eco1,bench_samples_per_cycle,16
acqmem_eco1,bench_trigger_latency_cycles,5
acqmem_eco1,cell_area_um2,686643
acqmem_eco1,core_area_um2,3.64582e+06
acqmem_eco1,die_area_um2,3.73513e+06
acqmem_eco1,eco_cells_spent,234
acqmem_eco1,excepted_endpoints,3894
acqmem_eco1,exceptions,10
acqmem_eco1,hold_slack_ns,0.046274
acqmem_eco1,max_delays_ns,6
acqmem_eco1,period_ns,7.1428
acqmem_eco1,power_mw,48.456
acqmem_eco1,setup_slack_ns,0.679104
acqmem_eco1,synth_cells,19014
acqmem_eco1,timed_endpoints,32440
acqmem_eco1,wire_length_um,3.49333e+06
acqmem_eco1_160,bench_cycles,13414
acqmem_eco1_160,bench_link_words_per_cycle,0.999
acqmem_eco1_160,bench_samples_per_cycle,16
acqmem_eco1_160,bench_trigger_latency_cycles,5
acqmem_eco1_160,cell_area_um2,686643
acqmem_eco1_160,core_area_um2,3.64582e+06
acqmem_eco1_160,die_area_um2,3.73513e+06
acqmem_eco1_160,eco_cells_spent,234
acqmem_eco1_160,excepted_endpoints,3894
acqmem_eco1_160,exceptions,10
acqmem_eco1_160,hold_slack_ns,0.046274
acqmem_eco1_160,max_delays_ns,6
acqmem_eco1_160,period_ns,6.25
acqmem_eco1_160,power_mw,53.7033
acqmem_eco1_160,setup_slack_ns,0.095537
acqmem_eco1_160,synth_cells,19014
acqmem_eco1_160,timed_endpoints,32440
acqmem_eco1_160,wire_length_um,3.49333e+06
acqmem_eco2,bench_cycles,12543
acqmem_eco2,bench_link_words_per_cycle,0.999
acqmem_eco2,bench_samples_per_cycle,16
acqmem_eco2,bench_trigger_latency_cycles,5
acqmem_eco2,cell_area_um2,685406
acqmem_eco2,core_area_um2,3.64582e+06
acqmem_eco2,die_area_um2,3.73513e+06
acqmem_eco2,eco_cells_spent,0
acqmem_eco2,excepted_endpoints,3882
acqmem_eco2,exceptions,10
acqmem_eco2,hold_slack_ns,0.044461
acqmem_eco2,max_delays_ns,6
acqmem_eco2,period_ns,7.1428
acqmem_eco2,power_mw,44.4153
acqmem_eco2,setup_slack_ns,0.832213
acqmem_eco2,synth_cells,19016
acqmem_eco2,timed_endpoints,32402
acqmem_eco2,wire_length_um,3.48043e+06
acqmem_eco2_160,bench_cycles,13493
acqmem_eco2_160,bench_link_words_per_cycle,0.999
acqmem_eco2_160,bench_samples_per_cycle,16
acqmem_eco2_160,bench_trigger_latency_cycles,5
acqmem_eco2_160,cell_area_um2,685406
acqmem_eco2_160,core_area_um2,3.64582e+06
acqmem_eco2_160,die_area_um2,3.73513e+06
acqmem_eco2_160,eco_cells_spent,0
acqmem_eco2_160,excepted_endpoints,3882
acqmem_eco2_160,exceptions,10
acqmem_eco2_160,hold_slack_ns,0.044461
acqmem_eco2_160,max_delays_ns,6
acqmem_eco2_160,period_ns,6.25
acqmem_eco2_160,power_mw,48.7102
acqmem_eco2_160,setup_slack_ns,0.333423
acqmem_eco2_160,synth_cells,19016
acqmem_eco2_160,timed_endpoints,32402
acqmem_eco2_160,wire_length_um,3.48043e+06
