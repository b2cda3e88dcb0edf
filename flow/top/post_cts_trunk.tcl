# Clock trunk: lanes against the registers, then the common repair after the tree
source /opt/signoff/sdc.tcl
source flow/top/clock_balance.tcl

set block [ord::get_db_block]
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival in ps at each corner of three groups: the lanes' registers
# (pin plus the view's insertion), the top's north registers and its south ones
proc top_group_arrivals {} {
    lassign [::clock_arrival::measure clk] name pins means
    set sums {}
    dict for {pin corners} $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set group [expr {$y > $::top_clock_middle_y ? "north" : "south"}]
        dict for {corner seconds} $corners {
            dict lappend sums $group $corner [expr {$seconds * 1e12}]
        }
    }
    set insertion [top_lane_insertion]
    foreach lane [get_cells -filter "ref_name == pme_lane" *] {
        dict for {corner time} [top_pin_arrival [get_pins "[get_full_name $lane]/clk"]] {
            dict lappend sums lanes $corner [expr {$time + [dict get $insertion $corner]}]
        }
    }
    set arrivals {}
    foreach group {lanes north south} {
        foreach corner [dict keys $means] {
            set values {}
            foreach {key value} [dict get $sums $group] {
                if {$key eq $corner} {
                    lappend values $value
                }
            }
            dict set arrivals $group $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $arrivals
}

# Where a group's stages go: ahead of every register head of its band, or
# ahead of every lane pin. The south band's stages stand at its heads, not
# once ahead of its trunk, so that a region's count can differ (below).
proc top_stage_points {group} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {($group eq "north" && [string match clock_north_head_* $name])
            || ($group eq "south" && [string match clock_south_head_* $name])} {
            set input [$inst findITerm A]
        } elseif {$group eq "lanes" && [[$inst getMaster] getName] eq "pme_lane"} {
            set input [$inst findITerm clk]
        } else {
            continue
        }
        lappend points [list [$input getNet] [list $input]]
    }
    return $points
}

# Delay stages in front of the given loads of a net, beside the first load, so
# that the last stage drives a short wire
proc top_insert_stages {net loads stages master} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    foreach iterm $loads {
        $iterm disconnect
    }
    # A lane and the north head share a tap's net, so names count up rather
    # than follow the net.
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clock_delay_[incr ::top_delay_count]"
        set net [top_place_buffer $name $master $net $x $y]
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# The single stage ahead of a load, taken out again
proc top_remove_stage {load} {
    set output [$load getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set stage [$iterm getInst]
        }
    }
    set input [[$stage findITerm A] getNet]
    $load disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $load connect $input
}

proc top_legalize {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

proc top_format {arrivals} {
    return [join [lmap group [dict keys $arrivals] {
        format "%s %s" $group [join [lmap {corner time} [dict get $arrivals $group] {format "%s %.1f" $corner $time}] ", "]
    }] "; "]
}

# Mean rising clock arrival (ps) at each corner over the loads of a buffer's
# output, weighted by the registers below each load
proc top_load_arrival {inst weights} {
    sta::find_timing_cmd 0
    set sums {}
    set total 0
    foreach pin [top_loads $inst] {
        set name [get_full_name [$pin instance]]
        set weight [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1}]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner seconds} [dict get $arrivals clk] {
            set time [expr {$seconds * 1e12}]
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $weight * $time}]
        }
        incr total $weight
    }
    return [dict map {corner sum} $sums {expr {$sum / $total}}]
}

proc top_loads {inst} {
    set net [get_nets [[[$inst findITerm Y] getNet] getName]]
    return [get_pins -of_objects $net -filter "direction == input"]
}

# Registers below each head, branch and leaf, by name
proc top_register_weights {} {
    set weights {}
    set block [ord::get_db_block]
    foreach level {clock_leaf_* clock_branch_* clock_*_head_*} {
        foreach inst [$block getInsts] {
            if {![string match $level [$inst getName]]} {
                continue
            }
            set count 0
            foreach pin [top_loads $inst] {
                set name [get_full_name [$pin instance]]
                incr count [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1}]
            }
            dict set weights [$inst getName] $count
        }
    }
    return $weights
}

# Each buffer of a level takes, of the given cells, the one that brings the
# mean arrival below it nearest the mean of its side of the strip at the worse
# corner; the delay stages then move each side as a whole. Sizes, unlike
# wires, move alike at global route, and a light leaf far from its branch
# needs a weaker cell than a full one beside it.
proc top_size_level {pattern cells weights} {
    set block [ord::get_db_block]
    set insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    set arrivals {}
    set sums {}
    set totals {}
    foreach name $insts {
        set side [top_side [$block findInst $name]]
        set arrival [top_load_arrival [$block findInst $name] $weights]
        dict set arrivals $name $arrival
        set weight [dict get $weights $name]
        dict for {corner time} $arrival {
            set sum [expr {[dict exists $sums $side $corner] ? [dict get $sums $side $corner] : 0.0}]
            dict set sums $side $corner [expr {$sum + $weight * $time}]
        }
        dict incr totals $side $weight
    }
    set targets [dict map {side corners} $sums {
        dict map {corner sum} $corners {expr {$sum / [dict get $totals $side]}}
    }]
    set masters [lmap cell $cells {[ord::get_db] findMaster $cell}]
    set resized 0
    set worst_before 0.0
    set worst_after 0.0
    foreach name $insts {
        set inst [$block findInst $name]
        set target [dict get $targets [top_side $inst]]
        set original [$inst getMaster]
        set best $original
        set best_miss [top_miss [dict get $arrivals $name] $target]
        set worst_before [expr {max($worst_before, $best_miss)}]
        foreach master $masters {
            if {$master eq $original} {
                continue
            }
            $inst swapMaster $master
            set miss [top_miss [top_load_arrival $inst $weights] $target]
            if {$miss < $best_miss - 1.0 && [top_load_slew $inst] <= $::env(TOP_CLOCK_SLEW_LIMIT)} {
                set best $master
                set best_miss $miss
            }
        }
        $inst swapMaster $best
        if {$best ne $original} {
            incr resized
        }
        set worst_after [expr {max($worst_after, $best_miss)}]
    }
    utl::info FLW 986 [format "clock trunk: %d of %d %s resized, worst %.1f ps from its side's mean, was %.1f" \
        $resized [llength $insts] $pattern $worst_after $worst_before]
}

