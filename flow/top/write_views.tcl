# Top abstract, pin list, written SDC and timing model for one corner and mode

set corner $::env(TOP_VIEW_CORNER)
set mode $::env(TOP_VIEW_MODE)
set views $::env(TOP_VIEWS)
set spef $::env(TOP_VIEW_SPEF)

foreach lib_file $::env(TOP_VIEW_LIBS) {
    read_liberty $lib_file
}
read_db $::env(TOP_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# OpenROAD times its in-session extraction without the coupling capacitance,
# so the extraction is written and read back as sign-off reads it. The slow
# session writes it when no sign-off SPEF of this database is given.
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Constraints as sign-off reads them, written out with the port budgets
# resolved against this database's clock arrival
set ::clock_tree_built 1
foreach sdc_file $::env(TOP_VIEW_SDC) {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/pme_top.$mode.sdc
}

# Timing model of the functional mode
# The SDC's BUFx4 driver stays on clk and pclk, since the base's SDC is
# frozen for the change order, so every clock arc carries its delay (at
# most 9.1 ps at SS).
if {$mode eq "func"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name pme_top_$corner -cell_name pme_top $views/pme_top_$corner.lib
}

# Abstract and pin list, once
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/pme_top.lef

    # edge, layer and position along the edge
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {[$box yMax] == [$die yMax]} {
            lappend rows [list [$bterm getName] north $layer $x]
        } elseif {[$box yMin] == [$die yMin]} {
            lappend rows [list [$bterm getName] south $layer $x]
        } elseif {[$box xMax] == [$die xMax]} {
            lappend rows [list [$bterm getName] east $layer $y]
        } elseif {[$box xMin] == [$die xMin]} {
            lappend rows [list [$bterm getName] west $layer $y]
        } else {
            error "write_views: pin [$bterm getName] is on no edge"
        }
    }
    set pins [open $views/pme_top.pins w]
    puts $pins "# port edge layer position_um"
    foreach row [lsort -index 1 [lsort -real -index 3 $rows]] {
        puts $pins [join $row " "]
    }
    close $pins
}
