# Clock tree: SRAMs back on the tree, port budgets from the built tree, repair
source flow/common/checks.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register latency (ps) at each corner, SRAMs left out
proc lane_register_latency {} {
    lassign [::clock_arrival::measure clk] name pins means
    set latency {}
    dict for {corner seconds} $means {
        dict set latency $corner [expr {$seconds * 1e12}]
    }
    return $latency
}

# Slow-corner arrival (ps) of the rising clock at a pin
proc lane_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
        return {}
    }
    return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Buffered nets of the register tree, from the clock port down. Nets behind
# a clock gate are left out, so that an SRAM never stops with a gate.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# The tree builder can hang a register on a branch net, beside the buffers
# of the level below: in lane-signoff-5 one register sat on
# clknet_5_24__leaf_clk_regs and read 179.8 ps at SS, 21 ps ahead of the
# next, a third of the lane's skew. With LANE_CLOCK_BRANCH_MOVES = 1 such a
# register moves to the nearest of the leaf nets that the same branch net
# feeds, one level down like its neighbours. It is off: the lane routed
# with the move (runs/lane-route-5.rst) missed setup by 6.9 ps on the
# match-flag lookup, where the lane of record has 3.3 ps to spare.
proc lane_is_buffer {inst} {
    return [regexp {^(BUF|CLKBUF|HB|INV)} [[$inst getMaster] getName]]
}
set leaf_drivers {}
set branch_nets {}
foreach net $tree_nets {
    set feeds_buffer 0
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[lane_is_buffer [$iterm getInst]]
                  && ![string match clkload* [[$iterm getInst] getName]]} {
            set feeds_buffer 1
        }
    }
    if {$feeds_buffer} {
        lappend branch_nets $net
    } elseif {$driver ne {}} {
        lassign [$driver getAvgXY] found x y
        set source [[[$driver getInst] findITerm A] getNet]
        lappend leaf_drivers [list $net $x $y $source]
    }
}
set moved 0
if {!$::env(LANE_CLOCK_BRANCH_MOVES)} {
    set branch_nets {}
}
foreach net $branch_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set best {}
        foreach leaf $leaf_drivers {
            lassign $leaf leaf_net leaf_x leaf_y source
            if {$source ne $net} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $leaf_net]
            }
        }
        if {$best eq {}} {
            utl::warn FLW 965 "clock tree: [$inst getName] stays on [$net getName], which feeds no leaf net"
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        utl::info FLW 966 [format "clock tree: %s moved from branch net %s to leaf net %s, %.1f um from its driver" \
            [$inst getName] [$net getName] [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
        incr moved
    }
}
if {$moved} {
    utl::info FLW 967 "clock tree: $moved registers moved from branch nets to leaf nets"
    estimate_parasitics -placement
}

# Tree net for an SRAM or a clock gate: arrival plus the buffer (or gate) and its wire nearest the
# target, with a small penalty for distance from the SRAM's clock pin
proc lane_pick_net {candidates pin_x pin_y target extra} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set score [expr {abs($arrival + $extra - $target) + 0.2 * $distance}]
        if {$best eq {} || $score < [lindex $best 0]} {
            set best [list $score $net $arrival]
        }
    }
    return [lrange $best 1 2]
}

# Clock gates fed from earlier tree nets (LANE_CLOCK_GATE_BALANCE = 1). In
# the lane of record each gate hangs on a leaf net like a register, so the
# registers behind it arrive after the gate and its own sub-tree: at SS on
# sign-off's extraction the 3,017 free registers read 200.9 to 223.7 ps and
# the 64 class-table groups (2,560 registers) 225.9 to 251.9 ps on average,
# which is all of the lane's skew above 50 ps. Each gate's clock pin moves to
# the tree net whose arrival, plus the delay from the gate's present net to
# its registers, lands nearest the free registers' mean, with a small
# penalty for distance (as the SRAM clocks below). Measured on placement
# estimates, then once more after the move, as for the SRAMs. It is off: each
# gate picks its net alone, so dozens of gates went to the same few nets,
# whose load then made them and every register below them later than
# measured; at the clock-tree stage the registers spread 109.5 ps on
# placement estimates against 82.1 ps without the step
# (runs/lane-clock-gates-1.rst). A working version has to count the load
# that each move adds.
proc lane_gate_registers {gate} {
    set registers {}
    set pending {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}
proc lane_mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [lane_arrival $pin $corner]
        if {$arrival ne {}} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : {}}]
}
if {[info exists ::env(LANE_CLOCK_GATE_BALANCE)] && $::env(LANE_CLOCK_GATE_BALANCE)} {
    set gate_corners [dict keys [lane_register_latency]]
    set gate_corner [lindex $gate_corners 0]
    foreach corner $gate_corners {
        if {[string match *slow* $corner]} {
            set gate_corner $corner
        }
    }
    set free {}
    set gates {}
    foreach net $tree_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                lappend free "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match ICG* $master]} {
                lappend gates [list $inst $iterm $net]
            }
        }
    }
    set gate_target [lane_mean_arrival $free $gate_corner]
    set gate_candidates {}
    foreach net $tree_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found driver_x driver_y
                set arrival [lane_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $gate_corner]
                if {$arrival ne {}} {
                    lappend gate_candidates [list $net $arrival $driver_x $driver_y]
                }
            }
        }
    }
    utl::info FLW 968 [format "clock tree: %d free registers at %.1f ps on average (%s), %d clock gates" \
        [llength $free] $gate_target $gate_corner [llength $gates]]
    foreach pass {1 2} {
        set changes {}
        foreach gate $gates {
            lassign $gate inst iterm
            set registers [lane_gate_registers $inst]
            if {[llength $registers] == 0} {
                continue
            }
            set net [$iterm getNet]
            set mean [lane_mean_arrival $registers $gate_corner]
            set net_arrival {}
            foreach candidate $gate_candidates {
                if {[lindex $candidate 0] eq $net} {
                    set net_arrival [lindex $candidate 1]
                }
            }
            if {$mean eq {} || $net_arrival eq {}} {
                continue
            }
            set extra [expr {$mean - $net_arrival}]
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [lane_pick_net $gate_candidates $pin_x $pin_y $gate_target $extra] best best_arrival
            if {$best ne $net} {
                lappend changes [list $inst $iterm $best $mean [expr {$best_arrival + $extra}]]
            }
        }
        foreach change $changes {
            lassign $change inst iterm best mean expected
            $iterm disconnect
            $iterm connect $best
            utl::info FLW 969 [format "clock tree: pass %d, %s from %s, its %d registers %.1f ps, expected %.1f" \
                $pass [$inst getName] [$best getName] [llength [lane_gate_registers $inst]] $mean $expected]
        }
        estimate_parasitics -placement
        if {[llength $changes] == 0} {
            break
        }
    }
    set late 0.0
    set early 1e9
    foreach gate $gates {
        set registers [lane_gate_registers [lindex $gate 0]]
        if {[llength $registers]} {
            set mean [lane_mean_arrival $registers $gate_corner]
            set late [expr {max($late, $mean)}]
            set early [expr {min($early, $mean)}]
        }
    }
    utl::info FLW 970 [format "clock tree: gated groups now %.1f to %.1f ps on average against %.1f" $early $late $gate_target]
}

