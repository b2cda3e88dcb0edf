# Clock trees of the top, placed by script: the clk trunk with its register leaves, and the pclk leaves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on the layers that the trunk is routed on
set_wire_rc -clock -layers $::env(TOP_CLOCK_LAYERS)

# Lanes, west to east, and the bands around them
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_lane"} {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        lappend lanes [list $x $inst]
    }
}
set lanes [lsort -real -index 0 $lanes]
set lane_count [llength $lanes]
if {$lane_count < 2 || ($lane_count & ($lane_count - 1)) != 0} {
    utl::error FLW 980 "clock trunk: $lane_count lanes; the trunk is a binary tree over a power of two"
}
for {set index 0} {$index < $lane_count} {incr index} {
    lset lanes $index [concat [lindex $lanes $index] $index]
}

# The trunks run along the middle of each band. The rows next to a lane carry
# the bus's jogs down to its pins, and there the router moved trunk wires from
# M6 to M4 and M2.
set lane_box [[lindex $lanes 0 1] getBBox]
set core [$block getCoreArea]
set north_y [expr {([$lane_box yMax] + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + [$lane_box yMin]) / 2}]
set middle_y [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]

set channels {}
for {set index 1} {$index < $lane_count} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}] 1] getBBox]
    set east [[lindex $lanes $index 1] getBBox]
    lappend channels [expr {([$west xMax] + [$east xMin]) / 2}]
}
set centre_x [lindex $channels [expr {$lane_count / 2 - 1}]]

# Sinks: every load of clk comes off the net
set clock_net [[$block findBTerm clk] getNet]
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "pme_lane"} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $x $y $iterm]
    }
    $iterm disconnect
}

proc top_place_buffer {name master net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# A wire longer than the pitch gets evenly spaced repeaters, along the band
# first and then down the channel, so that none lands over a lane.
proc top_place_segment {name master net from_x from_y x y} {
    set run_x [expr {abs($x - $from_x)}]
    set distance [expr {$run_x + abs($y - $from_y)}]
    set repeaters [expr {int(ceil(double($distance) / $::top_clock_pitch)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$distance * $index / ($repeaters + 1)}]
        if {$along <= $run_x} {
            set point_x [expr {$from_x + ($x > $from_x ? $along : -$along)}]
            set point_y $from_y
        } else {
            set point_x $x
            set point_y [expr {$from_y + ($y > $from_y ? 1 : -1) * ($along - $run_x)}]
        }
        set net [top_place_buffer "${name}_repeater_$index" $master $net $point_x $point_y]
    }
    return [top_place_buffer $name $master $net $x $y]
}

# One trunk: a node midway between its outer lanes, then halves down to a tap
# over each lane's centre. Returns a tap net for each lane, west to east.
proc top_place_trunk {side name master net from_x from_y members band_y} {
    if {[llength $members] == 1} {
        lassign [lindex $members 0] x lane index
        return [list [top_place_segment "clock_${side}_tap_$index" $master $net $from_x $from_y $x $band_y]]
    }
    set x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
    set node [top_place_segment $name $master $net $from_x $from_y $x $band_y]
    set half [expr {[llength $members] / 2}]
    return [concat \
        [top_place_trunk $side "${name}_0" $master $node $x $band_y [lrange $members 0 [expr {$half - 1}]] $band_y] \
        [top_place_trunk $side "${name}_1" $master $node $x $band_y [lrange $members $half end] $band_y]]
}

# Groups of at most size items whose box spans at most diameter (width plus
# height), cut across the longer side into groups of even size, so that no leaf
# is left with a remainder. Items are {x y object}.
proc top_clusters {items size diameter} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count <= $size && $width + $height <= $diameter} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {max(2, int(ceil(double($count) / $size)))}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat \
        [top_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
        [top_clusters [lrange $sorted $cut end] $size $diameter]]
}

proc top_centroid {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    return [list $x $y]
}

# Drive follows load: of three buffers, the weakest takes up to a quarter of a
# full group, the middle one up to half, so that light and full groups switch
# at about the same delay
proc top_buffer_for {buffers count size} {
    set index [expr {$count <= $size / 4 ? 0 : ($count <= $size / 2 ? 1 : 2)}]
    return [[ord::get_db] findMaster [lindex $buffers $index]]
}

set trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set ::top_clock_pitch [expr {$::env(TOP_CLOCK_PITCH) * $dbu}]

# Root at the port, split at the top of the centre channel, one trunk in each
# band. The channels have rows only near the bands, so the south trunk is fed
# over the channel's length from a buffer at its foot; the south side's extra
# delay goes into its own delay stages.
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set channel_top [expr {[$lane_box yMax] - 2 * $dbu}]
set channel_foot [expr {[$lane_box yMin] + 2 * $dbu}]
set root [top_place_buffer clock_root $trunk_master $clock_net $port_x $north_y]
set split [top_place_segment clock_split $trunk_master $root $port_x $north_y $centre_x $channel_top]
set foot [top_place_buffer clock_foot $trunk_master $split $centre_x $channel_foot]
set taps(north) [top_place_trunk north clock_north $trunk_master $split $centre_x $channel_top $lanes $north_y]
set taps(south) [top_place_trunk south clock_south $trunk_master $foot $centre_x $channel_foot $lanes $south_y]

for {set index 0} {$index < $lane_count} {incr index} {
    [[lindex $lanes $index 1] findITerm clk] connect [lindex $taps(north) $index]
}

