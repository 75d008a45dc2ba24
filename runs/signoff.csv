name,figure,value
kvc,bench_cycles_per_token_head,256
kvc,bench_lanes,16
kvc,bench_latency_cycles,268
kvc,cell_area_um2,4935.88
kvc,core_area_um2,23833.8
kvc,die_area_um2,25236.2
kvc,die_aspect,1.5
kvc,excepted_endpoints,2
kvc,exceptions,5
kvc,hold_slack_ns,0.004215
kvc,lane_cycles_per_token_head,4096
kvc,latency_over_pass_cycles,12
kvc,max_delays_ns,0.47
kvc,period_ns,0.941
kvc,power_mw,46.0544
kvc,setup_slack_ns,0.045742
kvc,synth_cells,25404
kvc,timed_endpoints,32697
kvc,wire_length_um,219460
