# Clock balance between the top's registers and the registers inside each lane

# Internal clock latency of the lane (ps) from its timing view at each corner: the
# rising max_clock_tree_path of its clk pin
proc top_lane_insertion {} {
    set insertion {}
    foreach corner $::env(CORNERS) {
        set variable [string toupper $corner]_LIB_FILES
        set view [lsearch -inline -glob $::env($variable) *pme_lane*]
        if {$view eq ""} {
            utl::error FLW 970 "clock balance: no lane view among $variable"
        }
        set text [read [set file [open $view]]]
        close $file
        if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
            utl::error FLW 971 "clock balance: $view has no max_clock_tree_path on clk"
        }
        dict set insertion $corner $value
    }
    return $insertion
}

# Rising clock arrival (ps) at a pin, for each corner
proc top_pin_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set found {}
    if {[dict exists $arrivals clk]} {
        dict for {corner seconds} [dict get $arrivals clk] {
            dict set found $corner [expr {$seconds * 1e12}]
        }
    }
    return $found
}

# Mean latency of the top's own registers and of each lane's registers, and the
# spread of all of them, at each corner
proc top_clock_balance {title} {
    lassign [::clock_arrival::measure clk] name pins means
    set insertion [top_lane_insertion]
    puts "Clock balance, $title"
    set lines {}
    dict for {corner seconds} $means {
        set register_mean [expr {$seconds * 1e12}]
        set lane_insertion [dict get $insertion $corner]
        set low $register_mean
        set high $register_mean
        set lane_lines {}
        set lanes [lmap cell [get_cells -filter "ref_name == pme_lane" *] {get_full_name $cell}]
        foreach lane [lsort -dictionary $lanes] {
            set pin [get_pins $lane/clk]
            set arrival [dict get [top_pin_arrival $pin] $corner]
            set inside [expr {$arrival + $lane_insertion}]
            set low [expr {min($low, $inside)}]
            set high [expr {max($high, $inside)}]
            lappend lane_lines [format "    %-12s pin %6.1f ps, registers %6.1f ps (%+.1f)" \
                $lane $arrival $inside [expr {$inside - $register_mean}]]
        }
        set register_times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]
        puts [format "  %s: top registers %.1f ps mean over %d (%.1f to %.1f), lane insertion %.1f ps, spread %.1f ps" \
            $corner $register_mean [dict size $pins] [tcl::mathfunc::min {*}$register_times] \
            [tcl::mathfunc::max {*}$register_times] $lane_insertion [expr {$high - $low}]]
        puts [join $lane_lines "\n"]
    }
}
