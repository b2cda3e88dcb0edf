# Lane macro placement
#
# Node banks along the south edge, pins toward the fetch pipeline between B1
# and B2:  [B0 MY] gap [B1 MY] pipeline [B2 R0] gap [B3 R0]
# A fakeram has its pins on its left edge in R0, so B1 and B2 face the
# pipeline, and B0 and B3 face the gaps and reach the pipeline over B1 and B2
# on M5 and M6. The two segment-buffer halves stand at the north edge over B1
# and B2, facing the pipeline too, and the flow memory at the north-west
# corner faces the scheduler logic beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find one macro by master and instance path (a regular expression, since
# the flattened names keep escaped brackets)
proc lane_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 940 "macros: [llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc lane_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro grid: the origin on the site grid in x, and in y on both the row
# grid and the M4 tracks, so that the macro's M4 pins sit on tracks. The
# origin moves from the asked point toward the inside of the core.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_lines [$m4_tracks getGridY]
set m4_origin [lindex $m4_lines 0]
set m4_pitch [expr {[lindex $m4_lines 1] - [lindex $m4_lines 0]}]

proc lane_pin_offset {master} {
    set lowest {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$lowest eq {} || $centre < $lowest} {
                        set lowest $centre
                    }
                }
            }
        }
    }
    if {$lowest eq {}} {
        utl::error FLW 943 "macros: [$master getName] has no M4 signal pin"
    }
    return $lowest
}

proc lane_place {inst x y orientation x_step y_step} {
    upvar block block site_width site_width row_height row_height m4_origin m4_origin m4_pitch m4_pitch
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pin_offset [lane_pin_offset [$inst getMaster]]

    set sites [expr {($x * $dbu - [$core xMin]) / $site_width}]
    set sites [expr {$x_step > 0 ? int(ceil($sites - 1e-6)) : int(floor($sites + 1e-6))}]
    set x_origin [expr {[$core xMin] + $sites * $site_width}]

    set rows [expr {($y * $dbu - [$core yMin]) / $row_height}]
    set rows [expr {$y_step > 0 ? int(ceil($rows - 1e-6)) : int(floor($rows + 1e-6))}]
    for {set tries 0} {$tries < 64} {incr tries} {
        set y_origin [expr {[$core yMin] + $rows * $row_height}]
        if {($y_origin + $pin_offset - $m4_origin) % $m4_pitch == 0} {
            break
        }
        incr rows $y_step
    }
    if {$tries == 64} {
        utl::error FLW 945 "macros: no grid point for [$inst getName] near $y um"
    }

    $inst setOrient $orientation
    $inst setLocation $x_origin $y_origin
    $inst setPlacementStatus FIRM
}

for {set bank 0} {$bank < 4} {incr bank} {
    set banks($bank) [lane_macro fakeram_256x128 [format {node_banks\\?\[%d\\?\]} $bank]]
}
set segment_low [lane_macro fakeregfile_64x64 {u_segment_buffer\.u_low\.}]
set segment_high [lane_macro fakeregfile_64x64 {u_segment_buffer\.u_high\.}]
set flow_memory [lane_macro fakeregfile_128x64 {u_flow_state\.}]

lassign [lane_size $banks(0)] bank_width bank_height
lassign [lane_size $segment_low] segment_width segment_height
lassign [lane_size $flow_memory] flow_width flow_height
set gap $::env(LANE_BANK_GAP)

# Bank row
lane_place $banks(0) $core_left $core_bottom MY 1 1
lane_place $banks(1) [expr {$core_left + $bank_width + $gap}] $core_bottom MY 1 1
lane_place $banks(2) [expr {$core_right - 2 * $bank_width - $gap}] $core_bottom R0 -1 1
lane_place $banks(3) [expr {$core_right - $bank_width}] $core_bottom R0 -1 1

# North edge
set pipeline_left [expr {double([[$banks(1) getBBox] xMax]) / $dbu}]
set pipeline_right [expr {double([[$banks(2) getBBox] xMin]) / $dbu}]
lane_place $segment_low [expr {$pipeline_left - $segment_width}] [expr {$core_top - $segment_height}] MY -1 -1
lane_place $segment_high $pipeline_right [expr {$core_top - $segment_height}] R0 1 -1
lane_place $flow_memory $core_left [expr {$core_top - $flow_height}] MY 1 -1

utl::info FLW 941 [format "macros: pipeline channel %.2f um wide, from x %.2f to %.2f" \
    [expr {$pipeline_right - $pipeline_left}] $pipeline_left $pipeline_right]
foreach inst [list $banks(0) $banks(1) $banks(2) $banks(3) $segment_low $segment_high $flow_memory] {
    set box [$inst getBBox]
    utl::info FLW 942 [format "macros: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

source flow/common/checks.tcl
flow_check_macros
