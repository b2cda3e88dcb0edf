# Clock tree: balance against the lanes, port budgets from the built tree, repair
source /opt/signoff/sdc.tcl
source flow/top/clock_balance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lane clock tree: a balanced binary tree from the clock port along the north band,
# root at the centre, one buffer for each half and each pair of lanes, so that every
# lane pin sees the same buffers and wire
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

# A branch longer than 100 um gets evenly spaced repeaters. The routed tree's
# 275 um first branches had a slew of 366 ps at TT and let the lanes' clock
# drift between corners.
set ::top_branch_span [expr {100.0 * $dbu}]
proc top_net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    return [list $x $y]
}
proc top_place_branch {name master net x y} {
    lassign [top_net_source $net] source_x source_y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set repeaters [expr {int(ceil($distance / $::top_branch_span)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set net [top_place_buffer "${name}_repeater_$index" $master $net \
            [expr {$source_x + ($x - $source_x) * $fraction}] [expr {$source_y + ($y - $source_y) * $fraction}]]
    }
    return [top_place_buffer $name $master $net $x $y]
}

set lanes [lsort -dictionary -index 0 [lmap inst $::top_lane_clocks {list [$inst getName] $inst}]]
set lane_count [llength $lanes]
set tree_master [[ord::get_db] findMaster $::env(TOP_LANE_CLOCK_BUFFER)]
set band_y [expr {[[[lindex $lanes 0 1] getBBox] yMax] + int(2.0 * $dbu)}]
proc top_pin_x {inst} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    return $x
}
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set root_net [top_place_buffer lane_clock_root $tree_master $port_net $port_x $band_y]

# Halves, then pairs, then the lane pins
set level [list [list $root_net [lmap entry $lanes {lindex $entry 1}]]]
set depth 0
while {[llength [lindex $level 0 1]] > 2} {
    set next {}
    foreach node $level {
        lassign $node net members
        set half [expr {[llength $members] / 2}]
        foreach group [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
            set x [expr {([top_pin_x [lindex $group 0]] + [top_pin_x [lindex $group end]]) / 2}]
            set name "lane_clock_${depth}_[llength $next]"
            lappend next [list [top_place_branch $name $tree_master $net $x $band_y] $group]
        }
    }
    set level $next
    incr depth
}
foreach node $level {
    lassign $node net members
    foreach inst $members {
        [$inst findITerm clk] connect $net
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Lane pins against the registers: the earlier side waits behind a chain of delay
# buffers at its root, measured once and then corrected once.
proc top_lane_offset {} {
    lassign [::clock_arrival::measure clk] name pins means
    set register_mean [expr {[dict get $means slow] * 1e12}]
    set insertion [dict get [top_lane_insertion] slow]
    set total 0.0
    set count 0
    foreach inst $::top_lane_clocks {
        set pin [get_pins "[$inst getName]/clk"]
        set total [expr {$total + [dict get [top_pin_arrival $pin] slow] + $insertion}]
        incr count
    }
    return [expr {$total / $count - $register_mean}]
}

proc top_insert_delay {net_name stages master} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
        }
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clock_delay_[$net getId]_$stage"
        set net [top_place_buffer $name $master $net $x $y]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set register_roots {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] ne "lane_clock_root"} {
        lappend register_roots [[[$inst findITerm Y] getNet] getName]
    }
}
set stage_delay 22.0

# Halves: the legaliser moves the tree's buffers in the crowded north band, so the
# earlier half waits behind delay stages of its own
proc top_half_arrival {members} {
    set total 0.0
    foreach inst $members {
        set total [expr {$total + [dict get [top_pin_arrival [get_pins "[$inst getName]/clk"]] slow]}]
    }
    return [expr {$total / [llength $members]}]
}
set half_count [expr {$lane_count / 2}]
set ordered [lmap entry $lanes {lindex $entry 1}]
set west_lanes [lrange $ordered 0 [expr {$half_count - 1}]]
set east_lanes [lrange $ordered $half_count end]
set west_arrival [top_half_arrival $west_lanes]
set east_arrival [top_half_arrival $east_lanes]
set stages [expr {int(round(abs($west_arrival - $east_arrival) / $stage_delay))}]
utl::info FLW 976 [format "clock tree: lane halves at %.1f and %.1f ps, %d delay stages" $west_arrival $east_arrival $stages]
if {$stages > 0} {
    set early [expr {$west_arrival < $east_arrival ? "lane_clock_0_0" : "lane_clock_0_1"}]
    top_insert_delay [[[[$block findInst $early] findITerm Y] getNet] getName] $stages $delay_master
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Register leaves: the tree builder's H-tree left the top's registers 240 ps
# apart at the slow corner, the strip's ends and the merge tree's edges late
# and its centre early. Each clock net that drives registers waits behind delay
# stages at its driver, up to the 95th percentile of the nets' mean arrivals.
# The first round stops short, and the second corrects with the measured delay
# of a stage.
proc top_register_arrivals {} {
    lassign [::clock_arrival::measure clk] name pins means
    set found {}
    dict for {pin corners} $pins {
        set net [[[sta::sta_to_db_pin $pin] getNet] getName]
        dict set found [get_full_name $pin] [list $net [expr {[dict get $corners slow] * 1e12}]]
    }
    return $found
}
set leaf_stage_delay 25.0
for {set round 0} {$round < 2} {incr round} {
    set before [top_register_arrivals]
    set by_net {}
    dict for {pin entry} $before {
        dict lappend by_net {*}$entry
    }
    set means [dict map {net values} $by_net {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    set inserted 0
    set delayed {}
    dict for {net mean} $means {
        set stages [expr {int(round(($target - $mean) / $leaf_stage_delay))}]
        if {$stages > 0} {
            top_insert_delay $net $stages $delay_master
            incr inserted $stages
            dict set delayed $net $stages
        }
    }
    utl::info FLW 977 [format "clock tree: %d register clock nets from %.1f to %.1f ps, to %.1f ps by %d delay stages on %d nets" \
        [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target $inserted [dict size $delayed]]
    if {$inserted == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set after [top_register_arrivals]
    set moved 0.0
    set stage_count 0
    dict for {pin entry} $before {
        lassign $entry net arrival
        if {[dict exists $delayed $net]} {
            set moved [expr {$moved + [lindex [dict get $after $pin] 1] - $arrival}]
            incr stage_count [dict get $delayed $net]
        }
    }
    set leaf_stage_delay [expr {max(5.0, $moved / $stage_count)}]
    utl::info FLW 978 [format "clock tree: a delay stage adds %.1f ps at the leaves" $leaf_stage_delay]
}

for {set round 0} {$round < 2} {incr round} {
    set offset [top_lane_offset]
    set stages [expr {int(round(abs($offset) / $stage_delay))}]
    utl::info FLW 974 [format "clock tree: lanes %+.1f ps against the registers, %d delay stages" $offset $stages]
    if {$stages == 0} {
        break
    }
    if {$offset < 0} {
        top_insert_delay [[[[$block findInst lane_clock_root] findITerm Y] getNet] getName] $stages $delay_master
    } else {
        if {[llength $register_roots] != 1} {
            utl::error FLW 975 "clock tree: the clock port drives [llength $register_roots] register tree roots: $register_roots"
        }
        top_insert_delay [lindex $register_roots 0] $stages $delay_master
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set stage_delay [expr {max(5.0, $stage_delay * abs(1.0 - [top_lane_offset] / $offset))}]
}
top_clock_balance "as built"
report_clock_skew -digits 1

source flow/top/cts_repair.tcl
