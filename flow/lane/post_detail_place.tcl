# Placed lane: legality, constraints and timing (setup binds at slow, hold at fast)
source flow/common/checks.tcl

# Repair, port and scan buffers join the supplies
global_connect

flow_check_macros
flow_check_constrained
flow_check_supplies {VDD VSS}

estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/lane_placed_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $timing_report

puts "Placed lane timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# For the layout picture
write_def $::env(RESULTS_DIR)/pme_lane_placed.def
