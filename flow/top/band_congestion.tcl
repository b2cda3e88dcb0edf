# Placed congestion of the north and south bands: global route on the placed strip

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

set report $::env(TOP_REPORT_DIR)/band_congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(TOP_REPORT_DIR)/band_congestion_markers.rpt -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_ly ""
set row_uy ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_lane"} {
    set row_ly [[$inst getBBox] yMin]
    set row_uy [[$inst getBBox] yMax]
    break
  }
}
if {$row_ly eq ""} { utl::error FLW 930 "No lane found: the bands are undefined." }

# Wire length and overflowing cells of each band, by layer
set die [$block getDieArea]
set out [open $report w]
foreach {band lo hi} [list south [$die yMin] $row_ly north $row_uy [$die yMax]] {
  set lengths {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box yMin] >= $lo && [$box yMax] <= $hi} {
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
      }
    }
  }
  puts $out "$band band [format %.1f [expr {($hi - $lo) / double($dbu)}]] um: guide length by layer (um)"
  foreach layer [lsort [dict keys $lengths]] {
    puts $out [format "  %-4s %10.0f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
}
close $out
puts [exec cat $report]
