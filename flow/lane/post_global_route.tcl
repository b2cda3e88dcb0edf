# Setup again after the stock repair at global route
#
# The stock step repairs setup, then hold with HOLD_SLACK_MARGIN, and routes
# the changed nets. Its hold buffers on the broadcast bus inputs, which need
# delay at FF, cost up to 90 ps each at SS once routed, so the lane of the
# repaired RTL with the M5 offset of 0.156 um read setup +3.1 ps inside the
# repair and -49.9 ps after it (bus_data[46] to bus_data_q[46], through five
# hold buffers). Setup is repaired once more on the routed estimate, without
# removing buffers, so that the hold buffers stay; the changed cells are
# legalised and their nets routed again, and the guides written afresh.
estimate_parasitics -global_routing
puts "Lane after the stock repair at global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -skip_buffer_removal -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_again.rpt
estimate_parasitics -global_routing
puts "Lane after setup repair again at global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
