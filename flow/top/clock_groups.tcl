# Mean clock arrival of the groups that the trunk balances (the lanes'
# registers, the top's north and south bands, each band's halves, each
# head's region) and the arrival at each trunk cell, on a
# stage's database with its own estimates and, when TOP_GROUPS_SPEF_DIR is
# set, with sign-off's SPEF of that database. Run as: make top-clock-groups

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_GROUPS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl
source flow/top/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc flow/top/pme_top.scan_off.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

# The trunk head above a register: up the clock drivers to clock_*_head_*
proc clock_head {inst} {
    global head_of
    set path {}
    while {$inst ne "NULL"} {
        set name [$inst getName]
        if {[string match clock_*_head_* $name]} {
            break
        }
        if {[info exists head_of($name)]} {
            set name $head_of($name)
            break
        }
        lappend path $name
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set name none
            break
        }
        set driver "NULL"
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inst $driver
    }
    if {$inst eq "NULL"} {
        set name none
    }
    foreach step $path {
        set head_of($step) $name
    }
    return $name
}

# Rising arrival at the input of every trunk cell (root, split, foot, the
# H-trees' nodes, repeaters and taps, heads and delay stages), with its place
proc trunk_arrivals {title} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
        set name [$inst getName]
        if {![string match clock_* $name] || [string match clock_leaf_* $name] || [string match clock_branch_* $name]} {
            continue
        }
        lassign [$inst getLocation] x y
        set times [top_pin_arrival [get_pins $name/A]]
        puts [format "clock groups, %s: trunk %-34s at %7.1f %6.1f um, %s" $title $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [join [lmap {corner time} $times {format "%s %.1f ps" $corner $time}] ", "]]
    }
}

proc group_arrivals {title} {
    global middle_x middle_y
    lassign [::clock_arrival::measure clk] name pins means
    set sums {}
    dict for {pin corners} $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set band [expr {$y > $middle_y ? "north" : "south"}]
        set half [expr {$x > $middle_x ? "east" : "west"}]
        set head [clock_head [sta::sta_to_db_inst [$pin instance]]]
        dict for {corner seconds} $corners {
            dict lappend sums $band $corner [expr {$seconds * 1e12}]
            dict lappend sums "$band $half" $corner [expr {$seconds * 1e12}]
            dict lappend sums $head $corner [expr {$seconds * 1e12}]
        }
    }
    set insertion [top_lane_insertion]
    foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pme_lane" *] {get_full_name $cell}]] {
        dict for {corner time} [top_pin_arrival [get_pins $lane/clk]] {
            dict lappend sums lanes $corner [expr {$time + [dict get $insertion $corner]}]
            puts [format "clock groups, %s: %s %s clock pin %.1f ps" $title $lane $corner $time]
        }
    }
    if {[dict size $sums] == 0} {
        error "clock groups: no register arrivals"
    }
    foreach group [lsort [dict keys $sums]] {
        foreach corner [dict keys $means] {
            set values {}
            foreach {key value} [dict get $sums $group] {
                if {$key eq $corner} {
                    lappend values $value
                }
            }
            puts [format "clock groups, %s: %-18s %-5s mean %6.1f ps, %6.1f to %6.1f, %d registers" $title $group $corner \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values] [llength $values]]
        }
    }
}

puts "clock groups: lane insertion [top_lane_insertion]"
set_wire_rc -clock -layers {M6 M7}
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    group_arrivals "global-route estimates"
    trunk_arrivals "global-route estimates"
} else {
    estimate_parasitics -placement
    group_arrivals "placement estimates"
}
if {[info exists ::env(TOP_GROUPS_SPEF_DIR)] && $::env(TOP_GROUPS_SPEF_DIR) ne ""} {
    foreach {corner file_name} {slow SS.spef fast FF.spef} {
        if {![file exists $::env(TOP_GROUPS_SPEF_DIR)/$file_name]} {
            error "clock groups: no $file_name in $::env(TOP_GROUPS_SPEF_DIR)"
        }
        read_spef -corner $corner $::env(TOP_GROUPS_SPEF_DIR)/$file_name
    }
    group_arrivals "sign-off SPEF"
    trunk_arrivals "sign-off SPEF"
}
