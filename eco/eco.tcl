# Event-port change order on the routed top: the ECO netlist's new event
# stage is copied in at the south centre, the east stage is swept, and the
# event ports move to the middle of the south edge. The repair that follows
# runs in a session of its own (eco/eco_repair.tcl), because the SDC gives
# the port delays a reference register near the mean clock arrival, and
# OpenSTA crashes some time after that register is deleted, which the edits
# do when it belongs to the removed stage.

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
read_db $::env(TOP_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics: sign-off's extraction, which must be of this very database
set signoff $::env(TOP_ECO_SIGNOFF)
if {[catch {exec cmp -s $signoff/layout/final.odb $::env(TOP_ECO_ODB)}]} {
    error "eco: $signoff/layout/final.odb is not $::env(TOP_ECO_ODB), so its parasitics do not fit"
}
read_spef -corner slow $signoff/parasitics/SS.spef
read_spef -corner fast $signoff/parasitics/FF.spef
report_interfaces "before, sign-off parasitics of the base"

# Base figures
set base [snapshot]
set base_cells [dict get $base placed]
puts "eco: base: $base_cells placed cells, limit for added or moved cells [expr {int(0.03 * $base_cells)}]"
set dead_before [dead_cells]

# ECO netlist against the database
set netlist [read_netlist $::env(TOP_ECO_NETLIST_DATA)]
set change [compare_netlist $netlist]
set new_registers [dict get $change new]
set removed_registers [dict get $change removed]
set endpoints [dict get $change endpoints]
puts "eco: netlist: [llength $new_registers] new registers, [llength $removed_registers] removed, [llength $endpoints] endpoints to rebuild"
foreach endpoint $endpoints {
    puts "eco: endpoint $endpoint"
}

# Gates of the rebuilt cones that the base already has, found by simulation
# (TOP_ECO_REUSE=0 copies every cone whole, as the stage first did)
if {![info exists ::env(TOP_ECO_REUSE)] || $::env(TOP_ECO_REUSE)} {
    set ::reuse [reuse_map $netlist change]
} else {
    set ::reuse {}
}

# Every edit below runs with the incremental global route open
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/top/fastroute.tcl
global_route -start_incremental

# Event ports: the south edge's layer, centred, in the order of the bus
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set track [$block findTrackGrid $pin_layer]
lassign [$track getGridPatternX 0] track_origin track_count track_step
# Sixteen tracks (0.768 um) between pins, 34.6 um for the 46: at four
# tracks (8.8 um in all) the routed ECO left 462 router violations at
# x = 520 to 560 um, y = 2 to 6 um, where every event net and the new
# stage's cells met under the pins (run top-eco-2)
set pin_pitch [expr {16 * $track_step}]
set event_pins [list evt_valid evt_ready]
foreach {bus width} {evt_flow 12 evt_offset 22 evt_node 10} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend event_pins "$bus\[$bit\]"
    }
}
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set first_x [expr {$centre - ([llength $event_pins] - 1) * $pin_pitch / 2}]
set first_x [expr {$track_origin + round(double($first_x - $track_origin) / $track_step) * $track_step}]
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
set pin_depth [expr {[$pin_layer getWidth] * 3.5 / $dbu}]
set index 0
foreach name $event_pins {
    set x [expr {($first_x + $index * $pin_pitch) / double($dbu)}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary -placed_status
    incr index
}
puts "eco: event pins: [llength $event_pins] on $::env(IO_PLACER_V) from [format %.3f [expr {$first_x / double($dbu)}]] um, [format %.3f [expr {$pin_pitch / double($dbu)}]] um apart"

# Scan chains as they stand, then the removed registers spliced out
set chains [scan_chains]
foreach chain $chains {
    puts "eco: scan chain [dict get $chain port]: [llength [dict get $chain flops]] flops"
}
set spliced 0
foreach name $removed_registers {
    incr spliced [splice_out [$block findInst $name]]
}
puts "eco: $spliced removed registers taken out of their chains"

# New registers and their cones from the netlist
set created [copy_cones $netlist $change]
set new_insts [dict get $created insts]
puts "eco: [llength $new_insts] cells copied from the netlist, [llength $new_registers] of them registers"
foreach name $removed_registers {
    odb::dbInst_destroy [$block findInst $name]
}

# Logic left without loads
set swept [sweep_dead $dead_before]
puts "eco: [llength $swept] cells swept"

# A buffer on each event output that logic now drives, and on each event
# input that feeds logic without one
lappend new_insts {*}[buffer_output_ports evt_*]
set input_buffers [buffer_input_ports evt_* $::env(TOP_ECO_INPUT_BUFFER)]

# Placement of the new cells beside what they connect to. Fill goes back
# in after the route.
remove_fillers
place_new $new_insts
pick_buffered_copies $new_insts
lappend new_insts {*}[buffer_scan_enables $new_registers 16 $::env(TOP_ECO_SCAN_EN_BUFFER)]
# An input port's buffer stands beside its loads, so that the port's own
# driver takes the wire from the pin, as before the change: at the pin it
# drove that wire itself, and evt_ready's setup into the merge root's output
# stage read 43.5 ps worse on a trial (-18.3 ps after the post-route repair).
# The repair session legalises it with the other new cells.
foreach name $input_buffers {
    place_beside_loads [$block findInst $name]
}
lappend new_insts {*}$input_buffers

# Clock leaves and scan chains for the new registers
join_clock_leaves $new_registers
join_scan_chain $new_registers

global_connect
global_route -end_incremental
write_db $results/6_0_eco_edits.odb

# The edits against the netlist, by simulation; sign-off's equivalence
# check judges the routed result
if {[llength [netlist_mismatches $netlist]] > 0} {
    error "eco: the edited database differs from the ECO netlist"
}

# What the repair session needs of this one
set state [open $results/6_0_eco_edits_state.tcl w]
puts $state [list set base $base]
puts $state [list set base_cells $base_cells]
puts $state [list set new_insts $new_insts]
close $state
