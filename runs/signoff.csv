name,figure,value
cooper_meq,bench_latency_cycles,6
cooper_meq,bench_load_end_ns,1084.14
cooper_meq,bench_load_start_ns,819.214
cooper_meq,bench_symbols_per_cycle,12
cooper_meq,bench_update_latency_cycles,7
cooper_meq,cell_area_um2,7135.38
cooper_meq,core_area_um2,106107
cooper_meq,die_area_um2,109249
cooper_meq,excepted_endpoints,334
cooper_meq,exceptions,8
cooper_meq,hold_slack_ns,-0.007364
cooper_meq,max_delays_ns,0.888889
cooper_meq,period_ns,0.888889
cooper_meq,power_mw,195.217
cooper_meq,setup_slack_ns,-0.183926
cooper_meq,synth_cells,41153
cooper_meq,timed_endpoints,23706
cooper_meq,wire_length_um,919838
meq_tile,bench_latency_cycles,6
meq_tile,bench_load_end_ns,1084.14
meq_tile,bench_load_start_ns,819.214
meq_tile,bench_symbols_per_cycle,12
meq_tile,bench_update_latency_cycles,7
meq_tile,cell_area_um2,3478.73
meq_tile,core_area_um2,5700.55
meq_tile,die_area_um2,6031.92
meq_tile,excepted_endpoints,0
meq_tile,exceptions,1
meq_tile,hold_slack_ns,0.011523
meq_tile,period_ns,0.888889
meq_tile,power_mw,12.1969
meq_tile,setup_slack_ns,0.007462
meq_tile,synth_cells,25088
meq_tile,timed_endpoints,6844
meq_tile,wire_length_um,102681
