# Placed cells of a level by kind (openroad)
#
# Run as: CELLS_ODB=FILE openroad -exit -no_splash checks/cell_kinds.tcl
# Taps, fill, decap and boundary cells are physical and not counted. A lane
# instance at the top counts as one macro here; the top's total adds each
# lane's own count.

proc stop {message} {
    puts "CELLS FAIL: $message"
    exit 1
}

if {![info exists ::env(CELLS_ODB)] || ![file readable $::env(CELLS_ODB)]} {
    stop "CELLS_ODB is not set or names no file"
}
if {[catch {read_db $::env(CELLS_ODB)} message]} {
    stop "read_db: $message"
}
set block [ord::get_db_block]

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set kinds {macro scan_flop flop clock_gate clock_tree hold_buffer repair_buffer tie logic}
foreach kind $kinds {
    set count($kind) 0
}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* $cell] || [string match DECAP* $cell]
              || [string match FILLER* $cell]} {
        incr physical
        continue
    } elseif {[string match SDF* $cell]} {
        set kind scan_flop
    } elseif {[string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        set kind flop
    } elseif {[string match ICG* $cell]} {
        set kind clock_gate
    } elseif {[drives_clock $inst]} {
        set kind clock_tree
    } elseif {[regexp {^(hold|close_hold_|close_shift_|repair_hold_|eco_hold_)} $name]} {
        # the flow's hold buffers, and the delay cells of the closure stage,
        # its repair round and the ECO stage
        set kind hold_buffer
    } elseif {[regexp {^(place|rebuffer|wire|split|input|output|max_cap|max_length|fanout|load_slew|repair)} $name]
              && [regexp {^(BUF|INV|HB)} $cell]} {
        set kind repair_buffer
    } elseif {[string match TIE* $cell]} {
        set kind tie
    } else {
        set kind logic
    }
    incr count($kind)
}

set total 0
puts "Placed cells of [$block getName] by kind"
foreach kind $kinds {
    puts [format "  %-14s %7d" $kind $count($kind)]
    incr total $count($kind)
}
puts [format "  %-14s %7d" total $total]
puts [format "  %-14s %7d (not counted)" physical $physical]
if {$total - $count(macro) == 0} {
    stop "no standard cells in [$block getName]"
}
puts "CELLS PASS: $total cells counted"
