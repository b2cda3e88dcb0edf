# Placed timing: setup at the slow corner, hold at both, placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(TOP_REPORT_DIR)

# Flow only: scan_en is 0 in functional mode and shift runs at 10 ns, so its 1 ns
# bound to every scan flop binds nothing. Its hold stays.
set_false_path -setup -from [get_ports scan_en]

# Summary over both corners; the paths below name theirs
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
puts "hold violating endpoints: [sta::endpoint_violation_count min]"

# Paths
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $reports/place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -unique_paths_to_endpoint -fields {cap slew fanout input_pins} -digits 1 > $reports/place_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 > $reports/place_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format end -digits 1 >> $reports/place_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/place_electrical.rpt
