# A timing model against sta's own timing of the same block, one corner (sta)
#
# Run by checks/model_gap.sh. The lane: in one session, the lane's netlist
# and sign-off's SPEF, the lane's functional SDC read as the views read it
# (LANE_TIMING_VIEW: no driving cell on clk); the model is written here as
# flow/lane/write_views.tcl writes it. The top (MODEL_GAP_LIB set): the
# hand-off model given is compared with the top timed flat, every lane as
# its netlist and SPEF (flat_load.tcl), in the functional mode. Either way
# the clock uncertainty is 0 (the user of a model adds their own at its
# pins); then every data input gets an input delay of 0 and every output an
# output delay of 0, on the clock whose port budget it has, and sta's worst
# path of each pin is written out: the slack of an input's worst hold and
# setup path (outputs unconstrained), and the arrival of an output's
# earliest and latest path (inputs unconstrained), each with its clock's
# period. model_gap.py compares the two; the SDC's derates stay in sta's
# side as sign-off applies them.

set given_model [expr {[info exists ::env(MODEL_GAP_LIB)] && $::env(MODEL_GAP_LIB) ne ""}]
if {!$given_model} {
    set ::env(LANE_TIMING_VIEW) 1
}
source [file join [file dirname [info script]] flat_load.tcl]
if {$alone == $given_model} {
    stop "the lane is measured alone with the model written here, the top flat with a given model"
}
set work $::env(FLAT_WORK)
set corner $::env(FLAT_CORNER)

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$given_model} {
    if {![file readable $::env(MODEL_GAP_LIB)]} {
        stop "$::env(MODEL_GAP_LIB) not found"
    }
    file copy -force $::env(MODEL_GAP_LIB) $work/model_$corner.lib
} else {
    write_timing_model -library_name pme_lane_$corner -cell_name pme_lane $work/model_$corner.lib
}

# The ports measured and the clock of each: at the top the segment, event
# and APB ports (the others have no clocked budget), APB on pclk
set clock_ports [get_ports -quiet {clk pclk}]
set data_in [delete_from_list [all_inputs] $clock_ports]
set data_out [all_outputs]
if {!$alone} {
    set keep {seg_* evt_* apb_*}
    set data_in [get_ports -quiet $keep -filter "direction == input"]
    set data_out [get_ports -quiet $keep -filter "direction == output"]
}
proc port_clock {port} {
    return [expr {[string match apb_* [get_full_name $port]] ? "pclk" : "clk"}]
}
if {[llength $data_in] == 0 || [llength $data_out] == 0} {
    stop "no data ports to measure"
}

set out [open $work/sta_$corner.txt w]
unset_output_delay [all_outputs]
unset_input_delay [all_inputs]
foreach port $data_in {
    set_input_delay 0 -clock [port_clock $port] $port
}
foreach port $data_in {
    set period [get_property [get_clocks [port_clock $port]] period]
    foreach side {min max} {
        foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
            puts $out "in $side [get_full_name $port] [sta::time_sta_ui [$path slack]] $period"
        }
    }
}
unset_input_delay [all_inputs]
foreach port $data_out {
    set_output_delay 0 -clock [port_clock $port] $port
}
foreach port $data_out {
    set period [get_property [get_clocks [port_clock $port]] period]
    foreach side {min max} {
        foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
            puts $out "out $side [get_full_name $port] [sta::time_sta_ui [$path data_arrival_time]] $period"
        }
    }
}
close $out
puts "MODEL GAP sta done: $work/model_$corner.lib $work/sta_$corner.txt"
