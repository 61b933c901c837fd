name,figure,value
btc_channel,bench_lookups_per_ch_cycle,1
btc_channel,bench_lookups_per_ns_full_rate,1
btc_channel,bench_min_mem_clk_phase_ps,468.75
btc_channel,cell_area_um2,3385.67
btc_channel,core_area_um2,12186.2
btc_channel,die_area_um2,12426.4
btc_channel,excepted_endpoints,342
btc_channel,exceptions,23
btc_channel,hold_slack_ns,0.009261
btc_channel,max_delays_ns,1.8
btc_channel,period_ns,0.9375
btc_channel,power_mw,34.0015
btc_channel,setup_slack_ns,0.048997
btc_channel,synth_cells,16121
btc_channel,timed_endpoints,34839
btc_channel,wire_length_um,183057
btc_channel_9600,bench_lookups_per_ch_cycle,1
btc_channel_9600,bench_lookups_per_ns_full_rate,1
btc_channel_9600,bench_min_mem_clk_phase_ps,416.65
btc_channel_9600,cell_area_um2,3416.58
btc_channel_9600,core_area_um2,12186.2
btc_channel_9600,die_area_um2,12426.4
btc_channel_9600,excepted_endpoints,342
btc_channel_9600,exceptions,23
btc_channel_9600,hold_slack_ns,0.005965
btc_channel_9600,max_delays_ns,1.8
btc_channel_9600,period_ns,0.8333
btc_channel_9600,power_mw,35.4709
btc_channel_9600,setup_slack_ns,0.02741
btc_channel_9600,synth_cells,16144
btc_channel_9600,timed_endpoints,34944
btc_channel_9600,wire_length_um,191750
btc_channel_base_invalidate,bench_lookups_per_ch_cycle,1
btc_channel_base_invalidate,bench_lookups_per_ns_full_rate,1
btc_channel_base_invalidate,bench_min_mem_clk_phase_ps,468.75
btc_channel_base_invalidate,cell_area_um2,3396.22
btc_channel_base_invalidate,core_area_um2,12186.2
btc_channel_base_invalidate,die_area_um2,12426.4
btc_channel_base_invalidate,excepted_endpoints,342
btc_channel_base_invalidate,exceptions,23
btc_channel_base_invalidate,hold_slack_ns,0.009271
btc_channel_base_invalidate,max_delays_ns,1.8
btc_channel_base_invalidate,period_ns,0.9375
btc_channel_base_invalidate,power_mw,34.0075
btc_channel_base_invalidate,setup_slack_ns,0.051792
btc_channel_base_invalidate,synth_cells,16277
btc_channel_base_invalidate,timed_endpoints,34944
btc_channel_base_invalidate,wire_length_um,183575
btc_top,bench_cycles,11775
btc_top,bench_lookups_per_ns,4
btc_top,bench_lookups_per_ns_random,3.509
btc_top,bench_lookups_per_ns_reduced,3.183
btc_top,bench_memclk_min_phase_ps,468.75
btc_top,bench_miss_rate_pct,0
btc_top,bench_miss_rate_random_pct,0
btc_top,bench_miss_rate_reduced_pct,0
btc_top,cell_area_um2,6044.52
btc_top,core_area_um2,74375.5
btc_top,die_area_um2,75142.5
btc_top,excepted_endpoints,1214
btc_top,exceptions,30
btc_top,hold_slack_ns,0.008413
btc_top,max_delays_ns,5.85
btc_top,period_ns,1
btc_top,power_mw,188.237
btc_top,setup_slack_ns,0.042682
btc_top,synth_cells,28453
btc_top,timed_endpoints,61075
btc_top,wire_length_um,337623
btc_top_9600,bench_cycles,11675
btc_top_9600,bench_lookups_per_ns,4
btc_top_9600,bench_lookups_per_ns_random,3.603
btc_top_9600,bench_lookups_per_ns_reduced,3.174
btc_top_9600,bench_memclk_min_phase_ps,416.65
btc_top_9600,bench_miss_rate_pct,0
btc_top_9600,bench_miss_rate_random_pct,0
btc_top_9600,bench_miss_rate_reduced_pct,0
btc_top_9600,cell_area_um2,6050.61
btc_top_9600,core_area_um2,74375.5
btc_top_9600,die_area_um2,75142.5
btc_top_9600,excepted_endpoints,1214
btc_top_9600,exceptions,30
btc_top_9600,hold_slack_ns,0.006781
btc_top_9600,max_delays_ns,5.85
btc_top_9600,period_ns,1
btc_top_9600,power_mw,194.224
btc_top_9600,setup_slack_ns,0.032906
btc_top_9600,synth_cells,28400
btc_top_9600,timed_endpoints,61075
btc_top_9600,wire_length_um,342574
btc_top_base_invalidate,bench_cycles,11775
btc_top_base_invalidate,bench_lookups_per_ns,4
btc_top_base_invalidate,bench_lookups_per_ns_random,3.509
btc_top_base_invalidate,bench_lookups_per_ns_reduced,3.183
btc_top_base_invalidate,bench_memclk_min_phase_ps,468.75
btc_top_base_invalidate,bench_miss_rate_pct,0
btc_top_base_invalidate,bench_miss_rate_random_pct,0
btc_top_base_invalidate,bench_miss_rate_reduced_pct,0
btc_top_base_invalidate,cell_area_um2,6044.52
btc_top_base_invalidate,core_area_um2,74375.5
btc_top_base_invalidate,die_area_um2,75142.5
btc_top_base_invalidate,excepted_endpoints,1214
btc_top_base_invalidate,exceptions,30
btc_top_base_invalidate,hold_slack_ns,0.008413
btc_top_base_invalidate,max_delays_ns,5.85
btc_top_base_invalidate,period_ns,1
btc_top_base_invalidate,power_mw,188.261
btc_top_base_invalidate,setup_slack_ns,0.042682
btc_top_base_invalidate,synth_cells,28453
btc_top_base_invalidate,timed_endpoints,61075
btc_top_base_invalidate,wire_length_um,337623
