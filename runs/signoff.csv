name,figure,value
anc,bench_block_cycles,18438
anc,bench_idle_from_ns,911680
anc,bench_latency_cycles,137
anc,bench_power_to_ns,9.88598e+06
anc,bench_workload_from_ns,1.8508e+06
anc,cell_area_um2,1.0861e+06
anc,core_area_um2,6.23064e+06
anc,die_area_um2,6.33732e+06
anc,excepted_endpoints,31874
anc,exceptions,36
anc,hold_slack_ns,0.03619
anc,max_delays_ns,65.467
anc,period_ns,11.904
anc,power_mw,19.4655
anc,setup_slack_ns,0.226885
anc,synth_cells,81583
anc,timed_endpoints,164675
anc,wire_length_um,4.651e+06
