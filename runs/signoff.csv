name,figure,value
kvc,bench_cycles_per_token_head,256
kvc,bench_lanes,16
kvc,bench_latency_cycles,268
kvc,cell_area_um2,4959.17
kvc,core_area_um2,23833.8
kvc,die_area_um2,25236.2
kvc,die_aspect,1.5
kvc,excepted_endpoints,2
kvc,exceptions,5
kvc,hold_slack_ns,0.003469
kvc,lane_cycles_per_token_head,4096
kvc,latency_over_pass_cycles,12
kvc,max_delays_ns,0.47
kvc,period_ns,0.941
kvc,power_mw,46.1916
kvc,setup_slack_ns,0.040205
kvc,synth_cells,25283
kvc,timed_endpoints,32697
kvc,wire_length_um,217487
kvc_compact,bench_cycles_per_token_head,256
kvc_compact,bench_lanes,16
kvc_compact,bench_latency_cycles,268
kvc_compact,cell_area_um2,5008.32
kvc_compact,core_area_um2,16813.9
kvc_compact,die_area_um2,17989.3
kvc_compact,die_aspect,1.5
kvc_compact,energy_per_token_head_pj,11038.5
kvc_compact,excepted_endpoints,2
kvc_compact,exceptions,5
kvc_compact,hold_slack_ns,0.006662
kvc_compact,lane_cycles_per_token_head,4096
kvc_compact,latency_over_pass_cycles,12
kvc_compact,max_delays_ns,0.47
kvc_compact,period_ns,0.941
kvc_compact,power_mw,45.8225
kvc_compact,setup_slack_ns,0.072527
kvc_compact,synth_cells,25326
kvc_compact,timed_endpoints,32739
kvc_compact,wire_length_um,230026
kvc_compact_a1,bench_cycles_per_token_head,256
kvc_compact_a1,bench_lanes,16
kvc_compact_a1,bench_latency_cycles,268
kvc_compact_a1,cell_area_um2,5008.32
kvc_compact_a1,core_area_um2,16813.9
kvc_compact_a1,die_area_um2,17989.3
kvc_compact_a1,die_aspect,1.5
kvc_compact_a1,energy_per_token_head_pj,11038.5
kvc_compact_a1,excepted_endpoints,2
kvc_compact_a1,exceptions,5
kvc_compact_a1,hold_slack_ns,0.006662
kvc_compact_a1,lane_cycles_per_token_head,4096
kvc_compact_a1,latency_over_pass_cycles,12
kvc_compact_a1,max_delays_ns,0.47
kvc_compact_a1,period_ns,0.941
kvc_compact_a1,power_mw,45.8229
kvc_compact_a1,setup_slack_ns,0.072527
kvc_compact_a1,synth_cells,25377
kvc_compact_a1,timed_endpoints,32739
kvc_compact_a1,wire_length_um,230324
kvc_eco,bench_cycles_per_token_head,256
kvc_eco,bench_lanes,16
kvc_eco,bench_latency_cycles,268
kvc_eco,cell_area_um2,4971.72
kvc_eco,core_area_um2,23833.8
kvc_eco,die_area_um2,25236.2
kvc_eco,die_aspect,1.5
kvc_eco,excepted_endpoints,2
kvc_eco,exceptions,5
kvc_eco,hold_slack_ns,0.003479
kvc_eco,lane_cycles_per_token_head,4096
kvc_eco,latency_over_pass_cycles,12
kvc_eco,max_delays_ns,0.47
kvc_eco,period_ns,0.941
kvc_eco,power_mw,46.1935
kvc_eco,setup_slack_ns,0.040205
kvc_eco,synth_cells,25326
kvc_eco,timed_endpoints,32697
kvc_eco,wire_length_um,222739
kvc_fast,bench_cycles_per_token_head,256
kvc_fast,bench_lanes,16
kvc_fast,bench_latency_cycles,268
kvc_fast,cell_area_um2,4958.91
kvc_fast,core_area_um2,23833.8
kvc_fast,die_area_um2,25236.2
kvc_fast,die_aspect,1.5
kvc_fast,energy_per_token_head_pj,11122.3
kvc_fast,excepted_endpoints,2
kvc_fast,exceptions,5
kvc_fast,hold_slack_ns,0.00399
kvc_fast,lane_cycles_per_token_head,4096
kvc_fast,latency_over_pass_cycles,12
kvc_fast,max_delays_ns,0.4
kvc_fast,period_ns,0.8
kvc_fast,power_mw,54.3082
kvc_fast,setup_slack_ns,0.032798
kvc_fast,synth_cells,25538
kvc_fast,timed_endpoints,32697
kvc_fast,wire_length_um,221018
kvc_wide,bench_cycles_per_token_head,256
kvc_wide,bench_lanes,16
kvc_wide,bench_latency_cycles,268
kvc_wide,cell_area_um2,4997.24
kvc_wide,core_area_um2,16813.9
kvc_wide,die_area_um2,17989.3
kvc_wide,die_aspect,1.5
kvc_wide,energy_per_token_head_pj,11071.3
kvc_wide,excepted_endpoints,2
kvc_wide,exceptions,5
kvc_wide,hold_slack_ns,0.006942
kvc_wide,lane_cycles_per_token_head,4096
kvc_wide,latency_over_pass_cycles,12
kvc_wide,max_delays_ns,0.47
kvc_wide,period_ns,0.941
kvc_wide,power_mw,45.9588
kvc_wide,setup_slack_ns,0.090641
kvc_wide,synth_cells,25289
kvc_wide,timed_endpoints,32683
kvc_wide,wire_length_um,224220
