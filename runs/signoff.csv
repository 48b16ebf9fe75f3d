name,figure,value
cpe,bench_clusters_per_kcycle,799
cpe,bench_latency_cycles,112
cpe,bench_random_mix_clusters_per_kcycle,780.6
cpe,cell_area_um2,4561.97
cpe,core_area_um2,167708
cpe,die_area_um2,169485
cpe,excepted_endpoints,2096
cpe,exceptions,26
cpe,hold_slack_ns,0.001037
cpe,max_delays_ns,15.9596
cpe,period_ns,0.9596
cpe,power_mw,148.95
cpe,setup_slack_ns,0.020032
cpe,synth_cells,23501
cpe,timed_endpoints,26088
cpe,wire_length_um,623056
cpe_eco1,bench_clusters_per_kcycle,799
cpe_eco1,bench_latency_cycles,112
cpe_eco1,bench_random_mix_clusters_per_kcycle,780.6
cpe_eco1,cell_area_um2,4581.34
cpe_eco1,core_area_um2,167708
cpe_eco1,die_area_um2,169485
cpe_eco1,excepted_endpoints,2096
cpe_eco1,exceptions,26
cpe_eco1,hold_slack_ns,0.000743
cpe_eco1,max_delays_ns,15.9596
cpe_eco1,period_ns,0.9596
cpe_eco1,power_mw,148.972
cpe_eco1,setup_slack_ns,0.012383
cpe_eco1,synth_cells,23253
cpe_eco1,timed_endpoints,26156
cpe_eco1,wire_length_um,626133
cpe_tile,bench_cycles,9472
cpe_tile,bench_tile_clusters_per_kcycle,51.02
cpe_tile,bench_tile_latency_cycles,106
cpe_tile,cell_area_um2,3963.91
cpe_tile,core_area_um2,6960.56
cpe_tile,die_area_um2,7141.94
cpe_tile,excepted_endpoints,0
cpe_tile,exceptions,2
cpe_tile,hold_slack_ns,0.004334
cpe_tile,period_ns,0.9596
cpe_tile,power_mw,7.76786
cpe_tile,setup_slack_ns,0.017599
cpe_tile,synth_cells,23431
cpe_tile,timed_endpoints,23566
cpe_tile,wire_length_um,155004
