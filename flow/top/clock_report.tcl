# Clock figures of one stage at one corner, read as sign-off reads the functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TOP_CLOCK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength $::env(TOP_CLOCK_LAYERS)] == 1} {
    set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYERS)
} else {
    set_wire_rc -clock -layers $::env(TOP_CLOCK_LAYERS)
}
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc flow/top/pme_top.scan_off.sdc
source flow/top/clock_balance.tcl
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# Register arrivals and the lanes' registers
lassign [::clock_arrival::measure clk] name pins means
set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
set mean [expr {[dict get $means $corner] * 1e12}]
set insertion [dict get [top_lane_insertion] $corner]
set lane_times {}
foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pme_lane" *] {get_full_name $cell}]] {
    set pin [dict get [top_pin_arrival [get_pins $lane/clk]] $corner]
    lappend lane_times [expr {$pin + $insertion}]
    puts [format "lane %-18s pin %6.1f ps, registers %6.1f ps (%+.1f)" $lane $pin [expr {$pin + $insertion}] \
        [expr {$pin + $insertion - $mean}]]
}
set all_times [concat $times $lane_times]
set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]

# Registers on port paths, against the mean
set registers {}
dict for {pin corners} $pins {
    dict set registers [get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e12}]
}
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path startpoint]
}
set port_worst 0.0
foreach pin $port_pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $registers $inst]} {
        set port_worst [expr {max($port_worst, abs([dict get $registers $inst] - $mean))}]
    }
}

# Clock slew at every register clock pin, against sign-off's 60 ps at TT
set slews {}
foreach pin [sta::all_registers -clock_pins] {
    if {![[[$pin instance] cell] is_leaf]} {
        continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
        }
    }
    lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > 60.0} {
        incr over
    }
}

# Clock cells: buffers on nets that carry a clock, and the delay stages among them
set clock_buffers 0
set delay_stages 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        incr clock_buffers
        if {[string match clock_delay_* [$inst getName]]} {
            incr delay_stages
        }
    }
}

# Slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]

puts [format "clock report %s %s: registers %d, mean %.1f ps (%.1f to %.1f), spread %.1f ps; lanes' registers mean %.1f ps (%+.1f), spread with lanes %.1f ps; port registers at most %.1f ps from the mean" \
    $stage $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $lane_mean [expr {$lane_mean - $mean}] \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] $port_worst]
puts [format "clock report %s %s: clock pins over 60 ps of slew %d of %d, worst %.1f ps at %s" \
    $stage $corner $over [llength $slews] {*}[lindex $slews 0]]
puts [format "clock report %s %s: clock buffers %d, of which delay stages %d" $stage $corner $clock_buffers $delay_stages]
puts [format "clock report %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" \
    $stage $corner $setup $setup_count $hold $hold_count]

# Clock power, meaningful at the typical corner
lassign [lrange [sta::design_power [sta::cmd_scene]] 12 15] internal switching leakage total
puts [format "clock report %s %s: clock network power %.2f mW" $stage $corner [expr {$total * 1e3}]]
report_power

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
