name,figure,value
harbory_sre,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre,bench_read_latency_cycles,7
harbory_sre,bench_read_latency_spread_cycles,0
harbory_sre,bench_sustained_min_skew_entries,21
harbory_sre,bench_sustained_vectors_per_cycle,1
harbory_sre,cell_area_um2,12829
harbory_sre,core_area_um2,45854.9
harbory_sre,die_area_um2,47731.4
harbory_sre,excepted_endpoints,5744
harbory_sre,exceptions,18
harbory_sre,hold_slack_ns,0.015124
harbory_sre,max_delays_ns,11.333
harbory_sre,period_ns,0.889
harbory_sre,power_mw,76.2191
harbory_sre,setup_slack_ns,0.051745
harbory_sre,synth_cells,62728
harbory_sre,timed_endpoints,74157
harbory_sre,wire_length_um,608322
harbory_sre_compact,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre_compact,bench_read_latency_cycles,7
harbory_sre_compact,bench_read_latency_spread_cycles,0
harbory_sre_compact,bench_sustained_min_skew_entries,21
harbory_sre_compact,bench_sustained_vectors_per_cycle,1
harbory_sre_compact,cell_area_um2,12820.2
harbory_sre_compact,core_area_um2,38260.3
harbory_sre_compact,die_area_um2,39976.3
harbory_sre_compact,excepted_endpoints,5744
harbory_sre_compact,exceptions,18
harbory_sre_compact,hold_slack_ns,0.015175
harbory_sre_compact,max_delays_ns,11.333
harbory_sre_compact,period_ns,0.889
harbory_sre_compact,power_mw,75.7182
harbory_sre_compact,setup_slack_ns,0.038945
harbory_sre_compact,synth_cells,62728
harbory_sre_compact,timed_endpoints,74157
harbory_sre_compact,wire_length_um,578880
harbory_sre_eco1,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre_eco1,bench_read_latency_cycles,7
harbory_sre_eco1,bench_read_latency_spread_cycles,0
harbory_sre_eco1,bench_sustained_min_skew_entries,21
harbory_sre_eco1,bench_sustained_vectors_per_cycle,1
harbory_sre_eco1,cell_area_um2,12770.4
harbory_sre_eco1,core_area_um2,45854.9
harbory_sre_eco1,die_area_um2,47731.4
harbory_sre_eco1,excepted_endpoints,5706
harbory_sre_eco1,exceptions,18
harbory_sre_eco1,hold_slack_ns,0.01392
harbory_sre_eco1,max_delays_ns,11.333
harbory_sre_eco1,period_ns,0.889
harbory_sre_eco1,power_mw,76.0644
harbory_sre_eco1,setup_slack_ns,0.061781
harbory_sre_eco1,synth_cells,61176
harbory_sre_eco1,timed_endpoints,74085
harbory_sre_eco1,wire_length_um,612717
harbory_sre_eco2,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre_eco2,bench_read_latency_cycles,7
harbory_sre_eco2,bench_read_latency_spread_cycles,0
harbory_sre_eco2,bench_sustained_min_skew_entries,21
harbory_sre_eco2,bench_sustained_vectors_per_cycle,1
harbory_sre_eco2,cell_area_um2,12770.4
harbory_sre_eco2,core_area_um2,45854.9
harbory_sre_eco2,die_area_um2,47731.4
harbory_sre_eco2,excepted_endpoints,5710
harbory_sre_eco2,exceptions,18
harbory_sre_eco2,hold_slack_ns,0.013925
harbory_sre_eco2,max_delays_ns,11.333
harbory_sre_eco2,period_ns,0.889
harbory_sre_eco2,power_mw,76.0666
harbory_sre_eco2,setup_slack_ns,0.061441
harbory_sre_eco2,synth_cells,61119
harbory_sre_eco2,timed_endpoints,74085
harbory_sre_eco2,wire_length_um,613924
harbory_sre_g1250,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre_g1250,bench_read_latency_cycles,7
harbory_sre_g1250,bench_read_latency_spread_cycles,0
harbory_sre_g1250,bench_sustained_min_skew_entries,21
harbory_sre_g1250,bench_sustained_vectors_per_cycle,1
harbory_sre_g1250,cell_area_um2,12875.2
harbory_sre_g1250,core_area_um2,45854.9
harbory_sre_g1250,die_area_um2,47731.4
harbory_sre_g1250,excepted_endpoints,5744
harbory_sre_g1250,exceptions,18
harbory_sre_g1250,hold_slack_ns,0.013437
harbory_sre_g1250,max_delays_ns,11.2
harbory_sre_g1250,period_ns,0.8
harbory_sre_g1250,power_mw,80.5393
harbory_sre_g1250,setup_slack_ns,0.046599
harbory_sre_g1250,synth_cells,63362
harbory_sre_g1250,timed_endpoints,74157
harbory_sre_g1250,wire_length_um,620164
harbory_sre_g1250_eco1,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre_g1250_eco1,bench_read_latency_cycles,7
harbory_sre_g1250_eco1,bench_read_latency_spread_cycles,0
harbory_sre_g1250_eco1,bench_sustained_min_skew_entries,21
harbory_sre_g1250_eco1,bench_sustained_vectors_per_cycle,1
harbory_sre_g1250_eco1,cell_area_um2,12813.8
harbory_sre_g1250_eco1,core_area_um2,45854.9
harbory_sre_g1250_eco1,die_area_um2,47731.4
harbory_sre_g1250_eco1,excepted_endpoints,5706
harbory_sre_g1250_eco1,exceptions,18
harbory_sre_g1250_eco1,hold_slack_ns,0.014349
harbory_sre_g1250_eco1,max_delays_ns,11.2
harbory_sre_g1250_eco1,period_ns,0.8
harbory_sre_g1250_eco1,power_mw,80.4418
harbory_sre_g1250_eco1,setup_slack_ns,0.031108
harbory_sre_g1250_eco1,synth_cells,62638
harbory_sre_g1250_eco1,timed_endpoints,74085
harbory_sre_g1250_eco1,wire_length_um,618754
harbory_sre_g1250_eco2,bench_incompressible_vectors_per_cycle,0.7273
harbory_sre_g1250_eco2,bench_read_latency_cycles,7
harbory_sre_g1250_eco2,bench_read_latency_spread_cycles,0
harbory_sre_g1250_eco2,bench_sustained_min_skew_entries,21
harbory_sre_g1250_eco2,bench_sustained_vectors_per_cycle,1
harbory_sre_g1250_eco2,cell_area_um2,12813.8
harbory_sre_g1250_eco2,core_area_um2,45854.9
harbory_sre_g1250_eco2,die_area_um2,47731.4
harbory_sre_g1250_eco2,excepted_endpoints,5710
harbory_sre_g1250_eco2,exceptions,18
harbory_sre_g1250_eco2,hold_slack_ns,0.014349
harbory_sre_g1250_eco2,max_delays_ns,11.2
harbory_sre_g1250_eco2,period_ns,0.8
harbory_sre_g1250_eco2,power_mw,80.4444
harbory_sre_g1250_eco2,setup_slack_ns,0.03121
harbory_sre_g1250_eco2,synth_cells,62144
harbory_sre_g1250_eco2,timed_endpoints,74085
harbory_sre_g1250_eco2,wire_length_um,619854
