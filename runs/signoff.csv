name,figure,value
hpf_filter,bench_mbist_cycles,2567
hpf_filter,bench_packets_per_kcycle,666
hpf_filter,bench_verdict_latency_cycles,39
hpf_filter,cell_area_um2,5307.82
hpf_filter,core_area_um2,33550.3
hpf_filter,die_area_um2,33949.2
hpf_filter,excepted_endpoints,0
hpf_filter,exceptions,2
hpf_filter,hold_slack_ns,0.005367
hpf_filter,period_ns,0.941
hpf_filter,power_mw,74.3878
hpf_filter,setup_slack_ns,0.019192
hpf_filter,synth_cells,30494
hpf_filter,timed_endpoints,59707
hpf_filter,wire_length_um,553961
hpf_lane,bench_mbist_cycles,2567
hpf_lane,bench_packets_per_kcycle,666
hpf_lane,bench_verdict_latency_cycles,39
hpf_lane,cell_area_um2,6441.39
hpf_lane,core_area_um2,16150
hpf_lane,die_area_um2,16439.2
hpf_lane,excepted_endpoints,0
hpf_lane,exceptions,3
hpf_lane,hold_slack_ns,0.004844
hpf_lane,period_ns,0.941
hpf_lane,power_mw,29.8665
hpf_lane,setup_slack_ns,0.010144
hpf_lane,synth_cells,40286
hpf_lane,timed_endpoints,52623
hpf_lane,wire_length_um,394493
hpf_top,bench_mbist_cycles,2567
hpf_top,bench_packets_per_kcycle,666
hpf_top,bench_verdict_latency_cycles,39
hpf_top,cell_area_um2,11073.5
hpf_top,core_area_um2,219075
hpf_top,die_area_um2,223387
hpf_top,excepted_endpoints,832
hpf_top,exceptions,11
hpf_top,hold_slack_ns,0.004315
hpf_top,max_delays_ns,10.941
hpf_top,period_ns,0.941
hpf_top,power_mw,286.323
hpf_top,setup_slack_ns,0.006321
hpf_top,synth_cells,46026
hpf_top,timed_endpoints,128037
hpf_top,wire_length_um,1.38453e+06
