# Event-port change order, second session: repair and global route of the
# edited top (6_0_eco_edits.odb from eco/eco.tcl)

source eco/edit.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# Slack is reported in the functional mode as sign-off reads it. Repair
# reads the functional SDC alone, with scan_en free, so that hold on the
# scan inputs is repaired too, as in the flow. The shift mode is not read
# in this session: its SDC read over the functional one leaves port
# delays and exceptions of the other mode behind.
set modes [list func [list eco/pme_top_eco.func.sdc flow/top/pme_top.scan_off.sdc]]
set repair_mode [list eco/pme_top_eco.func.sdc]

# Libraries and database
define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
read_db $results/6_0_eco_edits.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set signoff $::env(TOP_ECO_SIGNOFF)
source $results/6_0_eco_edits_state.tcl

# Parasitics: placement estimates for the changed nets, sign-off's
# extraction for every other. read_spef drops the estimates of every net,
# so the estimates are written as SPEF too, cut down to the changed nets and
# read after sign-off's (-increment). Read the other way round, the copied
# cones' new nets had no wire at all: the stage read +41.6 ps where the
# routed ECO missed setup by 861 ps on a 446 um net (93.7 fF).
proc load_parasitics {base} {
    set changed [changed_nets $base]
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            dict set others [$net getName] 1
        }
    }
    estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/6_0_eco_estimated.spef
    foreach {corner file_name} {slow SS.spef fast FF.spef} {
        set kept $::env(RESULTS_DIR)/6_0_eco_unchanged_$file_name
        spef_unchanged $::signoff/parasitics/$file_name $kept $changed
        read_spef -corner $corner $kept
        set estimated $::env(RESULTS_DIR)/6_0_eco_changed_$corner.spef
        spef_unchanged $::env(RESULTS_DIR)/6_0_eco_estimated_$corner.spef $estimated $others
        read_spef -corner $corner -increment $estimated
    }
    return $changed
}
set changed [load_parasitics $base]
puts "eco: [dict size $changed] nets changed by the edits"
report_interfaces "after the edits, placement estimates on the changed nets"

# Repair on the new cells and the changed nets alone. Every other net, and
# every cell that touches none of the changed nets, is held, so that nothing
# outside the ECO moves or is rerouted.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $base cells [$inst getName]] || [is_filler [$inst getMaster]]} {
        continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
            set free 1
        }
    }
    if {!$free} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
# repair_design runs on the changed nets alone (every other net is held)
# when TOP_ECO_REPAIR_DESIGN is 1: with the cones copied whole it had put
# 528 buffers on 53 nets and taken setup on the new stage to -1.25 ns, but
# a new register's output that now drives the base's buffer tree at the
# east end is a long unbuffered net that only it repairs.
# Buffer removal is left out too: on the spliced scan link it stopped in
# the incremental router (GRT-0013) or crashed. Setup is repaired in the
# functional mode as sign-off reads it. repair_timing -hold added nothing
# here (RSZ-0064 with 230 endpoints), so the new logic's hold misses get
# delay cells as in the lane's ECO, with scan_en free.
global_route -start_incremental
read_mode [dict get $modes func]
if {[info exists ::env(TOP_ECO_REPAIR_DESIGN)] && $::env(TOP_ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin 20 -cap_margin 10
}
# Pin swaps and gate clones reconnect inputs, which a held net refuses
# (ODB-0372 on a base gate beside a reused net)
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -max_buffer_percent 1
read_mode $repair_mode
set new_cells {}
foreach name $new_insts {
    dict set new_cells $name 1
}
set hold_cells [repair_new_hold $new_cells 10 $::env(TOP_ECO_DELAY_CELL)]
puts "eco: hold: [llength $hold_cells] delay cells"
# Setup again, with the delay cells in place and held: on the closed top
# the cells on evt_ready's net came after the setup repair and took its
# path into the merge root's output stage to -54.5 ps (run top-eco-3)
foreach name $hold_cells {
    [$block findInst $name] setDoNotTouch 1
}
read_mode [dict get $modes func]
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
    -max_buffer_percent 1
foreach name $hold_cells {
    [$block findInst $name] setDoNotTouch 0
}
read_mode $repair_mode
foreach object $held {
    $object setDoNotTouch 0
}

# New repair cells and resized ones legalised alone
set copied {}
foreach name $new_insts {
    dict set copied $name 1
}
set repaired {}
set legalised {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler [$inst getMaster]]} {
        continue
    }
    # The copied cells are legalised again too: repair resizes some of them
    # (u_event_south.valid grew over its neighbour while held in place)
    if {[dict exists $copied $name]} {
        dict set legalised $name 1
        continue
    }
    if {![dict exists $base cells $name] || [lindex [dict get $base cells $name] 0] ne [[$inst getMaster] getName]} {
        dict set repaired $name 1
        dict set legalised $name 1
    }
}
puts "eco: repair: [dict size $repaired] cells added or resized"
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $legalised [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The strip's base route has overflow in places, which the second
# incremental route reports as an error (GRT-0116)
global_route -end_incremental -allow_congestion
set changed [load_parasitics $base]
report_interfaces "after repair, placement estimates on the changed nets"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# What changed, against the limits of the change order. The route and the
# fill that follow change no cell.
set final [snapshot]
set counts [compare_snapshots $base $final]
dict with counts {
    puts "eco: cells: [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
    puts "eco: clock tree: [llength $clock_removed] cells removed, [llength $clock_changed] moved or resized, [llength $clock_added] added"
    puts "eco: lanes moved: [llength $lanes_moved]"
    foreach name $clock_removed {
        puts "eco: clock cell removed $name"
    }
    set limit [expr {int(0.03 * $base_cells)}]
    set count [expr {[llength $added] + [llength $moved] + [llength $resized]}]
    puts "eco: added or moved: $count of $base_cells placed cells ([format %.2f [expr {100.0 * $count / $base_cells}]]%), limit $limit"
    set broken [expr {$count > $limit || [llength $clock_changed] > 0 || [llength $clock_added] > 0 || [llength $lanes_moved] > 0}]
}

# New cells' outlines in microns, for the picture
set listing [open $results/eco_new_cells.txt w]
foreach name [dict get $counts added] {
    set box [[$block findInst $name] getBBox]
    puts $listing [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $listing

# Database for the detailed route, with its guides, the changed nets and
# the views for the checks
set listing [open $results/eco_changed_nets.txt w]
foreach name [dict keys $changed] {
    puts $listing $name
}
close $listing
write_db $results/6_0_eco_grt.odb
read_mode $repair_mode
write_sdc $results/6_0_eco_grt.sdc
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[is_filler $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $results/6_0_eco_grt.v -remove_cells $physical
write_def $results/6_0_eco_grt.def
if {$broken} {
    error "eco: the change order's limits are broken"
}
