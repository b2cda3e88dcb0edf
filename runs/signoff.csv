name,figure,value
pme_lane,bench_apb_reset_events,536
pme_lane,bench_backpressure_stall_turns,188658
pme_lane,bench_core_reset_events,163
pme_lane,bench_counters_checked,72
pme_lane,bench_gbps,47.491
pme_lane,bench_lanes,8
pme_lane,bench_packet_gbps,3.992
pme_lane,bench_peak_gbps,64.004
pme_lane,bench_reload_events,531
pme_lane,bench_scan_end_ns,435560
pme_lane,bench_scan_start_ns,425419
pme_lane,bench_short_dropped_beats,55
pme_lane,bench_worst_bytes_per_cycle,0.5
pme_lane,cell_area_um2,4349.48
pme_lane,core_area_um2,13341.6
pme_lane,die_area_um2,13845.8
pme_lane,excepted_endpoints,0
pme_lane,exceptions,2
pme_lane,hold_slack_ns,0.004897
pme_lane,period_ns,1
pme_lane,power_mw,43.6767
pme_lane,setup_slack_ns,0.006616
pme_lane,synth_cells,26508
pme_lane,timed_endpoints,24316
pme_lane,wire_length_um,177712
pme_top,bench_alphabet_events,7743
pme_top,bench_apb_reset_events,536
pme_top,bench_backpressure_stall_turns,188658
pme_top,bench_core_reset_events,163
pme_top,bench_counters_checked,72
pme_top,bench_gbps,47.491
pme_top,bench_lanes,8
pme_top,bench_packet_gbps,3.992
pme_top,bench_peak_gbps,64.004
pme_top,bench_reload_events,531
pme_top,bench_scan_end_ns,435560
pme_top,bench_scan_start_ns,425419
pme_top,bench_short_dropped_beats,55
pme_top,bench_worst_bytes_per_cycle,0.5
pme_top,cell_area_um2,2748.72
pme_top,core_area_um2,164228
pme_top,die_area_um2,166927
pme_top,excepted_endpoints,380
pme_top,exceptions,15
pme_top,hold_slack_ns,0.008126
pme_top,lane_gbps,5.93637
pme_top,lane_peak_gbps,8.0005
pme_top,lane_worst_bytes_per_cycle,0.5
pme_top,max_delays_ns,1
pme_top,period_ns,1
pme_top,power_mw,358.817
pme_top,setup_slack_ns,0.040298
pme_top,synth_cells,14309
pme_top,timed_endpoints,17428
pme_top,wire_length_um,441338
pme_top-eco,bench_alphabet_events,7743
pme_top-eco,bench_apb_reset_events,536
pme_top-eco,bench_backpressure_stall_turns,187786
pme_top-eco,bench_core_reset_events,163
pme_top-eco,bench_counters_checked,72
pme_top-eco,bench_gbps,47.491
pme_top-eco,bench_lanes,8
pme_top-eco,bench_packet_gbps,3.992
pme_top-eco,bench_peak_gbps,64.004
pme_top-eco,bench_reload_events,531
pme_top-eco,bench_scan_end_ns,435560
pme_top-eco,bench_scan_start_ns,425419
pme_top-eco,bench_short_dropped_beats,55
pme_top-eco,bench_worst_bytes_per_cycle,0.5
pme_top-eco,cell_area_um2,2692.5
pme_top-eco,core_area_um2,164228
pme_top-eco,die_area_um2,166927
pme_top-eco,eco_changed_pct,2.32999
pme_top-eco,eco_removed_cells,854
pme_top-eco,excepted_endpoints,374
pme_top-eco,exceptions,15
pme_top-eco,hold_slack_ns,0.007355
pme_top-eco,lane_gbps,5.93637
pme_top-eco,lane_peak_gbps,8.0005
pme_top-eco,lane_worst_bytes_per_cycle,0.5
pme_top-eco,max_delays_ns,1
pme_top-eco,period_ns,1
pme_top-eco,power_mw,358.617
pme_top-eco,setup_slack_ns,0.034068
pme_top-eco,synth_cells,14581
pme_top-eco,timed_endpoints,17227
pme_top-eco,wire_length_um,416198