# Register regions: each tap takes its own side of the strip between the
# channel centres on either side of its lane
set ::top_clock_middle_y $middle_y
set regions {}
foreach register $registers {
    lassign $register x y iterm
    set index 0
    while {$index < [llength $channels] && $x >= [lindex $channels $index]} {
        incr index
    }
    set side [expr {$y > $middle_y ? "north" : "south"}]
    dict lappend regions "$side $index" $register
}

# Branches of at most TOP_CLOCK_BRANCH_SIZE leaves below the source net, and
# the given clusters as leaves below them, numbered on from the counts in
# ::top_clock_count. Returns the number of branches.
proc top_place_leaves {prefix source clusters} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set size $::env(TOP_CLOCK_BRANCH_SIZE)
    set diameter [expr {$::env(TOP_CLOCK_BRANCH_DIAMETER) * $dbu}]
    set leaves [lmap cluster $clusters {
        concat [top_centroid $cluster] [list $cluster]
    }]
    set groups [top_clusters $leaves $size $diameter]
    foreach group $groups {
        lassign [top_centroid $group] x y
        set name "${prefix}_branch_[incr ::top_clock_count(${prefix}_branch)]"
        set branch [top_place_buffer $name \
            [top_buffer_for $::env(TOP_CLOCK_BRANCH_BUFFERS) [llength $group] $size] $source $x $y]
        foreach leaf $group {
            lassign $leaf x y cluster
            set name "${prefix}_leaf_[incr ::top_clock_count(${prefix}_leaf)]"
            set net [top_place_buffer $name \
                [top_buffer_for $::env(TOP_CLOCK_LEAF_BUFFERS) [llength $cluster] $::env(TOP_CLOCK_LEAF_SIZE)] \
                $branch $x $y]
            foreach register $cluster {
                [lindex $register 2] connect $net
            }
        }
    }
    return [llength $groups]
}

# Leaves of at most TOP_CLOCK_LEAF_SIZE registers, so that every register
# sits exactly two buffers below its head. Beside each tap a head buffer starts
# the registers' side, so that delay stages between the two move the registers
# against the lanes and nothing else.
set leaf_size $::env(TOP_CLOCK_LEAF_SIZE)
set leaf_diameter [expr {$::env(TOP_CLOCK_LEAF_DIAMETER) * $dbu}]

# The change order's new event stage (45 flops) joins the leaves beside the
# ECO reserve at the south centre and may add no clock cell, so those leaves
# are built smaller, with room to spare.
set reserve_size $::env(TOP_CLOCK_RESERVE_LEAF_SIZE)
set reserve_reach [expr {$::env(TOP_CLOCK_RESERVE_REACH) * $dbu}]
set reserve_lx $centre_x
set reserve_ux $centre_x
foreach blockage [$block getBlockages] {
    set purpose [odb::dbStringProperty_find $blockage purpose]
    if {$purpose ne "NULL" && [$purpose getValue] eq "eco_reserve"} {
        set reserve_lx [[$blockage getBBox] xMin]
        set reserve_ux [[$blockage getBBox] xMax]
    }
}
set reserve_lx [expr {$reserve_lx - $reserve_reach}]
set reserve_ux [expr {$reserve_ux + $reserve_reach}]

set branch_master [[ord::get_db] findMaster [lindex $::env(TOP_CLOCK_BRANCH_BUFFERS) end]]
dict for {region members} $regions {
    lassign $region side index
    set near {}
    set far {}
    foreach register $members {
        set x [lindex $register 0]
        if {$side eq "south" && $x >= $reserve_lx && $x <= $reserve_ux} {
            lappend near $register
        } else {
            lappend far $register
        }
    }
    set clusters {}
    if {[llength $far]} {
        set clusters [top_clusters $far $leaf_size $leaf_diameter]
    }
    if {[llength $near]} {
        set clusters [concat $clusters [top_clusters $near $reserve_size $leaf_diameter]]
    }
    set name "clock_${side}_head_$index"
    set head [top_place_buffer $name $branch_master [lindex $taps($side) $index] \
        [lindex $lanes $index 0] [set ${side}_y]]
    set branches [top_place_leaves clock $head $clusters]
    [$block findInst $name] swapMaster \
        [top_buffer_for $::env(TOP_CLOCK_BRANCH_BUFFERS) $branches $::env(TOP_CLOCK_BRANCH_SIZE)]
}
utl::info FLW 981 [format "clock trunk: %d registers in %d regions, %d leaves, %d branches, %d lanes on the north taps" \
    [llength $registers] [dict size $regions] $::top_clock_count(clock_leaf) \
    $::top_clock_count(clock_branch) $lane_count]

# pclk: the APB registers at the west end get the same leaves below a root at
# the pclk pin. Their tree is not balanced against clk, which is asynchronous.
set pclk_net [[$block findBTerm pclk] getNet]
set apb_registers {}
foreach iterm [$pclk_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend apb_registers [list $x $y $iterm]
    $iterm disconnect
}
lassign [[$block findBTerm pclk] getFirstPinLocation] found port_x port_y
set pclk_root [top_place_buffer pclock_root $branch_master $pclk_net \
    [expr {max($port_x, [$core xMin])}] [expr {min($port_y, [$core yMax])}]]
top_place_leaves pclock $pclk_root [top_clusters $apb_registers $leaf_size $leaf_diameter]
utl::info FLW 987 [format "clock trunk: pclk, %d registers, %d leaves, %d branches" [llength $apb_registers] \
    $::top_clock_count(pclock_leaf) $::top_clock_count(pclock_branch)]