proc top_side {inst} {
    lassign [$inst getLocation] x y
    return [expr {$y > $::top_clock_middle_y ? "north" : "south"}]
}

# Worst slew (ps) at the loads of a buffer's output, at the session's first corner
proc top_load_slew {inst} {
    set worst 0.0
    foreach pin [top_loads $inst] {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
            }
        }
    }
    return $worst
}

proc top_miss {arrival target} {
    set miss 0.0
    dict for {corner time} $arrival {
        set miss [expr {max($miss, abs($time - [dict get $target $corner]))}]
    }
    return $miss
}

set weights [top_register_weights]
top_size_level clock_*_head_* $::env(TOP_CLOCK_BRANCH_SIZES) $weights
top_size_level clock_branch_* $::env(TOP_CLOCK_BRANCH_SIZES) $weights
top_size_level clock_leaf_* $::env(TOP_CLOCK_LEAF_SIZES) $weights
top_legalize

# The latest group at the slow corner stays. Each other group gets one stage
# everywhere, which measures a stage's delay at each corner; its count is then
# the one that leaves the smaller of the worse corner's offsets.
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set before [top_group_arrivals]
utl::info FLW 982 "clock trunk: mean arrivals (ps) [top_format $before]"
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 \
    [concat {*}[lmap group [dict keys $before] {list $group [dict get $before $group slow]}]]] 0]
set groups [lsearch -all -inline -not -exact [dict keys $before] $latest]
foreach group $groups {
    foreach point [top_stage_points $group] {
        top_insert_stages {*}$point 1 $delay_master
    }
}
top_legalize
set after [top_group_arrivals]
foreach group $groups {
    set best 0
    set best_miss inf
    for {set stages 0} {$stages <= 16} {incr stages} {
        set miss 0.0
        dict for {corner time} [dict get $before $group] {
            set stage_delay [expr {[dict get $after $group $corner] - $time}]
            set target [dict get $before $latest $corner]
            set miss [expr {max($miss, abs($target - $time - $stages * $stage_delay))}]
        }
        if {$miss < $best_miss} {
            set best $stages
            set best_miss $miss
        }
    }
    set points [top_stage_points $group]
    utl::info FLW 983 [format "clock trunk: %s take %d stages at %d points, against %s" \
        $group $best [llength $points] $latest]
    foreach point $points {
        if {$best == 0} {
            top_remove_stage [lindex $point 1 0]
        } elseif {$best > 1} {
            top_insert_stages {*}$point [expr {$best - 1}] $delay_master
        }
    }
}
top_legalize

# Offsets by region from the routed extraction. The balance above is made on
# estimates; on the routed, extracted top the lanes' pins and the heads'
# registers still differ region by region (runs/top-route-6.rst). Each entry
# of TOP_CLOCK_POINT_STAGES, {lane|north|south} INDEX STAGES, counted west
# to east, adds stages ahead of that lane's clock pin or that head, or takes
# them away where negative.
proc top_point_load {kind index} {
    set block [ord::get_db_block]
    if {$kind eq "lane"} {
        set lanes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "pme_lane"} {
                lassign [[$inst findITerm clk] getAvgXY] found x y
                lappend lanes [list $x $inst]
            }
        }
        set lane [lindex [lsort -real -index 0 $lanes] $index 1]
        if {$lane eq ""} {
            utl::error FLW 996 "clock trunk: no lane $index"
        }
        return [$lane findITerm clk]
    }
    # A region that placement left without registers has no head
    set inst [$block findInst "clock_${kind}_head_$index"]
    if {$inst eq "NULL"} {
        return ""
    }
    return [$inst findITerm A]
}
proc top_stage_ahead {load} {
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match clock_delay_* [[$iterm getInst] getName]]
        }
    }
    return 0
}
foreach {kind index stages} $::env(TOP_CLOCK_POINT_STAGES) {
    set load [top_point_load $kind $index]
    if {$load eq ""} {
        utl::warn FLW 997 "clock trunk: $kind $index has no registers and no head, so its $stages stages are not applied"
        continue
    }
    if {$stages > 0} {
        top_insert_stages [$load getNet] [list $load] $stages $delay_master
    }
    for {set stage 0} {$stage < -$stages} {incr stage} {
        if {![top_stage_ahead $load]} {
            utl::error FLW 998 "clock trunk: $kind $index has fewer than [expr {-$stages}] stages to take away"
        }
        top_remove_stage $load
    }
    utl::info FLW 999 [format "clock trunk: %s %d %+d stages" $kind $index $stages]
}
top_legalize
utl::info FLW 985 "clock trunk: mean arrivals (ps) [top_format [top_group_arrivals]]"
top_clock_balance "as built"
report_clock_skew -digits 1

source flow/top/cts_repair.tcl
