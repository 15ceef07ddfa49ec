name,figure,value
margam_te,bench_hop_latency_cycles,6
margam_te,bench_hops_per_kcycle,499
margam_te,bench_start_latency_cycles,7
margam_te,cell_area_um2,9201.72
margam_te,core_area_um2,34435
margam_te,die_area_um2,36159
margam_te,excepted_endpoints,16
margam_te,exceptions,8
margam_te,hold_slack_ns,0.007498
margam_te,max_delays_ns,13.333
margam_te,period_ns,1.111
margam_te,power_mw,79.1296
margam_te,setup_slack_ns,0.043394
margam_te,synth_cells,40722
margam_te,timed_endpoints,43360
margam_te,wire_length_um,565059
