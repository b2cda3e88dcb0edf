# Utilization of a level: standard-cell area over the core that macros leave (openroad)
#
# Run as: UTIL_ODB=FILE [UTIL_MAX=70] openroad -exit -no_splash checks/utilization.tcl
# Fill, tap and decap cells are not counted. The lane's figure is set against
# the plan's 52%, which a macro floor may keep it under.

proc stop {message} {
    puts "UTIL FAIL: $message"
    exit 1
}

if {![info exists ::env(UTIL_ODB)] || ![file readable $::env(UTIL_ODB)]} {
    stop "UTIL_ODB is not set or names no file"
}
set maximum [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 70.0}]
if {[catch {read_db $::env(UTIL_ODB)} message]} {
    stop "read_db: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    stop "[$block getName] has no core area"
}

# Cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
              && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
if {$cells == 0} {
    stop "no standard cells in $::env(UTIL_ODB)"
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "%s: %d cells, %.1f um2, over %.1f um2 (core %.1f less macros %.1f): %.1f%%" [$block getName] \
    $cells $cell_area $free_area $core_area $macro_area $utilization]
if {[$block getName] eq "pme_lane" && $utilization < 52.0} {
    puts "note: under the plan's 52% at synthesis, which the macro floor allows; recorded, not failed"
}
if {$unplaced} {
    puts "note: $unplaced cells are not placed yet"
}
if {$utilization > $maximum} {
    puts [format "UTIL FAIL: %.1f%% is over the maximum of %g%%" $utilization $maximum]
    exit 1
}
puts [format "UTIL PASS: %.1f%% within %g%%" $utilization $maximum]
