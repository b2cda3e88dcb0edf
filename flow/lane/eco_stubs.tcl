# Degenerate wire ends after the lane's ECO route, routed again
#
# The ECO stage's detailed route left two M2 segments 3 nm long with no end
# extension, each ending 3 nm past a via (nets _00010_ and one other, at
# x = 56.997 um, run signoff-all-7). KLayout's DEF reader writes such an end
# without the square extension that the database gives it, and sign-off's
# lvs then found two pieces of M2 missing from the GDS (gds/wires). The nets
# with such an end, as the database's DEF writes it, lose their wires and
# are routed again on their guides, up to three times; the stage stops if
# one is left. Reads and writes 6_1_fill.odb of the ECO variant.

set results $::env(RESULTS_DIR)
read_db $results/6_1_fill.odb
set block [ord::get_db_block]

# Nets whose DEF routing has a segment shorter than the M2 half width (9 nm)
# that ends with extension 0
proc stub_nets {def_file} {
    set nets {}
    set channel [open $def_file]
    set in_nets 0
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {!$in_nets} {
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
        }
        foreach {all a b} [regexp -all -inline {\( (\d+) \* \) \( (\d+) \* 0 \)} $line] {
            if {abs($a - $b) < 9} {
                dict set nets $net 1
            }
        }
        foreach {all a b} [regexp -all -inline {\( \* (\d+) \) \( \* (\d+) 0 \)} $line] {
            if {abs($a - $b) < 9} {
                dict set nets $net 1
            }
        }
    }
    close $channel
    return [dict keys $nets]
}

for {set round 1} {$round <= 4} {incr round} {
    write_def $results/6_1_fill_stubs.def
    set names [stub_nets $results/6_1_fill_stubs.def]
    puts "stubs: round $round, [llength $names] nets with a degenerate wire end: [join $names {, }]"
    if {[llength $names] == 0} {
        break
    }
    if {$round == 4} {
        error "stubs: degenerate wire ends left after three routes"
    }
    foreach name $names {
        # DEF escapes brackets; the database does not
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            error "stubs: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_stubs_drc.rpt -droute_end_iter 64 -verbose 1
}
file delete $results/6_1_fill_stubs.def
write_db $results/6_1_fill.odb
