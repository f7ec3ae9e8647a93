name,figure,value
nds_part,bench_cycles,4503
nds_part,bench_fill_to_wake_max_cycles,12
nds_part,bench_hit_latency_max_cycles,4
nds_part,bench_hit_reads_per_kcycle,4000
nds_part,cell_area_um2,5765.62
nds_part,core_area_um2,27221
nds_part,die_area_um2,27411.3
nds_part,excepted_endpoints,0
nds_part,exceptions,4
nds_part,hold_slack_ns,0.004537
nds_part,period_ns,0.943
nds_part,power_mw,48.5496
nds_part,setup_slack_ns,0.022441
nds_part,synth_cells,31278
nds_part,timed_endpoints,39840
nds_part,wire_length_um,401069
nds_part_eco,bench_cycles,4503
nds_part_eco,bench_fill_to_wake_max_cycles,12
nds_part_eco,bench_hit_latency_max_cycles,4
nds_part_eco,bench_hit_reads_per_kcycle,4000
nds_part_eco,cell_area_um2,5767.37
nds_part_eco,core_area_um2,27221
nds_part_eco,die_area_um2,27411.3
nds_part_eco,eco_cells,24
nds_part_eco,excepted_endpoints,0
nds_part_eco,exceptions,4
nds_part_eco,hold_slack_ns,0.003633
nds_part_eco,period_ns,0.943
nds_part_eco,power_mw,48.554
nds_part_eco,setup_slack_ns,0.022706
nds_part_eco,synth_cells,31022
nds_part_eco,timed_endpoints,39848
nds_part_eco,wire_length_um,402120
nds_top,bench_cycles,4503
nds_top,bench_fill_to_wake_max_cycles,12
nds_top,bench_hit_latency_max_cycles,4
nds_top,bench_hit_reads_per_kcycle,4000
nds_top,cell_area_um2,3671.91
nds_top,core_area_um2,151669
nds_top,die_area_um2,152966
nds_top,excepted_endpoints,2228
nds_top,exceptions,10
nds_top,hold_slack_ns,0.00458
nds_top,max_delays_ns,5.943
nds_top,period_ns,0.943
nds_top,power_mw,242.288
nds_top,setup_slack_ns,0.080555
nds_top,synth_cells,16393
nds_top,timed_endpoints,27562
nds_top,wire_length_um,659886
nds_top_eco,bench_cycles,4503
nds_top_eco,bench_fill_to_wake_max_cycles,12
nds_top_eco,bench_hit_latency_max_cycles,4
nds_top_eco,bench_hit_reads_per_kcycle,4000
nds_top_eco,cell_area_um2,3671.91
nds_top_eco,core_area_um2,151669
nds_top_eco,die_area_um2,152966
nds_top_eco,excepted_endpoints,2228
nds_top_eco,exceptions,10
nds_top_eco,hold_slack_ns,0.00458
nds_top_eco,max_delays_ns,5.943
nds_top_eco,period_ns,0.943
nds_top_eco,power_mw,242.305
nds_top_eco,setup_slack_ns,0.043396
nds_top_eco,synth_cells,16393
nds_top_eco,timed_endpoints,27562
nds_top_eco,wire_length_um,659886
