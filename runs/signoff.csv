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
