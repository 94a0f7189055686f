name,figure,value
rx_group,bench_burst_group_gbps,412.577
rx_group,bench_burst_phy_gbps,103.144
rx_group,bench_cycles,8897
rx_group,bench_end_to_end_latency_cycles,27
rx_group,bench_end_to_end_latency_min_cycles,16
rx_group,bench_group_gbps,412.577
rx_group,bench_idle_end_ns,3213.99
rx_group,bench_idle_start_ns,390.986
rx_group,bench_load_end_ns,8060.14
rx_group,bench_load_start_ns,4988.03
rx_group,bench_map_end_to_end_latency_cycles,27
rx_group,bench_map_phy_latency_cycles,22
rx_group,bench_mbist_cycles,1318
rx_group,bench_model_first_word,2048
rx_group,bench_model_group_restarts,0
rx_group,bench_partial_end_ns,10926.4
rx_group,bench_partial_start_ns,8103.42
rx_group,bench_phy_gbps,103.144
rx_group,bench_phy_latency_cycles,22
rx_group,bench_skew_phy_latency_cycles,22
rx_group,bench_top_latency_cycles,5
rx_group,cell_area_um2,4416.24
rx_group,core_area_um2,125470
rx_group,die_area_um2,126279
rx_group,excepted_endpoints,1096
rx_group,exceptions,31
rx_group,hold_slack_ns,-0.012459
rx_group,max_delays_ns,13.441
rx_group,period_ns,0.941
rx_group,power_mw,287.58
rx_group,setup_slack_ns,-0.04677
rx_group,synth_cells,21602
rx_group,timed_endpoints,36518
rx_group,wire_length_um,380303
rx_phy,bench_burst_group_gbps,412.577
rx_phy,bench_burst_phy_gbps,103.144
rx_phy,bench_cycles,22507
rx_phy,bench_end_to_end_latency_cycles,27
rx_phy,bench_end_to_end_latency_min_cycles,16
rx_phy,bench_group_gbps,412.577
rx_phy,bench_idle_end_ns,3213.99
rx_phy,bench_idle_start_ns,390.986
rx_phy,bench_load_end_ns,6154.61
rx_phy,bench_load_start_ns,3083.03
rx_phy,bench_map_end_to_end_latency_cycles,27
rx_phy,bench_map_phy_latency_cycles,22
rx_phy,bench_mbist_cycles,1318
rx_phy,bench_mixed_overhead_block_latency_cycles,46
rx_phy,bench_mixed_overhead_end_to_end_latency_cycles,27
rx_phy,bench_mixed_overhead_phy_latency_cycles,22
rx_phy,bench_mixed_overhead_top_latency_cycles,5
rx_phy,bench_model_first_word,512
rx_phy,bench_model_group_restarts,0
rx_phy,bench_odd_overhead_block_latency_cycles,27
rx_phy,bench_odd_overhead_end_to_end_latency_cycles,27
rx_phy,bench_odd_overhead_phy_latency_cycles,22
rx_phy,bench_odd_overhead_top_latency_cycles,5
rx_phy,bench_partial_end_ns,11586.1
rx_phy,bench_partial_start_ns,8763.06
rx_phy,bench_phy_gbps,103.144
rx_phy,bench_phy_latency_cycles,22
rx_phy,bench_skew_phy_latency_cycles,22
rx_phy,bench_top_latency_cycles,5
rx_phy,cell_area_um2,10486.2
rx_phy,core_area_um2,20977.7
rx_phy,die_area_um2,21170.2
rx_phy,excepted_endpoints,132
rx_phy,exceptions,10
rx_phy,hold_slack_ns,0.003285
rx_phy,period_ns,0.941
rx_phy,power_mw,56.6333
rx_phy,setup_slack_ns,-0.02566
rx_phy,synth_cells,74088
rx_phy,timed_endpoints,62796
rx_phy,wire_length_um,575854
