# After the tree: port budgets from its mean arrival, then setup and hold repair

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Flow only: scan_en is 0 in functional mode and shift runs at 10 ns, so its 1 ns
# bound to every scan flop binds nothing. Its hold stays, so that shift paths are
# repaired.
set_false_path -setup -from [get_ports scan_en]

# Flow only: the scan inputs get the shift mode's hold budget against the tree's
# mean arrival, so that repair pads their paths. Without it, sign-off read -133 ps
# of shift hold from scan_in[16].
unset_path_exceptions -hold -from [get_ports {rst_n presetn scan_en scan_mode scan_in[*]}]
set_false_path -hold -from [get_ports {rst_n presetn scan_en scan_mode}]
set apb_scan_name "scan_in\[[expr {[llength [get_ports scan_in*]] - 1}]\]"
set apb_scan_input [get_ports $apb_scan_name]
set core_scan_inputs [lmap port [get_ports scan_in*] {
    if {[get_full_name $port] eq [get_full_name $apb_scan_input]} continue
    set port
}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_scan_input
estimate_parasitics -placement

puts "Top timing after the tree, before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold repair after the tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "Top timing after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
top_clock_balance "after repair"

set timing_report $::env(REPORTS_DIR)/top_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
