# Pin sides of pme_top and the orientation of its lanes (openroad)
#
# Run as: PINS_ODB=FILE [PINS_CENTRE_UM=60] [PINS_REVISION=eco] openroad -exit -no_splash checks/top_pins.tcl
# PINS_CENTRE_UM is how far from the middle of the north edge the ingress pins may stand.
# PINS_REVISION=eco holds the event pins to the central 300 um of the south edge.

proc stop {message} {
    puts "PINS FAIL: $message"
    exit 1
}

if {![info exists ::env(PINS_ODB)] || ![file readable $::env(PINS_ODB)]} {
    stop "PINS_ODB is not set or names no file"
}
set centre_window [expr {[info exists ::env(PINS_CENTRE_UM)] ? $::env(PINS_CENTRE_UM) : 60.0}]
if {[catch {read_db $::env(PINS_ODB)} message]} {
    stop "read_db: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne "pme_top"} {
    stop "$::env(PINS_ODB) holds [$block getName], not pme_top"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Sides: edge, patterns, and the distance from the centre of the edge allowed (min, max)
set events [list east {evt_*} 0 1e9]
if {[info exists ::env(PINS_REVISION)] && $::env(PINS_REVISION) eq "eco"} {
    set events [list south {evt_*} 0 150]
}
set sides [list \
    [list north {seg_* clk rst_n} 0 $centre_window] \
    $events \
    [list west {apb_* pclk presetn} 0 1e9] \
    [list south {scan_*} 150 1e9]]

proc edge_of {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return none
}

set failed 0
set counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule {}
    foreach side $sides {
        foreach pattern [lindex $side 1] {
            if {[string match $pattern $name]} {
                set rule $side
            }
        }
    }
    if {$rule eq ""} {
        puts "  $name has no planned side"
        incr failed
        continue
    }
    lassign $rule side patterns near far
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        puts "  $name is not placed"
        incr failed
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset [expr {abs($x - $centre)}]
    set edge [edge_of $box]
    if {$edge ne $side || ($side in {north south} && ($offset < $near || $offset > $far))} {
        puts [format "  %s at (%.2f, %.2f) on the %s edge, %.1f um from the centre; planned %s" $name $x $y $edge $offset $side]
        incr failed
        continue
    }
    dict incr counts $side
}
dict for {side count} $counts {
    puts "$side: $count pins in place"
}

# Lanes: every copy R0, so that each lane's pins meet the bands in the same order
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_lane"} {
        continue
    }
    incr lanes
    if {[$inst getOrient] ne "R0" || ![$inst isPlaced]} {
        puts "  lane [$inst getName] is [$inst getOrient], [$inst getPlacementStatus]; planned R0"
        incr failed
    }
}
puts "lanes: $lanes"
if {$lanes == 0} {
    stop "no pme_lane instance"
}

if {$failed} {
    puts "PINS FAIL: $failed pins or lanes off their plan"
    exit 1
}
puts "PINS PASS: every pin on its side, every lane R0"
