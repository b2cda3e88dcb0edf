name,figure,value
pme_lane,bench_apb_reset_events,536
pme_lane,bench_backpressure_stall_turns,208971
pme_lane,bench_core_reset_events,163
pme_lane,bench_counters_checked,72
pme_lane,bench_gbps,46.959
pme_lane,bench_lanes,8
pme_lane,bench_packet_gbps,3.991
pme_lane,bench_peak_gbps,63.017
pme_lane,bench_reload_events,543
pme_lane,bench_scan_end_ns,435673
pme_lane,bench_scan_start_ns,425409
pme_lane,bench_short_dropped_beats,55
pme_lane,bench_worst_bytes_per_cycle,0.511
pme_lane,cell_area_um2,4304.54
pme_lane,core_area_um2,13361.2
pme_lane,die_area_um2,13865.8
pme_lane,excepted_endpoints,0
pme_lane,exceptions,2
pme_lane,hold_slack_ns,0.007872
pme_lane,period_ns,1
pme_lane,setup_slack_ns,0.003301
pme_lane,synth_cells,26927
pme_lane,timed_endpoints,24316
pme_lane,wire_length_um,171522
pme_top,bench_alphabet_events,7743
pme_top,bench_apb_reset_events,536
pme_top,bench_backpressure_stall_turns,208971
pme_top,bench_core_reset_events,163
pme_top,bench_counters_checked,72
pme_top,bench_gbps,46.959
pme_top,bench_lanes,8
pme_top,bench_packet_gbps,3.991
pme_top,bench_peak_gbps,63.017
pme_top,bench_reload_events,543
pme_top,bench_scan_end_ns,435673
pme_top,bench_scan_start_ns,425409
pme_top,bench_short_dropped_beats,55
pme_top,bench_worst_bytes_per_cycle,0.511
pme_top,cell_area_um2,2730.73
pme_top,core_area_um2,164228
pme_top,die_area_um2,166927
pme_top,excepted_endpoints,380
pme_top,exceptions,15
pme_top,hold_slack_ns,0.007187
pme_top,lane_gbps,5.86988
pme_top,lane_peak_gbps,7.87713
pme_top,max_delays_ns,1
pme_top,period_ns,1
pme_top,power_mw,9.37584
pme_top,setup_slack_ns,0.059417
pme_top,synth_cells,14243
pme_top,timed_endpoints,17380
pme_top,wire_length_um,438389
pme_top-eco,bench_alphabet_events,7743
pme_top-eco,bench_apb_reset_events,536
pme_top-eco,bench_backpressure_stall_turns,206786
pme_top-eco,bench_core_reset_events,163
pme_top-eco,bench_counters_checked,72
pme_top-eco,bench_gbps,46.959
pme_top-eco,bench_lanes,8
pme_top-eco,bench_packet_gbps,3.991
pme_top-eco,bench_peak_gbps,63.017
pme_top-eco,bench_reload_events,543
pme_top-eco,bench_scan_end_ns,435673
pme_top-eco,bench_scan_start_ns,425409
pme_top-eco,bench_short_dropped_beats,55
pme_top-eco,bench_worst_bytes_per_cycle,0.511
pme_top-eco,cell_area_um2,2673.29
pme_top-eco,core_area_um2,164228
pme_top-eco,die_area_um2,166927
pme_top-eco,eco_changed_pct,2.19413
pme_top-eco,eco_removed_cells,841
pme_top-eco,excepted_endpoints,374
pme_top-eco,exceptions,15
pme_top-eco,hold_slack_ns,0.003313
pme_top-eco,lane_gbps,5.86988
pme_top-eco,lane_peak_gbps,7.87713
pme_top-eco,max_delays_ns,1
pme_top-eco,period_ns,1
pme_top-eco,power_mw,9.17978
pme_top-eco,setup_slack_ns,0.010834
pme_top-eco,synth_cells,14054
pme_top-eco,timed_endpoints,17187
pme_top-eco,wire_length_um,412871
