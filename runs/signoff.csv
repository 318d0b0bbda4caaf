name,figure,value
acqmem,bench_cycles,12543
acqmem,bench_link_words_per_cycle,0.999
acqmem,bench_samples_per_cycle,16
acqmem,bench_trigger_latency_cycles,5
acqmem,cell_area_um2,687654
acqmem,core_area_um2,3.64582e+06
acqmem,die_area_um2,3.73513e+06
acqmem,excepted_endpoints,3728
acqmem,exceptions,10
acqmem,hold_slack_ns,0.016978
acqmem,max_delays_ns,7
acqmem,period_ns,7.1428
acqmem,power_mw,51.1053
acqmem,setup_slack_ns,1.16523
acqmem,synth_cells,20674
acqmem,timed_endpoints,32120
acqmem,wire_length_um,3.39759e+06
