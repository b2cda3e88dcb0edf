# Repair round on the closed top's routed database (ORFS variant closed):
# the router's leftover violations routed again, and delay cells on the
# hold endpoints that only flat timing across the lanes shows.
#
# closure.tcl leaves its database as 6_0_closure.odb with the router's
# remaining violations in 6_0_closure_drc.rpt. Its route on the rebuilt top
# left two M2 shorts in the south band (run top-closure-3), in a corner of
# dense merge-leaf logic, delay cells and clock leaves. The violations' own
# nets, and every signal net with a pin on a cell within TOP_REPAIR_HALO_UM
# of a violation, lose their wires and are routed afresh on their
# global-route guides. With no halo the two shorts' four nets routed clean
# (run top-repair-1); a halo of 3 um took 612 nets off and the router stayed
# at 108 violations.
#
# Flat timing reads hold inside the lanes' netlists with their own
# parasitics, and across the lane boundary it is a few picoseconds worse
# than sign-off on the top, which reads each lane through its timing model
# (up to 17.8 ps on the paths from scan_in to a lane's first scan flop, run
# signoff-all-7). TOP_REPAIR_HOLD_LIST names such endpoints, one line each:
# a top-level pin, or a lane's input pin by which the path enters; the
# flat slack in ps at FF, and the number of delay cells (each
# TOP_CLOSE_DELAY_CELL, about TOP_CLOSE_DELAY_PS at FF) put on that load
# alone. The list is written by checks/flat_hold_list.sh from a flat-timing
# log and committed with it.
#
# Only the new cells are legalised, and only the nets whose pins changed, or
# that lie beside a violation, are routed again. The database is written
# as 6_0_repair.odb and copied to 6_1_fill.odb for the flow's report and GDS.

source eco/edit.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set delay_cell $::env(TOP_CLOSE_DELAY_CELL)
set halo $::env(TOP_REPAIR_HALO_UM)

define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
read_db $results/6_0_closure.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_mode [list $::env(TOP_SDC) flow/top/pme_top.scan_off.sdc]

# The router's violations: each one's box and nets
set violations {}
set channel [open $reports/6_0_closure_drc.rpt]
set kind ""
set nets {}
while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> kind]} {
        set nets {}
    } elseif {[regexp {srcs: (.*)} $line -> sources]} {
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend violations [list $kind $layer $x0 $y0 $x1 $y1 $nets]
    } elseif {[string trim $line] ne ""} {
        error "repair: unparsed line in 6_0_closure_drc.rpt: $line"
    }
}
close $channel
puts "repair: [llength $violations] router violations in 6_0_closure_drc.rpt"

set base [snapshot]
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/top/fastroute.tcl
global_route -start_incremental
remove_fillers

# Delay cells on the listed hold endpoints, at the load
set hold_cells 0
if {[info exists ::env(TOP_REPAIR_HOLD_LIST)] && $::env(TOP_REPAIR_HOLD_LIST) ne ""} {
    set channel [open $::env(TOP_REPAIR_HOLD_LIST)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
            error "repair: unparsed line in $::env(TOP_REPAIR_HOLD_LIST): $line"
        }
        lassign $line name slack count
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "repair: no pin $name in the closed top"
        }
        # A lane's input pin takes its cells at the pin, on the top's net;
        # other loads at their cell
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$db_inst getMaster] isBlock]} {
            set pin_box [[$db_inst findITerm [get_property $pin lib_pin_name]] getBBox]
            set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        } else {
            set location [$db_inst getLocation]
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_name repair_hold_ -net_name repair_hold_net_ -location [lmap value $location {microns $value}]
            incr hold_cells
        }
        puts [format "repair: flat hold %s (%.1f ps): %d delay cells" $name $slack $count]
    }
    close $channel
}
puts "repair: $hold_cells delay cells for flat hold"

# New cells legalised alone
set final [snapshot]
set counts [compare_snapshots $base $final]
set moved [concat [dict get $counts added] [dict get $counts resized]]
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

# Nets to route again: those whose pins changed, those of each violation,
# and every signal net with a pin on a cell within the halo of one
set cleared [changed_nets $base]
foreach violation $violations {
    lassign $violation kind layer x0 y0 x1 y1 names
    foreach name $names {
        dict set cleared $name 1
    }
    set bx0 [expr {($x0 - $halo) * $dbu}]
    set by0 [expr {($y0 - $halo) * $dbu}]
    set bx1 [expr {($x1 + $halo) * $dbu}]
    set by1 [expr {($y1 + $halo) * $dbu}]
    set near 0
    foreach inst [$block getInsts] {
        if {[is_filler [$inst getMaster]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set ibox [$inst getBBox]
        if {[$ibox xMax] < $bx0 || [$ibox xMin] > $bx1 || [$ibox yMax] < $by0 || [$ibox yMin] > $by1} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set cleared [$net getName] 1
                incr near
            }
        }
    }
    puts "repair: $kind on $layer at ($x0, $y0): nets [join $names {, }], $near pins of nearby cells"
}
set removed 0
foreach name [dict keys $cleared] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "repair: wires of $removed nets removed"

set end_iter [expr {[info exists ::env(TOP_CLOSE_DRT_END_ITER)] ? $::env(TOP_CLOSE_DRT_END_ITER) : 64}]
set route_start [clock seconds]
# A pin without an access point (DRT-1231) stops the router on a cell that
# was not touched (run signoff-all-2: u_bus_centre.bus_out[7]/SI): the
# round stops, and make runs it again with that cell's nets taken off
# (flow/top/route_retry.tcl)
source flow/top/route_retry.tcl
clear_access_nets repair $results/repair_access_cells.txt
route_or_list_access repair $reports/6_0_repair_drc.rpt $end_iter $results/repair_access_cells.txt
puts "repair: detailed route: [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $reports/6_0_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "repair: no wires on [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "repair: $unrouted nets have no wires"
}
write_db $results/6_0_repair.odb

# Slack on the result, from a written and read extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_repair.spef
read_spef -corner slow $results/6_0_repair.spef
read_spef -corner fast $results/6_0_repair.spef
foreach {mode files} [list func [list $::env(TOP_SDC) flow/top/pme_top.scan_off.sdc]] {
    read_mode $files
    set setup [worst_slack max slow {}]
    set hold_fast [worst_slack min fast {}]
    puts [format "repair:   %-5s setup SS %8s  hold FF %8s  (%s; %s)" $mode \
        [lindex $setup 0] [lindex $hold_fast 0] [lindex $setup 1] [lindex $hold_fast 1]]
}

file copy -force $results/6_0_repair.odb $results/6_1_fill.odb
