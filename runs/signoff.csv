name,figure,value
rdu,bench_accept_rate,1
rdu,bench_cycles,4382
rdu,bench_latency_cycles,6
rdu,cell_area_um2,8577.28
rdu,core_area_um2,20160.1
rdu,die_area_um2,20995.2
rdu,excepted_endpoints,6744
rdu,exceptions,7
rdu,hold_slack_ns,0.009105
rdu,max_delays_ns,12.823
rdu,period_ns,0.941
rdu,power_mw,86.8769
rdu,setup_slack_ns,0.022142
rdu,synth_cells,45615
rdu,timed_endpoints,49792
rdu,wire_length_um,347122
rdu_eco1,bench_accept_rate,1
rdu_eco1,bench_cycles,4392
rdu_eco1,bench_latency_cycles,6
rdu_eco1,cell_area_um2,8560.46
rdu_eco1,core_area_um2,20160.1
rdu_eco1,die_area_um2,20995.2
rdu_eco1,excepted_endpoints,6832
rdu_eco1,exceptions,7
rdu_eco1,hold_slack_ns,0.009134
rdu_eco1,max_delays_ns,12.823
rdu_eco1,period_ns,0.941
rdu_eco1,power_mw,86.4891
rdu_eco1,setup_slack_ns,0.025
rdu_eco1,synth_cells,45663
rdu_eco1,timed_endpoints,49916
rdu_eco1,wire_length_um,347107
