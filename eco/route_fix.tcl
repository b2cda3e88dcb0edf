# Post-route setup repair of the change order, on its routed and filled
# database and a fresh extraction of it.
#
# Before the route, the stage puts delay cells on evt_ready's net for the
# new stage's hold and moves a gate that then misses setup back along that
# chain only as far as hold allows on placement estimates. Those estimates
# can be far from the routed hold: in run signoff-all-4 the stage read
# +3.5 ps of hold at FF from evt_ready at global route, so no gate moved
# back, and +57.7 ps once routed and extracted, where setup from evt_ready
# into u_merge_root_out.head_valid missed by 7.0 ps. Here the same move is
# judged on the routed extraction: each gate on a path from an event input
# port that misses setup (10 ps margin) is moved back along the port's
# chain by as many cells as its setup needs, no further than keeps 10 ps
# of hold at SS and FF on every path through it. A move reconnects one
# input pin: no cell is added, moved or resized, and a delay cell of the
# stage's own that is left without loads goes. The nets that change are
# routed again, the cell's place is filled, and the database is extracted
# again.
#
# Reads 6_0_eco.odb and 6_0_eco.spef (eco/route.tcl); writes
# 6_0_eco_fix.odb and 6_0_eco_fix.spef, and 6_1_fill.odb for the final
# report. With nothing to move, 6_1_fill.odb is 6_0_eco.odb unchanged.

source eco/edit.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set modes [list func [list eco/pme_top_eco.func.sdc flow/top/pme_top.scan_off.sdc]]
set setup_margin 10
set hold_margin 10

define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
read_db $results/6_0_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
read_spef -corner slow $results/6_0_eco.spef
read_spef -corner fast $results/6_0_eco.spef
report_interfaces "routed, before the post-route repair"
read_mode [dict get $modes func]

# A port's delay chain in the order eco/edit.tcl put its cells in: each
# insert_buffer on the port's net went between the port and the earlier
# cells, so walked from the port the chain comes last cell first
proc port_chain {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set walked {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match eco_hold_* [$inst getName]]} {
                set next $inst
            }
        }
        if {$next eq "" || [llength $walked] > 20} {
            break
        }
        lappend walked [$next getName]
        set net ""
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            break
        }
    }
    return [lreverse $walked]
}

# Input pins' nets before the move, to find what it changed
proc pin_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
            }
        }
    }
    return $nets
}

set before [pin_nets]
global_route -start_incremental
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match evt_* [$bterm getName]]} {
        continue
    }
    set chain [port_chain [$bterm getName]]
    puts "eco: post-route: [$bterm getName] has [llength $chain] delay cells"
    relieve_port_setup [$bterm getName] $chain $setup_margin $hold_margin
}
# Cells on paths from an event input that still miss setup go to their
# SLVT twin (same footprint and pins), one at a time, and back again when
# that takes hold through the cell under the margin at SS or FF. A swapped
# cell's nets are routed again with the moved pins' nets. On a trial the
# moves left evt_ready's setup into the merge root's output stage at
# -18.3 ps. Lanes and clock cells are left alone.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${stem}SL]
}
proc hold_through {pin} {
    set worst 1e9
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -through $pin \
            -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set swapped_cells {}
for {set round 1} {$round <= 6} {incr round} {
    # The paths' cells first: a swap updates the timer, and a path found
    # before it must not be read after it (OpenSTA crashed so on a trial)
    set candidates {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match evt_* [$bterm getName]]} {
            continue
        }
        foreach path [find_timing_paths -path_delay max -scenes slow -from [get_ports [$bterm getName]] \
                -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $swapped_cells [$inst getName]]
                    || [dict exists $candidates [$inst getName]]} {
                    continue
                }
                dict set candidates [$inst getName] [list $inst $pin]
            }
        }
    }
    set round_swaps 0
    dict for {name entry} $candidates {
        lassign $entry inst pin
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        set faster [faster_master $inst]
        if {$clock_cell || $faster eq "NULL"} {
            dict set swapped_cells $name 0
            continue
        }
        set slower [$inst getMaster]
        $inst swapMaster $faster
        if {[hold_through $pin] < $hold_margin} {
            $inst swapMaster $slower
            dict set swapped_cells $name 0
            continue
        }
        dict set swapped_cells $name 1
        incr round_swaps
    }
    if {$round_swaps == 0} {
        break
    }
}
set kept_swaps 0
dict for {name kept} $swapped_cells {
    if {$kept} {
        incr kept_swaps
        puts "eco: post-route: $name to [[[$block findInst $name] getMaster] getName]"
    }
}
puts "eco: post-route: $kept_swaps cells on event-input paths swapped to SLVT"
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match evt_* [$bterm getName]]} {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -from [get_ports [$bterm getName]] \
            -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path ne ""} {
            puts [format "eco: post-route: setup from %s %.1f ps on the routed parasitics" [$bterm getName] [get_property $path slack]]
        }
    }
}

set after [pin_nets]
set changed {}
dict for {name kept} $swapped_cells {
    if {$kept} {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
}
dict for {pin name} $after {
    if {[dict get $before $pin] ne $name} {
        puts "eco: post-route: $pin moved from [dict get $before $pin] to $name"
        dict set changed [dict get $before $pin] 1
        dict set changed $name 1
    }
}
# A delay cell that a move leaves without loads goes, with its output net:
# it is one of the stage's own cells, not the base's
set removed 1
while {$removed} {
    set removed 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset changed $name
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "" && [string match eco_hold_* [$driver getName]]} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    dict set changed [$input getName] 1
                }
            }
            puts "eco: post-route: [$driver getName] drives nothing now and goes, with $name"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            dict unset changed $name
            set removed 1
        }
    }
}
global_route -end_incremental -allow_congestion
puts "eco: post-route: [dict size $changed] nets changed"

if {[dict size $changed] == 0} {
    file copy -force $results/6_0_eco.odb $results/6_1_fill.odb
    puts "eco: post-route: nothing moved, 6_0_eco.odb kept"
    return
}

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set route_start [clock seconds]
detailed_route -output_drc $reports/6_0_eco_fix_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: post-route: detailed route: [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $reports/6_0_eco_fix_antennas.log
# A removed cell's place is filled again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco: post-route: no wires on $name"
    }
}
write_db $results/6_0_eco_fix.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco_fix.spef
read_spef -corner slow $results/6_0_eco_fix.spef
read_spef -corner fast $results/6_0_eco_fix.spef
report_interfaces "after the post-route repair, extracted"
file copy -force $results/6_0_eco_fix.odb $results/6_1_fill.odb