set latency [lane_register_latency]
set slow_corner [lindex [dict keys $latency] 0]
foreach corner [dict keys $latency] {
    if {[string match *slow* $corner]} {
        set slow_corner $corner
    }
}
set register_slow [dict get $latency $slow_corner]
utl::info FLW 962 [format "clock tree: register latency %s" [dict map {corner ps} $latency {format %.1f $ps}]]

# Each SRAM gets its own buffer near its clock pin, fed from the tree net
# whose arrival is nearest the register mean less the advance. Clocking the
# SRAMs ahead of the registers that drive them covers most of their 50 ps
# hold, and the read path gains the same time.
set advance $::env(LANE_SRAM_CLOCK_ADVANCE)
set buffer_delay 20.0
set buffer_master [[ord::get_db] findMaster $::env(LANE_SRAM_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    utl::error FLW 963 "clock tree: buffer $::env(LANE_SRAM_CLOCK_BUFFER) is not loaded"
}

set candidates {}
foreach net $tree_nets {
    set driver_x {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
            set arrival [lane_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slow_corner]
        }
    }
    if {$driver_x eq {}} {
        set bterm [$block findBTerm clk]
        lassign [$bterm getFirstPinLocation] found driver_x driver_y
        set arrival 0.0
    }
    if {$arrival ne {}} {
        lappend candidates [list $net $arrival $driver_x $driver_y]
    }
}

set target [expr {$register_slow - $advance}]
set buffers {}
set index 0
foreach entry $::lane_sram_clocks {
    lassign $entry inst clock_pins
    set clock_pin [$inst findITerm [lindex $clock_pins 0]]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    lassign [lane_pick_net $candidates $pin_x $pin_y $target $buffer_delay] net arrival

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set buffered [odb::dbNet_create $block "sram_clock_$index"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach pin $clock_pins {
        [$inst findITerm $pin] connect $buffered
    }

    # Just outside the macro's halo, level with its clock pin
    set box [$inst getBBox]
    set step [expr {int(3.0 * $dbu)}]
    set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $inst $buffer $arrival [lindex $clock_pins 0]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# The buffer and its wire take more than the estimate, and differently for
# each SRAM. Each is measured once and moved to the net that then meets the
# target.
foreach entry $buffers {
    lassign $entry inst buffer arrival pin
    set clock_pin [$inst findITerm $pin]
    set measured [lane_arrival "[$inst getName]/$pin" $slow_corner]
    set extra [expr {$measured - $arrival}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    lassign [lane_pick_net $candidates $pin_x $pin_y $target $extra] net new_arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    utl::info FLW 964 [format "clock tree: %s from %s (tree %.1f ps, buffer and wire %.1f ps, target %.1f)" \
        [$inst getName] [$net getName] $new_arrival $extra $target]
}
estimate_parasitics -placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# Flow only: scan_en is held low in functional mode and shift runs at 10 ns,
# so its 1 ns setup to the clock gates binds nothing. Its hold stays, so that
# shift paths are repaired.
set_false_path -setup -from [get_ports scan_en]

# Flow only: a port path shares little of its clock with the top's register at
# the other end, and flat timing read it 28 ps short of hold at FF. Port paths
# are therefore repaired to 25 ps more hold than their budget.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -25 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -min -25 [all_outputs]
estimate_parasitics -placement

proc lane_clock_report {title} {
    puts "Lane clock tree, $title"
    set latency [lane_register_latency]
    dict for {corner ps} $latency {
        puts [format "  register latency %-6s %6.1f ps" $corner $ps]
    }
    foreach entry $::lane_sram_clocks {
        lassign $entry inst clock_pins
        set pin [lindex $clock_pins 0]
        set line "  [$inst getName]/$pin"
        dict for {corner ps} $latency {
            set arrival [lane_arrival "[$inst getName]/$pin" $corner]
            append line [format "  %s %.1f ps (%+.1f)" $corner $arrival [expr {$arrival - $ps}]]
        }
        puts $line
    }
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
}
lane_clock_report "before repair"

# Setup and hold repair after the tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
lane_clock_report "after repair"

set timing_report $::env(REPORTS_DIR)/lane_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing_report
