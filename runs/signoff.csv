name,figure,value
rdu,bench_accept_rate,1
rdu,bench_cycles,4382
rdu,bench_latency_cycles,6
rdu,cell_area_um2,8570.96
rdu,core_area_um2,20160.1
rdu,die_area_um2,20995.2
rdu,excepted_endpoints,6744
rdu,exceptions,7
rdu,hold_slack_ns,0.005694
rdu,max_delays_ns,12.823
rdu,period_ns,0.941
rdu,power_mw,86.8583
rdu,setup_slack_ns,0.019785
rdu,synth_cells,45615
rdu,timed_endpoints,49792
rdu,wire_length_um,346903
