# Lane row, bands and the ECO reserve of the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set channel_width 10.0
set south_band 10.0
set north_band_min 16.0
set row_height 0.27
set site_width 0.054

# Lanes in index order
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pme_lane"} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "Lane instance [$inst getName] has no index in its name."
  }
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
set lane_count [llength $lanes]
if {$lane_count == 0} {
  utl::error FLW 902 "No pme_lane instance found."
}

set master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel_width}]

# The row is centred and sits on the south band; the north band takes the rest.
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set row_x [expr {round(($centre_x - $row_width / 2.0) / $site_width) * $site_width}]
set row_y [expr {$core_ly + round($south_band / $row_height) * $row_height}]
set row_top [expr {$row_y + $lane_height}]
set north_band [expr {$core_uy - $row_top}]
set end_width [expr {$row_x - $core_lx}]
if {$north_band < $north_band_min} {
  utl::error FLW 903 [format "North band %.2f um is under %.1f um: raise the die." $north_band $north_band_min]
}
utl::info FLW 904 [format "Lane %.2f x %.2f um, row %.2f um wide at (%.3f, %.3f); north band %.2f um, south band %.2f um, ends %.2f um" \
  $lane_width $lane_height $row_width $row_x $row_y $north_band [expr {$row_y - $core_ly}] $end_width]

# Lanes: every copy R0, so that pin order along the bands is the same in each lane
set pitch [expr {$lane_width + $channel_width}]
foreach entry $lanes {
  lassign $entry index inst
  set x [expr {$row_x + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
  $inst setPlacementStatus FIRM
}
foreach entry $lanes {
  lassign $entry index inst
  set box [$inst getBBox]
  utl::info FLW 905 [format "Lane %d %s at (%.3f, %.3f) %s" $index [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Channels: rows only near the bands. Over a lane the only free layer is M7, which is
# vertical, so a cell in the middle of a channel reaches another channel or an end
# only through a band, and the global router crossed the lanes instead. The rows near
# each band relieve it, and the south band's merge leaves stand there. Rows in the
# middle keep only their two ends; placement blockages there stopped global placement
# (GPL-0304).
set channel_reach 15.0
set channel_ly [expr {round(($row_y + $channel_reach) * $dbu)}]
set channel_uy [expr {round(($row_top - $channel_reach) * $dbu)}]
set west_lx [[[lindex $lanes 0 1] getBBox] xMin]
set east_ux [[[lindex $lanes end 1] getBBox] xMax]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_ly || [$box yMax] > $channel_uy} continue
  if {[$box xMin] >= $west_lx || [$box xMax] <= $east_ux} continue
  lappend middle_rows [list $row [$row getName] [$row getSite] [$row getOrient] [$row getSpacing] \
    [$box xMin] [$box yMin] [$box xMax]]
}
foreach entry $middle_rows {
  lassign $entry row name site orient spacing lx ly ux
  odb::dbRow_destroy $row
  set west_sites [expr {($west_lx - $lx) / $spacing}]
  set east_x [expr {$lx + (($east_ux - $lx + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($ux - $east_x) / $spacing}]
  odb::dbRow_create $block ${name}_west $site $lx $ly $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $site $east_x $ly $orient HORIZONTAL $east_sites $spacing
  incr cut
}
utl::info FLW 907 [format "Channels: %d rows kept only at the ends, from %.2f to %.2f um" \
  $cut [expr {$channel_ly / double($dbu)}] [expr {$channel_uy / double($dbu)}]]

# ECO reserve: free rows at the south centre, beside the merge root. The blockage is soft,
# so that the rows keep their taps and pass the placement check; global placement keeps
# cells out of it. The ECO finds it by its property and removes it before it places the
# new event stage.
set reserve_width 60.0
set reserve_rows 12
set reserve_lx [expr {round(($centre_x - $reserve_width / 2.0) / $site_width) * $site_width}]
set reserve_ux [expr {$reserve_lx + $reserve_width}]
set reserve_uy [expr {$core_ly + $reserve_rows * $row_height}]
set reserve [odb::dbBlockage_create $block \
  [expr {round($reserve_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($reserve_ux * $dbu)}] [expr {round($reserve_uy * $dbu)}]]
$reserve setSoft
odb::dbStringProperty_create $reserve purpose eco_reserve
utl::info FLW 906 [format "ECO reserve: placement blockage (%.3f, %.3f) to (%.3f, %.3f)" \
  $reserve_lx $core_ly $reserve_ux $reserve_uy]
