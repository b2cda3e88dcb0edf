# The ECO's [frozen] exceptions from the two databases (openroad)
#
# Run as: ECO_BASE_ODB=FILE ECO_ODB=FILE ECO_EXCEPT=FILE openroad -exit -no_splash eco/frozen_except.tcl
# Compares the routed base with the ECO's database and writes, one TOML
# string a line, every base cell that the ECO removed, every register it
# added (each is a change of the clock tree) and every pin whose neighbour
# along its edge changed. The east stage and its reset copy are written as
# their two patterns. Fill, taps and decaps are left out.

proc is_filler {master} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc cells {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {![is_filler [$inst getMaster]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

foreach name {ECO_BASE_ODB ECO_ODB ECO_EXCEPT} {
    if {![info exists ::env($name)]} {
        puts "frozen_except: $name is not set"
        exit 1
    }
}
read_db $::env(ECO_BASE_ODB)
set base_block [ord::get_db_block]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_ODB)
set eco_block [[$eco_db getChip] getBlock]

set base_cells [cells $base_block]
set eco_cells [cells $eco_block]

set removed {}
dict for {name one} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
    }
}

# New registers join the clock tree
set added_registers {}
foreach inst [$eco_block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend added_registers [$inst getName]
    }
}

# Pins whose neighbour along their edge changed
proc pin_order {block} {
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set sides [list [expr {$y - [$die yMin]}] bottom $x [expr {[$die yMax] - $y}] top $x \
            [expr {$x - [$die xMin]}] left $y [expr {[$die xMax] - $x}] right $y]
        set best ""
        foreach {gap side position} $sides {
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $side $position]
            }
        }
        lappend pins [list [lindex $best 1] [lindex $best 2] [$bterm getName]]
    }
    set order {}
    set previous {}
    foreach pin [lsort -index 1 -integer [lsort -index 0 $pins]] {
        lassign $pin side position name
        dict set order $name [list $side [expr {[dict exists $previous $side] ? [dict get $previous $side] : ""}]]
        dict set previous $side $name
    }
    return $order
}
set base_order [pin_order $base_block]
set eco_order [pin_order $eco_block]
set reordered {}
dict for {name place} $eco_order {
    if {![string match evt_* $name] && [dict exists $base_order $name] && [dict get $base_order $name] ne $place} {
        lappend reordered $name
    }
}

set patterns {u_event_east.* u_evt_port_reset/*}
set listed {}
foreach name [lsort $removed] {
    set covered 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend listed $name
    }
}

# Names as the netlist gives them, without the database's escapes
proc toml_string {text} {
    set text [string map {"\\\[" "[" "\\\]" "]"} $text]
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set channel [open $::env(ECO_EXCEPT) w]
puts $channel "  # event pins, moved to the south centre, and pins whose neighbour changed: [llength $reordered]"
puts $channel "  \"evt_*\","
foreach name [lsort $reordered] {
    puts $channel "  [toml_string $name],"
}
puts $channel "  # east stage and its reset copy"
puts $channel "  [join [lmap pattern $patterns {toml_string $pattern}] {, }],"
# The new registers are one stage, written as its pattern
set stages [lsort -unique [lmap name $added_registers {lindex [split $name .] 0}]]
puts $channel "  # new registers on the clock tree: [llength $added_registers]"
puts $channel "  [join [lmap stage $stages {toml_string $stage.*}] {, }],"
puts $channel "  # other cells removed: [llength $listed]"
foreach name $listed {
    puts $channel "  [toml_string $name],"
}
close $channel
puts "frozen_except: [llength $removed] cells removed ([llength $listed] outside the two patterns), [llength $added_registers] registers added, [llength $reordered] pins reordered"
