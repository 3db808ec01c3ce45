name,figure,value
arles_l2t,bench_cycles,27214
arles_l2t,bench_latency_spread,0
arles_l2t,bench_learn_messages_per_kcycle,500
arles_l2t,bench_lookup_latency,8
arles_l2t,bench_lookups_per_kcycle,1000
arles_l2t,bench_lost_updates,0
arles_l2t,bench_mirror_error_multi_edges,0
arles_l2t,bench_stale_lookups,0
arles_l2t,bench_stream_drop_multi_edges,0
arles_l2t,bench_updates_per_kcycle,2000
arles_l2t,cell_area_um2,7473.26
arles_l2t,core_area_um2,70020.3
arles_l2t,die_area_um2,71646.3
arles_l2t,excepted_endpoints,708
arles_l2t,exceptions,16
arles_l2t,hold_slack_ns,0.009445
arles_l2t,max_delays_ns,0.84
arles_l2t,period_ns,0.84
arles_l2t,power_mw,181.639
arles_l2t,setup_slack_ns,0.056866
arles_l2t,synth_cells,42498
arles_l2t,timed_endpoints,35648
arles_l2t,wire_length_um,799999
arles_l2t_1250,bench_cycles,27214
arles_l2t_1250,bench_latency_spread,0
arles_l2t_1250,bench_learn_messages_per_kcycle,500
arles_l2t_1250,bench_lookup_latency,8
arles_l2t_1250,bench_lookups_per_kcycle,1000
arles_l2t_1250,bench_lost_updates,0
arles_l2t_1250,bench_mirror_error_multi_edges,0
arles_l2t_1250,bench_stale_lookups,0
arles_l2t_1250,bench_stream_drop_multi_edges,0
arles_l2t_1250,bench_updates_per_kcycle,2000
arles_l2t_1250,cell_area_um2,7473.26
arles_l2t_1250,core_area_um2,70020.3
arles_l2t_1250,die_area_um2,71646.3
arles_l2t_1250,excepted_endpoints,708
arles_l2t_1250,exceptions,16
arles_l2t_1250,hold_slack_ns,0.009445
arles_l2t_1250,max_delays_ns,0.8
arles_l2t_1250,period_ns,0.8
arles_l2t_1250,power_mw,186.435
arles_l2t_1250,setup_slack_ns,0.016866
arles_l2t_1250,synth_cells,42498
arles_l2t_1250,timed_endpoints,35648
arles_l2t_1250,wire_length_um,799999
arles_l2t_eco,bench_cycles,27214
arles_l2t_eco,bench_latency_spread,0
arles_l2t_eco,bench_learn_messages_per_kcycle,500
arles_l2t_eco,bench_lookup_latency,8
arles_l2t_eco,bench_lookups_per_kcycle,1000
arles_l2t_eco,bench_lost_updates,0
arles_l2t_eco,bench_mirror_error_multi_edges,0
arles_l2t_eco,bench_stale_lookups,0
arles_l2t_eco,bench_stream_drop_multi_edges,0
arles_l2t_eco,bench_updates_per_kcycle,2000
arles_l2t_eco,cell_area_um2,7281.16
arles_l2t_eco,core_area_um2,70020.3
arles_l2t_eco,die_area_um2,71646.3
arles_l2t_eco,excepted_endpoints,708
arles_l2t_eco,exceptions,16
arles_l2t_eco,hold_slack_ns,0.00866
arles_l2t_eco,max_delays_ns,0.84
arles_l2t_eco,period_ns,0.84
arles_l2t_eco,power_mw,182.344
arles_l2t_eco,setup_slack_ns,0.049665
arles_l2t_eco,synth_cells,42422
arles_l2t_eco,timed_endpoints,35648
arles_l2t_eco,wire_length_um,854156
arles_l2t_eco_1250,bench_cycles,27214
arles_l2t_eco_1250,bench_latency_spread,0
arles_l2t_eco_1250,bench_learn_messages_per_kcycle,500
arles_l2t_eco_1250,bench_lookup_latency,8
arles_l2t_eco_1250,bench_lookups_per_kcycle,1000
arles_l2t_eco_1250,bench_lost_updates,0
arles_l2t_eco_1250,bench_mirror_error_multi_edges,0
arles_l2t_eco_1250,bench_stale_lookups,0
arles_l2t_eco_1250,bench_stream_drop_multi_edges,0
arles_l2t_eco_1250,bench_updates_per_kcycle,2000
arles_l2t_eco_1250,cell_area_um2,7281.16
arles_l2t_eco_1250,core_area_um2,70020.3
arles_l2t_eco_1250,die_area_um2,71646.3
arles_l2t_eco_1250,excepted_endpoints,708
arles_l2t_eco_1250,exceptions,16
arles_l2t_eco_1250,hold_slack_ns,0.00866
arles_l2t_eco_1250,max_delays_ns,0.8
arles_l2t_eco_1250,period_ns,0.8
arles_l2t_eco_1250,power_mw,187.179
arles_l2t_eco_1250,setup_slack_ns,0.009665
arles_l2t_eco_1250,synth_cells,42422
arles_l2t_eco_1250,timed_endpoints,35648
arles_l2t_eco_1250,wire_length_um,854156
