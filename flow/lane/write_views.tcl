# Lane abstract and timing model for one corner
#
# Run once per corner, in a session of its own: with several corners loaded,
# every model would get the slow clock-to-output. The SDC is read with
# LANE_TIMING_VIEW set, so the clock port has no driving cell, which
# write_timing_model would otherwise count into every arc.

set corner $::env(LANE_VIEW_CORNER)
set views $::env(LANE_VIEWS)

foreach lib_file $::env(LANE_VIEW_LIBS) {
    read_liberty $lib_file
}
read_db $::env(LANE_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are extracted, a placed database is estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # OpenROAD times an in-session extraction without its coupling
    # capacitance: at FF the lane's clock input net read 1.7 fF in place of
    # the 10.0 fF of the written SPEF, and the model's clock-to-output arcs
    # came out about 37 ps short of sign-off's, which made the top's hold
    # on lane outputs look worse than flat timing. The extraction is
    # therefore written and read back, as sign-off reads it; the slow
    # session writes it and the others read the same file (the kit has one
    # set of extraction rules).
    set spef $views/pme_lane.spef
    if {$corner eq "slow" || ![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
} elseif {$::env(LANE_VIEW_STAGE) eq "grt"} {
    estimate_parasitics -global_routing
} else {
    # clock wires on M5, as when the tree was built
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The clock-tree database has its tree but no wires: its latency comes from
# the placement estimate.
set clocked [expr {$routed || $::env(LANE_VIEW_STAGE) in {cts grt}}]
set ::clock_tree_built $clocked
read_sdc $::env(LANE_SDC)
if {$clocked} {
    set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pme_lane_$corner -cell_name pme_lane $views/pme_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pme_lane.lef
}
