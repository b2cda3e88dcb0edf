# Flat setup and hold of pme_top with every lane as its netlist, one mode and corner (sta)
#
# Run by checks/flat_sta.sh timing; the inputs are named in flat_load.tcl.

source [file join [file dirname [info script]] flat_load.tcl]
if {$alone} {
    stop "flat timing needs the top's netlist and SPEF"
}

# Lane boundary: every port of every lane but the clock
set boundary {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[get_property $pin name] ne "clk"} {
            lappend boundary $pin
        }
    }
}

# Worst paths across a lane boundary
foreach side {max min} {
    report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
    report_checks -path_delay $side -through $boundary -sort_by_slack -fields {slew capacitance fanout} -digits 1
}

# Worst paths anywhere, so that a miss inside one level is shown too
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
    report_checks -path_delay $side -sort_by_slack -fields {slew capacitance fanout} -digits 1
}

# Every top-level hold endpoint under FLAT_HOLD_LIST_PS (default 3 ps), one
# line each, for checks/flat_hold_list.sh. An endpoint inside a lane is
# listed by the lane's input pin that its path enters by, where that pin's
# net inside the lane is the first net of the path in the lane, as on a
# path from scan_in straight to a scan flop; a delay on the top's net there
# delays that path alone. Other lane endpoints are left out and counted.
set list_margin [expr {[info exists ::env(FLAT_HOLD_LIST_PS)] ? $::env(FLAT_HOLD_LIST_PS) : 3}]
set boundary_names {}
foreach pin $boundary {
    dict set boundary_names [get_full_name $pin] 1
}
set unlisted 0
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $list_margin] {
    set pin [$path pin]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [get_property $path startpoint]]
    if {![string match */* [get_full_name [$pin instance]]]} {
        puts [format "hold endpoint %s %.2f from %s" [get_full_name $pin] $slack $start]
        continue
    }
    set entry ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[string match */* [get_full_name [$point_pin instance]]]} {
            set net [get_nets -quiet -of_objects $point_pin]
            if {$net ne "" && [dict exists $boundary_names [get_full_name $net]]} {
                set entry [get_full_name $net]
            }
            break
        }
    }
    if {$entry ne ""} {
        puts [format "hold endpoint %s %.2f from %s" $entry $slack $start]
    } else {
        incr unlisted
    }
}
puts "hold endpoints inside a lane under $list_margin ps and not listed: $unlisted"

# Summary in ps
set failed 0
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    puts [format "%-6s %-5s %-5s WNS %8.1f ps  TNS %12.1f ps" $::env(FLAT_MODE) $corner $check $wns $tns]
    set crossing [lindex [find_timing_paths -path_delay $side -through $boundary -sort_by_slack -group_path_count 1] 0]
    if {$crossing ne ""} {
        puts [format "%-6s %-5s %-5s across a lane boundary %8.1f ps at %s" $::env(FLAT_MODE) $corner $check \
            [sta::time_sta_ui [$crossing slack]] [get_full_name [$crossing pin]]]
    }
    if {$wns < 0} {
        incr failed
    }
}
if {$failed} {
    puts "FLAT FAIL: $label has negative slack"
    exit 1
}
puts "FLAT PASS: $label"
