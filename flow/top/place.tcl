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

# name pattern, then the box: x centre, half width, bottom, top. Kept modules are
# linked with "/" and flattened ones with "." in their instance names.
set guides {}
set lane_count [llength $lanes]
if {$lane_count >= 6} {
  lappend guides bus_west {^u_bus_west[./]} [channel_centre $lanes 1] $half $row_uy $core_uy
  lappend guides bus_east {^u_bus_east[./]} [channel_centre $lanes [expr {$lane_count - 3}]] $half $row_uy $core_uy
}

# Merge tree in the south band: leaves in the channels of their pairs, the west and
# east nodes between their two leaves, the root beside the ECO reserve
set pairs [expr {$lane_count / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend guides merge_leaf$pair "^g_leaf\\\\?\\\[$pair\\\\?\\\]\\.u_merge_leaf\\." \
    [channel_centre $lanes [expr {2 * $pair}]] $half $core_ly $row_ly
}
if {$pairs == 4} {
  lappend guides merge_west {^u_merge_west\.} [channel_centre $lanes 1] $half $core_ly $row_ly
  lappend guides merge_east {^g_merge_east\.u_merge_east\.} [channel_centre $lanes 5] $half $core_ly $row_ly
}
lappend guides merge_root {^u_merge_root(_out)?\.} $centre [expr {2 * $half}] $reserve_uy $row_ly

# The east stage drives the event pins from the east end, and the APB side of the
# crossing stays by its pins at the west end. Both guides leave the rest of their end
# free: the detailed placer keeps other cells out of a guide and moves them at most
# 27 um, and the port buffers stand at the pins.
set east_lx [[lindex $lanes end 1] xMax]
lappend guides event_east {^u_event_east\.} [expr {($east_lx + [$core xMax]) / 2}] $half $core_ly $core_uy
set west_ux [[lindex $lanes 0 1] xMin]
lappend guides apb {^(u_apb|u_core_reset_pclk|u_acknowledge_sync)[./]} [expr {($core_lx + $west_ux) / 2}] $half $core_ly $core_uy

# Synthesis names only the registers after their module, so the east stage's guide also
# takes the gates that feed nothing but its own cells. The gate that merges its ready with
# the root's valid otherwise sits at the root, 500 um away, and the ready then crosses the
# strip twice in one cycle. The guides in the south band have no room for their cones
# (GPL-0301), so they keep their registers only.
set cone_guides {event_east}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach sink [$net getITerms] {
      if {$sink eq $iterm} continue
      if {![dict exists $members [$sink getInst]]} { return 0 }
    }
  }
  return 1
}

proc absorb_cone {members levels} {
  set frontier [dict keys $members]
  for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} continue
          set driver [$source getInst]
          if {[dict exists $members $driver] || [$driver getGroup] ne "NULL"} continue
          if {[is_register $driver] || ![feeds_only $driver $members]} continue
          dict set members $driver 1
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $members
}

foreach {name pattern x_centre half_width bottom top} $guides {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} { dict set members $inst 1 }
  }
  if {![dict size $members]} {
    utl::warn FLW 910 "Guide $name: no instance matches $pattern."
    continue
  }
  set named [dict size $members]
  if {$name in $cone_guides} {
    set members [absorb_cone $members 8]
  }
  set members [dict keys $members]
  # Edges on the site grid, or legal cells at the edge count as outside
  set lx [expr {$core_lx + int(ceil(($x_centre - $half_width - $core_lx) / double($site))) * $site}]
  set ux [expr {$core_lx + int(floor(($x_centre + $half_width - $core_lx) / double($site))) * $site}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $bottom $ux $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  utl::info FLW 911 [format "Guide %s: %d instances (%d by name) in x %.1f to %.1f um" $name \
    [llength $members] $named [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}]]
}
