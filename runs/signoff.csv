name,figure,value
mbp_slice,bench_egress_gbps,200
mbp_slice,bench_latency_cycles,7
mbp_slice,bench_window_end_ns,5394
mbp_slice,bench_window_start_ns,1394.8
mbp_slice,cell_area_um2,4689.6
mbp_slice,core_area_um2,27209.8
mbp_slice,die_area_um2,28695.3
mbp_slice,excepted_endpoints,176
mbp_slice,exceptions,18
mbp_slice,hold_slack_ns,0.005908
mbp_slice,max_delays_ns,2.8
mbp_slice,period_ns,0.8
mbp_slice,power_mw,58.0273
mbp_slice,setup_slack_ns,0.065476
mbp_slice,synth_cells,22511
mbp_slice,timed_endpoints,32774
mbp_slice,wire_length_um,303270
mbp_slice_1g4,bench_egress_gbps,224.09
mbp_slice_1g4,bench_latency_cycles,7
mbp_slice_1g4,bench_window_end_ns,4827.7
mbp_slice_1g4,bench_window_start_ns,1258.4
mbp_slice_1g4,cell_area_um2,4854.63
mbp_slice_1g4,core_area_um2,27209.8
mbp_slice_1g4,die_area_um2,28695.3
mbp_slice_1g4,excepted_endpoints,176
mbp_slice_1g4,exceptions,18
mbp_slice_1g4,hold_slack_ns,0.008703
mbp_slice_1g4,max_delays_ns,2.714
mbp_slice_1g4,period_ns,0.714
mbp_slice_1g4,power_mw,65.4692
mbp_slice_1g4,setup_slack_ns,0.072928
mbp_slice_1g4,synth_cells,22795
mbp_slice_1g4,timed_endpoints,32774
mbp_slice_1g4,wire_length_um,307684
mbp_slice_compact,bench_egress_gbps,200
mbp_slice_compact,bench_latency_cycles,7
mbp_slice_compact,bench_window_end_ns,5394
mbp_slice_compact,bench_window_start_ns,1394.8
mbp_slice_compact,cell_area_um2,4698.11
mbp_slice_compact,core_area_um2,21565.7
mbp_slice_compact,die_area_um2,22890.5
mbp_slice_compact,excepted_endpoints,176
mbp_slice_compact,exceptions,18
mbp_slice_compact,hold_slack_ns,0.004623
mbp_slice_compact,max_delays_ns,2.8
mbp_slice_compact,period_ns,0.8
mbp_slice_compact,power_mw,58.0335
mbp_slice_compact,setup_slack_ns,0.065773
mbp_slice_compact,synth_cells,22511
mbp_slice_compact,timed_endpoints,32774
mbp_slice_compact,wire_length_um,302140
mbp_slice_depth12,bench_egress_gbps,200
mbp_slice_depth12,bench_latency_cycles,7
mbp_slice_depth12,bench_window_end_ns,5200.4
mbp_slice_depth12,bench_window_start_ns,1201.2
mbp_slice_depth12,cell_area_um2,4301.1
mbp_slice_depth12,core_area_um2,18754.8
mbp_slice_depth12,die_area_um2,19991.6
mbp_slice_depth12,excepted_endpoints,176
mbp_slice_depth12,exceptions,18
mbp_slice_depth12,hold_slack_ns,0.006012
mbp_slice_depth12,max_delays_ns,2.8
mbp_slice_depth12,period_ns,0.8
mbp_slice_depth12,power_mw,49.7075
mbp_slice_depth12,setup_slack_ns,0.060736
mbp_slice_depth12,synth_cells,20220
mbp_slice_depth12,timed_endpoints,29506
mbp_slice_depth12,wire_length_um,270764
