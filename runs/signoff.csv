name,figure,value
btc_channel,bench_lookups_per_ch_cycle,1
btc_channel,bench_lookups_per_ns_full_rate,1
btc_channel,bench_min_mem_clk_phase_ps,468.75
btc_channel,cell_area_um2,3631.02
btc_channel,core_area_um2,12186.2
btc_channel,die_area_um2,12426.4
btc_channel,excepted_endpoints,338
btc_channel,exceptions,23
btc_channel,hold_slack_ns,0.010077
btc_channel,max_delays_ns,1.8
btc_channel,period_ns,0.9375
btc_channel,power_mw,34.5164
btc_channel,setup_slack_ns,0.003043
btc_channel,synth_cells,16095
btc_channel,timed_endpoints,34826
btc_channel,wire_length_um,181225
