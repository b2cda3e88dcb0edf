# Lane outline from the synthesised cell area and the macro floor
#
# Utilization is the standard-cell area at synthesis over the core area that
# the macros leave. The bank row (four banks, two pin gaps and the fetch
# pipeline) sets a floor on the width, and a bank below the flow memory with
# one halo between them sets a floor on the height. Whichever of area and
# floor is larger wins, at the aspect ratio, and the result is recorded.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc lane_master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 901 "lane outline: macro master $name is not loaded"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [lane_master_size fakeram_256x128] bank_width bank_height
lassign [lane_master_size fakeregfile_128x64] flow_width flow_height

set utilization $::env(LANE_UTILIZATION)
set aspect $::env(LANE_ASPECT)
set halo $::env(LANE_MACRO_HALO)

# Area and floor
set core_area [expr {$macro_area + $cell_area / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]

set floor_width [expr {4 * $bank_width + 2 * $::env(LANE_BANK_GAP) + $::env(LANE_PIPELINE_WIDTH)}]
set floor_height [expr {$bank_height + $flow_height + $halo}]
set scale [expr {max(1.0, $floor_width / $width, $floor_height / $height)}]
set width [expr {$width * $scale}]
set height [expr {$height * $scale}]

# Snap to sites and rows
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
if {$site eq "NULL"} {
    utl::error FLW 902 "lane outline: site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

set margin $::env(LANE_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set free_area [expr {$width * $height - $macro_area}]
set result_utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "lane outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "lane outline: floor %.2f x %.2f um, area target %.2f x %.2f um" \
    $floor_width $floor_height [expr {$width / $scale}] [expr {$height / $scale}]]
puts [format "lane outline: core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
puts [format "lane outline: utilization %.1f%% of the free core (target %.0f%%), %s" \
    $result_utilization [expr {100 * $utilization}] [expr {$scale > 1.0 ? "macro floor wins" : "area wins"}]]

set report [open $::env(REPORTS_DIR)/lane_outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $width $height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" $result_utilization]
puts $report "floor_wins [expr {$scale > 1.0}]"
close $report
