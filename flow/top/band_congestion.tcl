# Congestion of the north and south bands at global route on the placed strip

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

# The router's extra rip-up passes ran past 30 minutes on a placed strip, so they are cut
# to five: the map after them is what is judged.
set reports $::env(TOP_REPORT_DIR)
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $reports/band_congestion_markers.rpt
write_guides $reports/pme_top_place.guide

# Band edges from the lane row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_ly ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_lane"} {
    set row_ly [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set row_uy [expr {[[$inst getBBox] yMax] / double($dbu)}]
    break
  }
}
if {$row_ly eq ""} {
  utl::error FLW 930 "No lane found: the bands are undefined."
}
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Overflowing gcells from the router's own markers, sorted by band
set markers [open $reports/band_congestion_markers.rpt]
set areas {south north lanes}
foreach area $areas { dict set overflow $area 0; dict set gcells $area 0 }
set comment ""
while {[gets $markers line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> amount]} {
    set comment $amount
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$comment eq ""} {
      utl::error FLW 931 "Marker without an overflow figure: $line"
    }
    set middle [expr {($y0 + $y1) / 2.0}]
    set area [expr {$middle < $row_ly ? "south" : ($middle > $row_uy ? "north" : "lanes")}]
    dict incr gcells $area
    dict incr overflow $area $comment
    set comment ""
  }
}
close $markers

set output [open $reports/band_congestion.rpt w]
foreach {area low high} [list south $core_ly $row_ly north $row_uy $core_uy lanes $row_ly $row_uy] {
  set line [format "%s %.2f to %.2f um: %d overflowing gcells, overflow %d" \
    $area $low $high [dict get $gcells $area] [dict get $overflow $area]]
  puts $output $line
  utl::info FLW 934 $line
}
close $output
