# Shift-mode hold misses of the routed top, for the closure stage
#
# The closure stage times the functional SDC, where the scan inputs are
# asynchronous and carry no hold check. This session reads the shift SDC
# alone, with sign-off's parasitics, and writes each load pin under the
# margin with its worst slack (ps) at SS or FF to TOP_CLOSE_SHIFT_MISSES.

set signoff $::env(TOP_CLOSE_SIGNOFF)
if {[catch {exec cmp -s $signoff/layout/final.odb $::env(TOP_CLOSE_ODB)}]} {
    error "closure: $signoff/layout/final.odb is not $::env(TOP_CLOSE_ODB), so its parasitics do not fit"
}

define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
read_db $::env(TOP_CLOSE_ODB)
read_spef -corner slow $signoff/parasitics/SS.spef
read_spef -corner fast $signoff/parasitics/FF.spef

set ::clock_tree_built 1
read_sdc flow/top/pme_top.shift.sdc
set_propagated_clock [all_clocks]

set margin $::env(TOP_CLOSE_HOLD_MARGIN)
set found {}
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
            dict set found $pin $slack
        }
    }
}

set channel [open $::env(TOP_CLOSE_SHIFT_MISSES) w]
dict for {pin slack} $found {
    puts $channel [format "%s %.1f" $pin $slack]
    puts [format "closure: shift hold %s %.1f ps" $pin $slack]
}
close $channel
puts "closure: [dict size $found] shift-mode loads under $margin ps"
