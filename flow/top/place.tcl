# Placement guides that follow the data flow along the strip

set block [ord::get_db_block]
if {[llength [$block getRegions]]} return

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set core_uy [$core yMax]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_lane" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    lappend lanes [list $index [$inst getBBox]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set row_ly [[lindex $lanes 0 1] yMin]
set row_uy [[lindex $lanes 0 1] yMax]

# Centre of the channel east of lane k
proc channel_centre {lanes k} {
  set west [lindex $lanes $k 1]
  set east [lindex $lanes [expr {$k + 1}] 1]
  return [expr {([$west xMax] + [$east xMin]) / 2}]
}

set half [expr {round(15.0 * $dbu)}]
set reserve_uy $core_ly
foreach blockage [$block getBlockages] {
  set property [odb::dbStringProperty_find $blockage purpose]
  if {$property ne "NULL" && [$property getValue] eq "eco_reserve"} {
    set reserve_uy [[$blockage getBBox] yMax]
  }
}

# name pattern, then the box: x centre, half width, bottom, top
set guides {}
set lane_count [llength $lanes]
if {$lane_count >= 6} {
  lappend guides bus_west {^u_bus_west\.} [channel_centre $lanes 1] $half $row_uy $core_uy
  lappend guides bus_east {^u_bus_east\.} [channel_centre $lanes [expr {$lane_count - 3}]] $half $row_uy $core_uy
}
for {set pair 0} {$pair < $lane_count / 2} {incr pair} {
  lappend guides merge_leaf$pair "^g_leaf\\\\?\\\[$pair\\\\?\\\]\\.u_merge_leaf\\." \
    [channel_centre $lanes [expr {2 * $pair}]] $half $core_ly $row_ly
}
lappend guides merge_root {^u_merge_root\.} $centre [expr {2 * $half}] $reserve_uy $row_ly

# The east stage drives the event pins from the east end
set east_lx [[lindex $lanes end 1] xMax]
set east_half [expr {([$core xMax] - $east_lx) / 2}]
lappend guides event_east {^u_event_east\.} [expr {$east_lx + $east_half}] $east_half $core_ly $core_uy

foreach {name pattern x_centre half_width bottom top} $guides {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend members $inst }
  }
  if {![llength $members]} {
    utl::warn FLW 910 "Guide $name: no instance matches $pattern."
    continue
  }
  # Edges on the site grid, or legal cells at the edge count as outside
  set lx [expr {$core_lx + int(ceil(($x_centre - $half_width - $core_lx) / double($site))) * $site}]
  set ux [expr {$core_lx + int(floor(($x_centre + $half_width - $core_lx) / double($site))) * $site}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $bottom $ux $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  utl::info FLW 911 [format "Guide %s: %d instances in x %.1f to %.1f um" $name [llength $members] \
    [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}]]
}
