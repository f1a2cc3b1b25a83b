name,figure,value
kvg_part,bench_cycles,25587
kvg_part,bench_latency_max_cycles,88
kvg_part,bench_latency_unloaded_max_cycles,15
kvg_part,bench_row_pairs_per_kcycle,1999
kvg_part,cell_area_um2,2979.96
kvg_part,core_area_um2,29971.3
kvg_part,die_area_um2,30737
kvg_part,excepted_endpoints,0
kvg_part,exceptions,2
kvg_part,hold_slack_ns,0.008737
kvg_part,period_ns,0.943
kvg_part,power_mw,70.5183
kvg_part,setup_slack_ns,0.014539
kvg_part,synth_cells,14705
kvg_part,timed_endpoints,17490
kvg_part,wire_length_um,320387
kvg_top-base,bench_cycles,25587
kvg_top-base,bench_latency_max_cycles,88
kvg_top-base,bench_latency_unloaded_max_cycles,15
kvg_top-base,bench_row_pairs_per_kcycle,1999
kvg_top-base,cell_area_um2,6358.08
kvg_top-base,core_area_um2,157911
kvg_top-base,die_area_um2,158071
kvg_top-base,excepted_endpoints,0
kvg_top-base,exceptions,2
kvg_top-base,hold_slack_ns,-0.01801
kvg_top-base,period_ns,0.943
kvg_top-base,power_mw,321.683
kvg_top-base,setup_slack_ns,0.005964
kvg_top-base,synth_cells,30949
kvg_top-base,timed_endpoints,38660
kvg_top-base,wire_length_um,950040
kvg_top-eco1,bench_cycles,25587
kvg_top-eco1,bench_latency_max_cycles,88
kvg_top-eco1,bench_latency_unloaded_max_cycles,15
kvg_top-eco1,bench_row_pairs_per_kcycle,1999
kvg_top-eco1,cell_area_um2,6360.2
kvg_top-eco1,core_area_um2,157911
kvg_top-eco1,die_area_um2,158071
kvg_top-eco1,eco_cells_added_or_moved,22
kvg_top-eco1,excepted_endpoints,0
kvg_top-eco1,exceptions,2
kvg_top-eco1,hold_slack_ns,-0.019355
kvg_top-eco1,period_ns,0.943
kvg_top-eco1,power_mw,321.685
kvg_top-eco1,setup_slack_ns,0.009712
kvg_top-eco1,synth_cells,30931
kvg_top-eco1,timed_endpoints,38664
kvg_top-eco1,wire_length_um,951700
kvg_top-eco2,bench_cycles,25587
kvg_top-eco2,bench_latency_max_cycles,88
kvg_top-eco2,bench_latency_unloaded_max_cycles,15
kvg_top-eco2,bench_row_pairs_per_kcycle,1999
kvg_top-eco2,cell_area_um2,6393.77
kvg_top-eco2,core_area_um2,157911
kvg_top-eco2,die_area_um2,158071
kvg_top-eco2,eco_cells_added_or_moved,203
kvg_top-eco2,excepted_endpoints,0
kvg_top-eco2,exceptions,2
kvg_top-eco2,hold_slack_ns,-0.009568
kvg_top-eco2,period_ns,0.943
kvg_top-eco2,power_mw,321.69
kvg_top-eco2,setup_slack_ns,-0.459263
kvg_top-eco2,synth_cells,31210
kvg_top-eco2,timed_endpoints,38674
kvg_top-eco2,wire_length_um,959382
