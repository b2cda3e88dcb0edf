# Closure stage on the routed top: the last slew and hold misses, as sign-off's
# own parasitics show them, fixed on the routed database (ORFS variant closed)
#
# The base variant's routed database is read with the SPEF of a sign-off run
# of that very database, so every unchanged net is timed as sign-off times
# it. OpenROAD's own in-session extraction leaves the coupling capacitance
# out, which is why the flow's repair, aimed at its own estimates, left
# these misses. Repair then runs with the incremental global route open:
# changed nets take global-route estimates, all others keep sign-off's
# extraction. Only new and resized cells are legalised, and only the nets
# whose pins changed lose their wires and are routed again.
#
# Inputs (environment): TOP_CLOSE_ODB, the base's 6_final.odb;
# TOP_CLOSE_SIGNOFF, a sign-off run's folder whose layout/final.odb is that
# database; TOP_CLOSE_SLEW_MARGIN and TOP_CLOSE_CAP_MARGIN (percent);
# TOP_CLOSE_HOLD_MARGIN (ps); TOP_CLOSE_DELAY_CELL and TOP_CLOSE_DELAY_PS,
# the delay that one such cell adds at FF; TOP_CLOSE_SHIFT_MISSES, the
# shift-mode misses that closure_shift.tcl writes.

source eco/edit.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# Slack is reported in the functional mode as sign-off reads it. Repair
# reads the functional SDC alone, with scan_en free, so that the scan
# inputs' hold is repaired too, as in the flow; the shift SDC is not read
# over it in this session, since it would leave the other mode's port
# delays and exceptions behind.
set modes [list func [list $::env(TOP_SDC) flow/top/pme_top.scan_off.sdc]]
set repair_mode [list $::env(TOP_SDC)]
set hold_margin $::env(TOP_CLOSE_HOLD_MARGIN)
set delay_cell $::env(TOP_CLOSE_DELAY_CELL)

# Libraries and database
define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
# TOP_CLOSE_RESUME=1 starts again from the stage's own database before the
# detailed route (6_0_closure_grt.odb), with its repair done
set resume [expr {[info exists ::env(TOP_CLOSE_RESUME)] && $::env(TOP_CLOSE_RESUME)}]
if {$resume} {
    read_db $results/6_0_closure_grt.odb
} else {
    read_db $::env(TOP_CLOSE_ODB)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set signoff $::env(TOP_CLOSE_SIGNOFF)
if {[catch {exec cmp -s $signoff/layout/final.odb $::env(TOP_CLOSE_ODB)}]} {
    error "closure: $signoff/layout/final.odb is not $::env(TOP_CLOSE_ODB), so its parasitics do not fit"
}
foreach {corner file_name} {slow SS.spef fast FF.spef} {
    if {![file exists $signoff/parasitics/$file_name]} {
        error "closure: no $signoff/parasitics/$file_name"
    }
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr count
        }
    }
    return $count
}

proc report_state {title} {
    puts "closure: $title"
    foreach {mode files} $::modes {
        read_mode $files
        set setup [worst_slack max slow {}]
        set hold_slow [worst_slack min slow {}]
        set hold_fast [worst_slack min fast {}]
        puts [format "closure:   %-5s setup SS %8s  hold SS %8s  hold FF %8s  (%s; %s)" $mode \
            [lindex $setup 0] [lindex $hold_slow 0] [lindex $hold_fast 0] [lindex $setup 1] [lindex $hold_fast 1]]
    }
    read_mode $::repair_mode
    set hold_fast [worst_slack min fast {}]
    puts [format "closure:   scan_en free: hold FF %8s (%s)" [lindex $hold_fast 0] [lindex $hold_fast 1]]
    puts "closure:   slew and capacitance items over the limit: [slew_violators]"
}

