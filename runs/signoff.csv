name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,694251
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3728
acqmem,exceptions,10
acqmem,hold_slack_ns,0.00256
acqmem,max_delays_ns,6
acqmem,period_ns,7.1428
acqmem,power_mw,43.9885
acqmem,setup_slack_ns,1.16641
acqmem,synth_cells,19111
acqmem,timed_endpoints,32348
acqmem,wire_length_um,3.54848e+06
acqmem_160,bench_cycles,13493
acqmem_160,bench_link_words_per_cycle,0.999
acqmem_160,bench_samples_per_cycle,16
acqmem_160,bench_trigger_latency_cycles,5
acqmem_160,cell_area_um2,694251
acqmem_160,core_area_um2,3.64582e+06
acqmem_160,die_area_um2,3.73513e+06
acqmem_160,excepted_endpoints,3728
acqmem_160,exceptions,10
acqmem_160,hold_slack_ns,0.00256
acqmem_160,max_delays_ns,6
acqmem_160,period_ns,6.25
acqmem_160,power_mw,48.2169
acqmem_160,setup_slack_ns,0.418166
acqmem_160,synth_cells,19111
acqmem_160,timed_endpoints,32348
acqmem_160,wire_length_um,3.54848e+06
acqmem_16k,bench_cycles,18006
acqmem_16k,bench_link_words_per_cycle,1
acqmem_16k,bench_samples_per_cycle,16
acqmem_16k,bench_trigger_latency_cycles,5
acqmem_16k,cell_area_um2,693776
acqmem_16k,core_area_um2,4.40881e+06
acqmem_16k,die_area_um2,4.4986e+06
acqmem_16k,excepted_endpoints,3784
acqmem_16k,exceptions,10
acqmem_16k,hold_slack_ns,0.01353
acqmem_16k,max_delays_ns,6
acqmem_16k,period_ns,7.1428
acqmem_16k,power_mw,51.8874
acqmem_16k,setup_slack_ns,0.450884
acqmem_16k,synth_cells,19398
acqmem_16k,timed_endpoints,32544
acqmem_16k,wire_length_um,3.62628e+06
acqmem_16k_eco1,bench_cycles,17929
acqmem_16k_eco1,bench_link_words_per_cycle,1
acqmem_16k_eco1,bench_samples_per_cycle,16
acqmem_16k_eco1,bench_trigger_latency_cycles,5
acqmem_16k_eco1,cell_area_um2,694944
acqmem_16k_eco1,core_area_um2,4.40881e+06
acqmem_16k_eco1,die_area_um2,4.4986e+06
acqmem_16k_eco1,eco_cells_spent,215
acqmem_16k_eco1,excepted_endpoints,3796
acqmem_16k_eco1,exceptions,10
acqmem_16k_eco1,hold_slack_ns,0.013621
acqmem_16k_eco1,max_delays_ns,6
acqmem_16k_eco1,period_ns,7.1428
acqmem_16k_eco1,power_mw,57.8258
acqmem_16k_eco1,setup_slack_ns,0.421988
acqmem_16k_eco1,synth_cells,19410
acqmem_16k_eco1,timed_endpoints,32582
acqmem_16k_eco1,wire_length_um,3.63935e+06
acqmem_16k_eco2,bench_cycles,18006
acqmem_16k_eco2,bench_link_words_per_cycle,1
acqmem_16k_eco2,bench_samples_per_cycle,16
acqmem_16k_eco2,bench_trigger_latency_cycles,5
acqmem_16k_eco2,cell_area_um2,693776
acqmem_16k_eco2,core_area_um2,4.40881e+06
acqmem_16k_eco2,die_area_um2,4.4986e+06
acqmem_16k_eco2,eco_cells_spent,0
acqmem_16k_eco2,excepted_endpoints,3784
acqmem_16k_eco2,exceptions,10
acqmem_16k_eco2,hold_slack_ns,0.013535
acqmem_16k_eco2,max_delays_ns,6
acqmem_16k_eco2,period_ns,7.1428
acqmem_16k_eco2,power_mw,51.8888
acqmem_16k_eco2,setup_slack_ns,0.450884
acqmem_16k_eco2,synth_cells,19389
acqmem_16k_eco2,timed_endpoints,32544
acqmem_16k_eco2,wire_length_um,3.62947e+06
acqmem_eco1,bench_cycles,12438
acqmem_eco1,bench_link_words_per_cycle,0.999
acqmem_eco1,bench_samples_per_cycle,16
acqmem_eco1,bench_trigger_latency_cycles,5
acqmem_eco1,cell_area_um2,695425
acqmem_eco1,core_area_um2,3.64582e+06
acqmem_eco1,die_area_um2,3.73513e+06
acqmem_eco1,eco_cells_spent,212
acqmem_eco1,excepted_endpoints,3740
acqmem_eco1,exceptions,10
acqmem_eco1,hold_slack_ns,0.002835
acqmem_eco1,max_delays_ns,6
acqmem_eco1,period_ns,7.1428
acqmem_eco1,power_mw,48.0285
acqmem_eco1,setup_slack_ns,1.08344
acqmem_eco1,synth_cells,19136
acqmem_eco1,timed_endpoints,32386
acqmem_eco1,wire_length_um,3.55851e+06
acqmem_eco1_160,bench_cycles,13414
acqmem_eco1_160,bench_link_words_per_cycle,0.999
acqmem_eco1_160,bench_samples_per_cycle,16
acqmem_eco1_160,bench_trigger_latency_cycles,5
acqmem_eco1_160,cell_area_um2,695425
acqmem_eco1_160,core_area_um2,3.64582e+06
acqmem_eco1_160,die_area_um2,3.73513e+06
acqmem_eco1_160,eco_cells_spent,212
acqmem_eco1_160,excepted_endpoints,3740
acqmem_eco1_160,exceptions,10
acqmem_eco1_160,hold_slack_ns,0.002835
acqmem_eco1_160,max_delays_ns,6
acqmem_eco1_160,period_ns,6.25
acqmem_eco1_160,power_mw,53.2089
acqmem_eco1_160,setup_slack_ns,0.190643
acqmem_eco1_160,synth_cells,19136
acqmem_eco1_160,timed_endpoints,32386
acqmem_eco1_160,wire_length_um,3.55851e+06
acqmem_eco2,bench_cycles,12543
acqmem_eco2,bench_link_words_per_cycle,0.999
acqmem_eco2,bench_samples_per_cycle,16
acqmem_eco2,bench_trigger_latency_cycles,5
acqmem_eco2,cell_area_um2,694251
acqmem_eco2,core_area_um2,3.64582e+06
acqmem_eco2,die_area_um2,3.73513e+06
acqmem_eco2,eco_cells_spent,0
acqmem_eco2,excepted_endpoints,3728
acqmem_eco2,exceptions,10
acqmem_eco2,hold_slack_ns,0.00256
acqmem_eco2,max_delays_ns,6
acqmem_eco2,period_ns,7.1428
acqmem_eco2,power_mw,43.9906
acqmem_eco2,setup_slack_ns,1.16641
acqmem_eco2,synth_cells,19203
acqmem_eco2,timed_endpoints,32348
acqmem_eco2,wire_length_um,3.55184e+06
acqmem_eco2_160,bench_cycles,13493
acqmem_eco2_160,bench_link_words_per_cycle,0.999
acqmem_eco2_160,bench_samples_per_cycle,16
acqmem_eco2_160,bench_trigger_latency_cycles,5
acqmem_eco2_160,cell_area_um2,694251
acqmem_eco2_160,core_area_um2,3.64582e+06
acqmem_eco2_160,die_area_um2,3.73513e+06
acqmem_eco2_160,eco_cells_spent,0
acqmem_eco2_160,excepted_endpoints,3728
acqmem_eco2_160,exceptions,10
acqmem_eco2_160,hold_slack_ns,0.00256
acqmem_eco2_160,max_delays_ns,6
acqmem_eco2_160,period_ns,6.25
acqmem_eco2_160,power_mw,48.2191
acqmem_eco2_160,setup_slack_ns,0.418166
acqmem_eco2_160,synth_cells,19203
acqmem_eco2_160,timed_endpoints,32348
acqmem_eco2_160,wire_length_um,3.55184e+06
