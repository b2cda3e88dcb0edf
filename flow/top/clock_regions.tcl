# Flat clock arrival by region: each lane's registers, and the top's own
# registers by the trunk head above them, at one corner, as the project's
# skew check reads them (checks/flat_load.tcl, sign-off's layout and
# parasitics of both levels, func mode, the SDC's derates). With
# REGIONS_TARGET (ps) and REGIONS_STAGE (ps a delay stage) set, it also
# prints the stage count for each lane and head that brings its mean nearest
# the target: the entries of TOP_CLOCK_POINT_STAGES in flow/top/config.mk.
# Run as: make top-clock-regions

source checks/flat_load.tcl

# The trunk head above a register: up the clock drivers to clock_*_head_*
proc region_head {pin} {
    for {set level 0} {$level < 12} {incr level} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return none
        }
        set cell [get_cells -of_objects $driver]
        if {[string match clock_*_head_* [get_full_name $cell]]} {
            return [get_full_name $cell]
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return none
}

set groups {}
foreach pin [clock_pins [get_clocks clk]] {
    set path [get_full_name $pin]
    if {[regexp {^(g_lane\[([0-9]+)\][^/]*)/} $path -> lane index]} {
        set group "lane $index"
    } elseif {[regexp {^clock_(north|south)_head_([0-9]+)$} [region_head $pin] -> side index]} {
        set group "$side $index"
    } else {
        puts "clock regions: $path has no head"
        exit 1
    }
    dict lappend groups $group [clock_arrival $pin]
}
if {[dict size $groups] == 0} {
    puts "clock regions: no register clock pins"
    exit 1
}
set suggest [expr {[info exists ::env(REGIONS_TARGET)] && $::env(REGIONS_TARGET) ne ""}]
set entries {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set times [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clock regions: %-8s %5d registers, min %6.1f mean %6.1f max %6.1f ps" $group \
        [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    if {$suggest} {
        set stages [expr {int(round(($::env(REGIONS_TARGET) - $mean) / $::env(REGIONS_STAGE)))}]
        append line [format ", %+d stages" $stages]
        if {$stages != 0} {
            lappend entries "$group $stages"
        }
    }
    puts $line
}
if {$suggest} {
    puts "clock regions: stages [join $entries { }]"
}
