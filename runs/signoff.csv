name,figure,value
margam_te,bench_hop_latency_cycles,6
margam_te,bench_hops_per_kcycle,499
margam_te,bench_start_latency_cycles,7
margam_te,cell_area_um2,9107.41
margam_te,core_area_um2,34437.4
margam_te,die_area_um2,36156.7
margam_te,excepted_endpoints,16
margam_te,exceptions,8
margam_te,hold_slack_ns,0.013735
margam_te,max_delays_ns,13.333
margam_te,period_ns,1.111
margam_te,power_mw,77.2475
margam_te,setup_slack_ns,0.051352
margam_te,synth_cells,36257
margam_te,timed_endpoints,41940
margam_te,wire_length_um,555014
