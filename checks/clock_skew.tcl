# Clock insertion delay and skew at the registers, lane alone or flat (sta)
#
# Run by checks/flat_sta.sh skew; the inputs are named in flat_load.tcl, and
# SKEW_LIMIT (ps) bounds every group.

source [file join [file dirname [info script]] flat_load.tcl]
set limit $::env(SKEW_LIMIT)

# Insertion delay and skew of a group of registers
set failed 0
proc judge {group clock pins} {
    global limit failed
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [clock_arrival $pin]
    }
    if {[llength $arrivals] == 0} {
        puts [format "%-9s %-5s no register clock pin" $group $clock]
        incr failed
        return
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set verdict [expr {$skew > $limit ? "over" : "within"}]
    puts [format "%-9s %-5s %6d pins  insertion min %6.1f mean %6.1f max %6.1f  skew %6.1f ps, %s %g" \
        $group $clock [llength $arrivals] $low $mean $high $skew $verdict $limit]
    if {$skew > $limit} {
        incr failed
    }
}

# The lane alone, or the top's own registers, the lanes' registers in the top
# and all of them flat
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [clock_pins $clock]
    if {$alone} {
        judge lane $name $pins
        continue
    }
    set own {}
    set inlanes {}
    foreach pin $pins {
        set path [get_full_name $pin]
        set inside 0
        foreach lane $lanes {
            if {[string first "[get_full_name $lane]/" $path] == 0} {
                set inside 1
                break
            }
        }
        if {$inside} {
            lappend inlanes $pin
        } else {
            lappend own $pin
        }
    }
    judge top_own $name $own
    if {[llength $inlanes] > 0} {
        judge lanes $name $inlanes
    }
    judge flat $name $pins
}

if {$failed} {
    puts "SKEW FAIL: $label, $failed groups fail"
    exit 1
}
puts "SKEW PASS: $label"
