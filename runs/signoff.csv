name,figure,value
nfa_cluster,bench_cycles,7750
nfa_cluster,bench_match_latency_cycles,11
nfa_cluster,bench_match_latency_last_byte_cycles,18
nfa_cluster,bench_result_port_busy_run_max,2
nfa_cluster,bench_result_port_held_run_max,200
nfa_cluster,bench_stream_bytes_per_cycle,8
nfa_cluster,bench_window_end_ns,9115
nfa_cluster,bench_window_start_ns,123
nfa_cluster,cell_area_um2,5853.27
nfa_cluster,core_area_um2,158661
nfa_cluster,die_area_um2,160471
nfa_cluster,excepted_endpoints,404
nfa_cluster,exceptions,14
nfa_cluster,hold_slack_ns,0.015524
nfa_cluster,max_delays_ns,11.176
nfa_cluster,period_ns,1.176
nfa_cluster,power_mw,72.4369
nfa_cluster,setup_slack_ns,0.091342
nfa_cluster,synth_cells,22375
nfa_cluster,timed_endpoints,41092
nfa_cluster,wire_length_um,1.90465e+06
nfa_cluster_eco1,bench_cycles,7750
nfa_cluster_eco1,bench_match_latency_cycles,11
nfa_cluster_eco1,bench_match_latency_last_byte_cycles,18
nfa_cluster_eco1,bench_result_port_busy_run_max,2
nfa_cluster_eco1,bench_result_port_held_run_max,200
nfa_cluster_eco1,bench_stream_bytes_per_cycle,8
nfa_cluster_eco1,bench_window_end_ns,9115
nfa_cluster_eco1,bench_window_start_ns,123
nfa_cluster_eco1,cell_area_um2,5853.27
nfa_cluster_eco1,core_area_um2,158661
nfa_cluster_eco1,die_area_um2,160471
nfa_cluster_eco1,excepted_endpoints,404
nfa_cluster_eco1,exceptions,14
nfa_cluster_eco1,hold_slack_ns,0.015524
nfa_cluster_eco1,max_delays_ns,11.176
nfa_cluster_eco1,period_ns,1.176
nfa_cluster_eco1,power_mw,72.4389
nfa_cluster_eco1,setup_slack_ns,0.091342
nfa_cluster_eco1,synth_cells,22375
nfa_cluster_eco1,timed_endpoints,41092
nfa_cluster_eco1,wire_length_um,1.90465e+06
nfa_cluster_eco2,bench_cycles,7750
nfa_cluster_eco2,bench_match_latency_cycles,11
nfa_cluster_eco2,bench_match_latency_last_byte_cycles,18
nfa_cluster_eco2,bench_result_port_busy_run_max,2
nfa_cluster_eco2,bench_result_port_held_run_max,200
nfa_cluster_eco2,bench_stream_bytes_per_cycle,8
nfa_cluster_eco2,bench_window_end_ns,9115
nfa_cluster_eco2,bench_window_start_ns,123
nfa_cluster_eco2,cell_area_um2,6142.45
nfa_cluster_eco2,core_area_um2,158661
nfa_cluster_eco2,die_area_um2,160471
nfa_cluster_eco2,excepted_endpoints,404
nfa_cluster_eco2,exceptions,14
nfa_cluster_eco2,hold_slack_ns,0.015524
nfa_cluster_eco2,max_delays_ns,11.176
nfa_cluster_eco2,period_ns,1.176
nfa_cluster_eco2,power_mw,72.4417
nfa_cluster_eco2,setup_slack_ns,0.091309
nfa_cluster_eco2,synth_cells,22186
nfa_cluster_eco2,timed_endpoints,41096
nfa_cluster_eco2,wire_length_um,1.90681e+06
nfa_cluster_eco3,bench_cycles,7750
nfa_cluster_eco3,bench_match_latency_cycles,11
nfa_cluster_eco3,bench_match_latency_last_byte_cycles,18
nfa_cluster_eco3,bench_result_port_busy_run_max,2
nfa_cluster_eco3,bench_result_port_held_run_max,200
nfa_cluster_eco3,bench_stream_bytes_per_cycle,8
nfa_cluster_eco3,bench_window_end_ns,9115
nfa_cluster_eco3,bench_window_start_ns,123
nfa_cluster_eco3,cell_area_um2,6516.3
nfa_cluster_eco3,core_area_um2,158661
nfa_cluster_eco3,die_area_um2,160471
nfa_cluster_eco3,excepted_endpoints,404
nfa_cluster_eco3,exceptions,14
nfa_cluster_eco3,hold_slack_ns,0.014036
nfa_cluster_eco3,max_delays_ns,11.176
nfa_cluster_eco3,period_ns,1.176
nfa_cluster_eco3,power_mw,72.6397
nfa_cluster_eco3,setup_slack_ns,0.048821
nfa_cluster_eco3,synth_cells,22362
nfa_cluster_eco3,timed_endpoints,41160
nfa_cluster_eco3,wire_length_um,1.91907e+06
nfa_cluster_eco4,bench_cycles,7750
nfa_cluster_eco4,bench_match_latency_cycles,11
nfa_cluster_eco4,bench_match_latency_last_byte_cycles,18
nfa_cluster_eco4,bench_result_port_busy_run_max,2
nfa_cluster_eco4,bench_result_port_held_run_max,200
nfa_cluster_eco4,bench_stream_bytes_per_cycle,8
nfa_cluster_eco4,bench_window_end_ns,9115
nfa_cluster_eco4,bench_window_start_ns,123
nfa_cluster_eco4,cell_area_um2,6308.84
nfa_cluster_eco4,core_area_um2,158661
nfa_cluster_eco4,die_area_um2,160471
nfa_cluster_eco4,excepted_endpoints,404
nfa_cluster_eco4,exceptions,14
nfa_cluster_eco4,hold_slack_ns,0.015908
nfa_cluster_eco4,max_delays_ns,11.176
nfa_cluster_eco4,period_ns,1.176
nfa_cluster_eco4,power_mw,72.4163
nfa_cluster_eco4,setup_slack_ns,0.025962
nfa_cluster_eco4,synth_cells,22470
nfa_cluster_eco4,timed_endpoints,41160
nfa_cluster_eco4,wire_length_um,1.98761e+06
nfa_cluster_spares,bench_cycles,7750
nfa_cluster_spares,bench_match_latency_cycles,11
nfa_cluster_spares,bench_match_latency_last_byte_cycles,18
nfa_cluster_spares,bench_result_port_busy_run_max,2
nfa_cluster_spares,bench_result_port_held_run_max,200
nfa_cluster_spares,bench_stream_bytes_per_cycle,8
nfa_cluster_spares,bench_window_end_ns,9115
nfa_cluster_spares,bench_window_start_ns,123
nfa_cluster_spares,cell_area_um2,6142.45
nfa_cluster_spares,core_area_um2,158661
nfa_cluster_spares,die_area_um2,160471
nfa_cluster_spares,excepted_endpoints,404
nfa_cluster_spares,exceptions,14
nfa_cluster_spares,hold_slack_ns,0.015524
nfa_cluster_spares,max_delays_ns,11.176
nfa_cluster_spares,period_ns,1.176
nfa_cluster_spares,power_mw,72.4399
nfa_cluster_spares,setup_slack_ns,0.090674
nfa_cluster_spares,synth_cells,22375
nfa_cluster_spares,timed_endpoints,41092
nfa_cluster_spares,wire_length_um,1.90624e+06
nfa_tile,bench_cycles,7750
nfa_tile,bench_match_latency_cycles,11
nfa_tile,bench_match_latency_last_byte_cycles,18
nfa_tile,bench_result_port_busy_run_max,2
nfa_tile,bench_result_port_held_run_max,200
nfa_tile,bench_stream_bytes_per_cycle,8
nfa_tile,bench_window_end_ns,9115
nfa_tile,bench_window_start_ns,123
nfa_tile,cell_area_um2,4397.07
nfa_tile,core_area_um2,6859.25
nfa_tile,die_area_um2,7243.34
nfa_tile,excepted_endpoints,0
nfa_tile,exceptions,2
nfa_tile,hold_slack_ns,0.007903
nfa_tile,period_ns,1.176
nfa_tile,power_mw,0.284779
nfa_tile,setup_slack_ns,0.070502
nfa_tile,synth_cells,19687
nfa_tile,timed_endpoints,28078
nfa_tile,wire_length_um,282776
nfa_tile_eco1,bench_cycles,7750
nfa_tile_eco1,bench_match_latency_cycles,11
nfa_tile_eco1,bench_match_latency_last_byte_cycles,18
nfa_tile_eco1,bench_result_port_busy_run_max,2
nfa_tile_eco1,bench_result_port_held_run_max,200
nfa_tile_eco1,bench_stream_bytes_per_cycle,8
nfa_tile_eco1,bench_window_end_ns,9115
nfa_tile_eco1,bench_window_start_ns,123
nfa_tile_eco1,cell_area_um2,4400.23
nfa_tile_eco1,core_area_um2,6859.25
nfa_tile_eco1,die_area_um2,7243.34
nfa_tile_eco1,excepted_endpoints,0
nfa_tile_eco1,exceptions,2
nfa_tile_eco1,hold_slack_ns,0.007522
nfa_tile_eco1,period_ns,1.176
nfa_tile_eco1,power_mw,0.285017
nfa_tile_eco1,setup_slack_ns,0.069299
nfa_tile_eco1,synth_cells,19619
nfa_tile_eco1,timed_endpoints,28078
nfa_tile_eco1,wire_length_um,284709
nfa_tile_spares,bench_cycles,7750
nfa_tile_spares,bench_match_latency_cycles,11
nfa_tile_spares,bench_match_latency_last_byte_cycles,18
nfa_tile_spares,bench_result_port_busy_run_max,2
nfa_tile_spares,bench_result_port_held_run_max,200
nfa_tile_spares,bench_stream_bytes_per_cycle,8
nfa_tile_spares,bench_window_end_ns,9115
nfa_tile_spares,bench_window_start_ns,123
nfa_tile_spares,cell_area_um2,4444.09
nfa_tile_spares,core_area_um2,6859.25
nfa_tile_spares,die_area_um2,7243.34
nfa_tile_spares,excepted_endpoints,0
nfa_tile_spares,exceptions,2
nfa_tile_spares,hold_slack_ns,0.007507
nfa_tile_spares,period_ns,1.176
nfa_tile_spares,power_mw,0.285083
nfa_tile_spares,setup_slack_ns,0.069297
nfa_tile_spares,synth_cells,19619
nfa_tile_spares,timed_endpoints,28078
nfa_tile_spares,wire_length_um,285030
