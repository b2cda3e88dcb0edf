# The lane's timing model against sta's own timing of the same lane, one corner (sta)
#
# Run by checks/model_gap.sh. In one session: the lane's netlist and
# sign-off's SPEF, the lane's functional SDC read as the views read it
# (LANE_TIMING_VIEW: no driving cell on clk), clock uncertainty 0 (the top
# adds its own at the model's pins). The model is written as
# flow/lane/write_views.tcl writes it; then every data input gets an input
# delay of 0 and every output an output delay of 0, and sta's worst path of
# each pin is written out: the slack of an input's worst hold and setup path
# to a register (outputs unconstrained), and the arrival of an output's
# earliest and latest path (inputs unconstrained). model_gap.py compares the
# two; the SDC's derates stay in sta's side as sign-off applies them.

set ::env(LANE_TIMING_VIEW) 1
source [file join [file dirname [info script]] flat_load.tcl]
if {!$alone} {
    stop "the model gap is measured on the lane alone"
}
set work $::env(FLAT_WORK)
set corner $::env(FLAT_CORNER)

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pme_lane_$corner -cell_name pme_lane $work/model_$corner.lib

set data_in [delete_from_list [all_inputs] [get_ports clk]]
set out [open $work/sta_$corner.txt w]
set_input_delay 0 -clock clk $data_in
unset_output_delay [all_outputs]
foreach port [get_ports $data_in] {
    foreach side {min max} {
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
            puts $out "in $side [get_full_name $port] [sta::time_sta_ui [$path slack]]"
        }
    }
}
unset_input_delay $data_in
set_output_delay 0 -clock clk [all_outputs]
foreach port [get_ports [all_outputs]] {
    foreach side {min max} {
        foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
            puts $out "out $side [get_full_name $port] [sta::time_sta_ui [$path data_arrival_time]]"
        }
    }
}
close $out
puts "MODEL GAP sta done: $work/model_$corner.lib $work/sta_$corner.txt"