if {!$resume} {
foreach {corner file_name} {slow SS.spef fast FF.spef} {
    read_spef -corner $corner $signoff/parasitics/$file_name
}
report_state "before, sign-off parasitics"
set base [snapshot]

# Incremental global route; fill goes back in after the route
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/top/fastroute.tcl
global_route -start_incremental
remove_fillers
# Changed nets get global-route estimates, the rest keep sign-off's SPEF
estimate_parasitics -global_routing
foreach {corner file_name} {slow SS.spef fast FF.spef} {
    read_spef -corner $corner $signoff/parasitics/$file_name
}

# Slew and capacitance, with margins for the route that follows
read_mode $repair_mode
repair_design -slew_margin $::env(TOP_CLOSE_SLEW_MARGIN) -cap_margin $::env(TOP_CLOSE_CAP_MARGIN)
puts "closure: after repair_design: [slew_violators] slew and capacitance items"

# Setup must not be lost to the new buffers' loads
set setup [worst_slack max slow {}]
puts "closure: setup after slew repair [lindex $setup 0] ps at [lindex $setup 1]"
if {[lindex $setup 0] ne "none" && [lindex $setup 0] < 10} {
    repair_timing -setup -setup_margin 10 -skip_last_gasp -max_buffer_percent 1
}

# Hold: a delay cell a round on each load under the margin, at the load,
# so that the driver's other loads keep their timing
for {set round 1} {$round <= 4} {incr round} {
    set misses [hold_misses $hold_margin]
    if {[dict size $misses] == 0} {
        break
    }
    set placed 0
    dict for {name miss} $misses {
        lassign $miss pin slack start
        set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
        if {[catch {insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name close_hold_ -net_name close_hold_net_ \
                -location [lmap value $location {microns $value}]} buffer]} {
            puts "closure: hold: no cell on $name ($buffer)"
            continue
        }
        incr placed
        puts [format "closure: hold round %d: %s on %s (%.1f ps, from %s)" $round [get_full_name $buffer] $name \
            $slack [get_full_name $start]]
    }
    if {$placed == 0} {
        break
    }
}
set misses [hold_misses 0]
puts "closure: hold misses left before the route: [dict size $misses]"

# Shift-mode misses, found in a session of their own (closure_shift.tcl):
# enough delay cells on each load to cover the miss and the margin, at
# TOP_CLOSE_DELAY_PS each, since this session cannot time the shift mode
set shift_cells 0
set channel [open $::env(TOP_CLOSE_SHIFT_MISSES)]
while {[gets $channel line] >= 0} {
    lassign $line name slack
    if {$slack >= $hold_margin} {
        continue
    }
    set count [expr {int(ceil(($hold_margin - $slack) / $::env(TOP_CLOSE_DELAY_PS)))}]
    for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins $name]
        set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
        set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name close_shift_ -net_name close_shift_net_ -location [lmap value $location {microns $value}]]
        incr shift_cells
    }
    puts [format "closure: shift hold %s (%.1f ps): %d delay cells" $name $slack $count]
}
close $channel
puts "closure: $shift_cells delay cells for shift-mode hold"

# New and resized cells legalised alone
set final [snapshot]
set counts [compare_snapshots $base $final]
set moved [concat [dict get $counts added] [dict get $counts resized]]
puts "closure: cells: [llength [dict get $counts added]] added, [llength [dict get $counts resized]] resized, [llength [dict get $counts removed]] removed"
foreach name [dict get $counts resized] {
    puts "closure: resized $name"
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# The changed nets lose their old wires and are routed again
set changed [changed_nets $base]
set cleared 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "closure: [dict size $changed] nets changed, wires of $cleared removed"
write_db $results/6_0_closure_grt.odb
}

# The router's last passes on stubborn tiles took 17 minutes each on the
# rebuilt top with 2 violations left (run top-closure-3): TOP_CLOSE_DRT_END_ITER
# caps them
set end_iter [expr {[info exists ::env(TOP_CLOSE_DRT_END_ITER)] ? $::env(TOP_CLOSE_DRT_END_ITER) : 64}]
set route_start [clock seconds]
# A pin without an access point stops the router on an untouched cell: the
# stage stops, and make runs it again from 6_0_closure_grt.odb with that
# cell's nets taken off (flow/top/route_retry.tcl)
source flow/top/route_retry.tcl
clear_access_nets closure $results/closure_access_cells.txt
route_or_list_access closure $reports/6_0_closure_drc.rpt $end_iter $results/closure_access_cells.txt
puts "closure: detailed route: [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $reports/6_0_closure_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every signal net with two or more pins must have its wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "closure: no wires on [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "closure: $unrouted nets have no wires"
}
write_db $results/6_0_closure.odb

# Slack on the routed result, from a written and read extraction (an
# in-session extraction is timed without its coupling capacitance)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_closure.spef
read_spef -corner slow $results/6_0_closure.spef
read_spef -corner fast $results/6_0_closure.spef
report_state "after the route, extracted"

file copy -force $results/6_0_closure.odb $results/6_1_fill.odb
