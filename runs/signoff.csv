name,figure,value
margam_te,bench_hop_latency_cycles,6
margam_te,bench_hops_per_kcycle,499
margam_te,bench_start_latency_cycles,7
margam_te,cell_area_um2,9598.28
margam_te,core_area_um2,36011.6
margam_te,die_area_um2,37774
margam_te,excepted_endpoints,16
margam_te,exceptions,8
margam_te,hold_slack_ns,0.01355
margam_te,max_delays_ns,13
margam_te,period_ns,1
margam_te,power_mw,85.3593
margam_te,setup_slack_ns,0.063013
margam_te,synth_cells,40825
margam_te,timed_endpoints,43364
margam_te,wire_length_um,558106
margam_te_1ghz,bench_hop_latency_cycles,6
margam_te_1ghz,bench_hops_per_kcycle,499
margam_te_1ghz,bench_start_latency_cycles,7
margam_te_1ghz,cell_area_um2,9598.28
margam_te_1ghz,core_area_um2,36011.6
margam_te_1ghz,die_area_um2,37774
margam_te_1ghz,excepted_endpoints,16
margam_te_1ghz,exceptions,8
margam_te_1ghz,hold_slack_ns,0.01355
margam_te_1ghz,max_delays_ns,13
margam_te_1ghz,period_ns,1
margam_te_1ghz,power_mw,85.3593
margam_te_1ghz,setup_slack_ns,0.063013
margam_te_1ghz,synth_cells,40825
margam_te_1ghz,timed_endpoints,43364
margam_te_1ghz,wire_length_um,558106
