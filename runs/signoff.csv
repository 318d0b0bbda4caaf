name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,694538
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3732
acqmem,exceptions,10
acqmem,hold_slack_ns,0.043521
acqmem,max_delays_ns,6
acqmem,period_ns,7.1428
acqmem,power_mw,46.2957
acqmem,setup_slack_ns,1.03267
acqmem,synth_cells,19112
acqmem,timed_endpoints,32356
acqmem,wire_length_um,3.51978e+06
acqmem_160,bench_cycles,13493
acqmem_160,bench_link_words_per_cycle,0.999
acqmem_160,bench_samples_per_cycle,16
acqmem_160,bench_trigger_latency_cycles,5
acqmem_160,cell_area_um2,694538
acqmem_160,core_area_um2,3.64582e+06
acqmem_160,die_area_um2,3.73513e+06
acqmem_160,excepted_endpoints,3732
acqmem_160,exceptions,10
acqmem_160,hold_slack_ns,0.043521
acqmem_160,max_delays_ns,6
acqmem_160,period_ns,6.25
acqmem_160,power_mw,50.8332
acqmem_160,setup_slack_ns,0.458384
acqmem_160,synth_cells,19112
acqmem_160,timed_endpoints,32356
acqmem_160,wire_length_um,3.51978e+06
acqmem_16k,bench_cycles,18006
acqmem_16k,bench_link_words_per_cycle,1
acqmem_16k,bench_samples_per_cycle,16
acqmem_16k,bench_trigger_latency_cycles,5
acqmem_16k,cell_area_um2,694037
acqmem_16k,core_area_um2,4.40881e+06
acqmem_16k,die_area_um2,4.4986e+06
acqmem_16k,excepted_endpoints,3784
acqmem_16k,exceptions,10
acqmem_16k,hold_slack_ns,0.005066
acqmem_16k,max_delays_ns,6
acqmem_16k,period_ns,7.1428
acqmem_16k,power_mw,52.6196
acqmem_16k,setup_slack_ns,0.375532
acqmem_16k,synth_cells,19380
acqmem_16k,timed_endpoints,32544
acqmem_16k,wire_length_um,3.59231e+06
acqmem_16k_eco1,bench_cycles,17929
acqmem_16k_eco1,bench_link_words_per_cycle,1
acqmem_16k_eco1,bench_samples_per_cycle,16
acqmem_16k_eco1,bench_trigger_latency_cycles,5
acqmem_16k_eco1,cell_area_um2,695229
acqmem_16k_eco1,core_area_um2,4.40881e+06
acqmem_16k_eco1,die_area_um2,4.4986e+06
acqmem_16k_eco1,eco_cells_spent,279
acqmem_16k_eco1,excepted_endpoints,3796
acqmem_16k_eco1,exceptions,10
acqmem_16k_eco1,hold_slack_ns,0.005054
acqmem_16k_eco1,max_delays_ns,6
acqmem_16k_eco1,period_ns,7.1428
acqmem_16k_eco1,power_mw,58.5524
acqmem_16k_eco1,setup_slack_ns,0.37558
acqmem_16k_eco1,synth_cells,19428
acqmem_16k_eco1,timed_endpoints,32582
acqmem_16k_eco1,wire_length_um,3.61308e+06
acqmem_16k_eco2,bench_cycles,18006
acqmem_16k_eco2,bench_link_words_per_cycle,1
acqmem_16k_eco2,bench_samples_per_cycle,16
acqmem_16k_eco2,bench_trigger_latency_cycles,5
acqmem_16k_eco2,cell_area_um2,694037
acqmem_16k_eco2,core_area_um2,4.40881e+06
acqmem_16k_eco2,die_area_um2,4.4986e+06
acqmem_16k_eco2,eco_cells_spent,0
acqmem_16k_eco2,excepted_endpoints,3784
acqmem_16k_eco2,exceptions,10
acqmem_16k_eco2,hold_slack_ns,0.005066
acqmem_16k_eco2,max_delays_ns,6
acqmem_16k_eco2,period_ns,7.1428
acqmem_16k_eco2,power_mw,52.6236
acqmem_16k_eco2,setup_slack_ns,0.375532
acqmem_16k_eco2,synth_cells,19361
acqmem_16k_eco2,timed_endpoints,32544
acqmem_16k_eco2,wire_length_um,3.59616e+06
acqmem_eco1,bench_cycles,12438
acqmem_eco1,bench_link_words_per_cycle,0.999
acqmem_eco1,bench_samples_per_cycle,16
acqmem_eco1,bench_trigger_latency_cycles,5
acqmem_eco1,cell_area_um2,695909
acqmem_eco1,core_area_um2,3.64582e+06
acqmem_eco1,die_area_um2,3.73513e+06
acqmem_eco1,eco_cells_spent,222
acqmem_eco1,excepted_endpoints,3744
acqmem_eco1,exceptions,10
acqmem_eco1,hold_slack_ns,0.043393
acqmem_eco1,max_delays_ns,6
acqmem_eco1,period_ns,7.1428
acqmem_eco1,power_mw,50.3246
acqmem_eco1,setup_slack_ns,0.540475
acqmem_eco1,synth_cells,19207
acqmem_eco1,timed_endpoints,32394
acqmem_eco1,wire_length_um,3.53722e+06
acqmem_eco1_160,bench_cycles,13414
acqmem_eco1_160,bench_link_words_per_cycle,0.999
acqmem_eco1_160,bench_samples_per_cycle,16
acqmem_eco1_160,bench_trigger_latency_cycles,5
acqmem_eco1_160,cell_area_um2,695909
acqmem_eco1_160,core_area_um2,3.64582e+06
acqmem_eco1_160,die_area_um2,3.73513e+06
acqmem_eco1_160,eco_cells_spent,222
acqmem_eco1_160,excepted_endpoints,3744
acqmem_eco1_160,exceptions,10
acqmem_eco1_160,hold_slack_ns,0.043393
acqmem_eco1_160,max_delays_ns,6
acqmem_eco1_160,period_ns,6.25
acqmem_eco1_160,power_mw,55.8115
acqmem_eco1_160,setup_slack_ns,-0.352325
acqmem_eco1_160,synth_cells,19207
acqmem_eco1_160,timed_endpoints,32394
acqmem_eco1_160,wire_length_um,3.53722e+06
acqmem_eco2,bench_cycles,12543
acqmem_eco2,bench_link_words_per_cycle,0.999
acqmem_eco2,bench_samples_per_cycle,16
acqmem_eco2,bench_trigger_latency_cycles,5
acqmem_eco2,cell_area_um2,694538
acqmem_eco2,core_area_um2,3.64582e+06
acqmem_eco2,die_area_um2,3.73513e+06
acqmem_eco2,eco_cells_spent,0
acqmem_eco2,excepted_endpoints,3732
acqmem_eco2,exceptions,10
acqmem_eco2,hold_slack_ns,0.043521
acqmem_eco2,max_delays_ns,6
acqmem_eco2,period_ns,7.1428
acqmem_eco2,power_mw,46.2991
acqmem_eco2,setup_slack_ns,1.03294
acqmem_eco2,synth_cells,19132
acqmem_eco2,timed_endpoints,32356
acqmem_eco2,wire_length_um,3.52315e+06
acqmem_eco2_160,bench_cycles,13493
acqmem_eco2_160,bench_link_words_per_cycle,0.999
acqmem_eco2_160,bench_samples_per_cycle,16
acqmem_eco2_160,bench_trigger_latency_cycles,5
acqmem_eco2_160,cell_area_um2,694538
acqmem_eco2_160,core_area_um2,3.64582e+06
acqmem_eco2_160,die_area_um2,3.73513e+06
acqmem_eco2_160,eco_cells_spent,0
acqmem_eco2_160,excepted_endpoints,3732
acqmem_eco2_160,exceptions,10
acqmem_eco2_160,hold_slack_ns,0.043521
acqmem_eco2_160,max_delays_ns,6
acqmem_eco2_160,period_ns,6.25
acqmem_eco2_160,power_mw,50.8369
acqmem_eco2_160,setup_slack_ns,0.415639
acqmem_eco2_160,synth_cells,19132
acqmem_eco2_160,timed_endpoints,32356
acqmem_eco2_160,wire_length_um,3.52315e+06
