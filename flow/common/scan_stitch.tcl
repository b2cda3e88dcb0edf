# Scan chain stitching by location
#
# The scan flops are split at their median x into SCAN_CHAINS groups of equal
# size (two: west and east), or, where SCAN_CHAIN_CLOCKS lists clock ports,
# into one group for each of those clocks, in that order. The chains take the
# ports scan_in[i] and scan_out[i] from i = SCAN_CHAIN_FIRST (default 0) up.
# Each group is walked in vertical columns, up one column and down the next,
# so a chain starts and ends near the south edge. SDFH has only QN, so each SI
# takes the previous flop's QN and the chain inverts at every stage. Buffers
# at both ports keep the ports off the flops. The RTL ties scan_out to 0, and
# that tie is removed here.

# Clock port of a flop, traced back through buffers, inverters and clock gates
proc scan_clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set driver_inst [$driver getInst]
        set iterm NULL
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            set iterm [$driver_inst findITerm CLK]
        } else {
            foreach candidate [$driver_inst getITerms] {
                if {[$candidate isInputSignal]} {
                    if {$iterm ne "NULL"} {
                        return {}
                    }
                    set iterm $candidate
                }
            }
        }
        if {$iterm eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set first_chain 0
    if {[info exists ::env(SCAN_CHAIN_FIRST)]} {
        set first_chain $::env(SCAN_CHAIN_FIRST)
    }
    set clocks {}
    if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
        set clocks $::env(SCAN_CHAIN_CLOCKS)
    }
    if {[llength $clocks]} {
        set chain_count [llength $clocks]
        if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) != $chain_count} {
            utl::error FLW 925 "scan: SCAN_CHAINS is $::env(SCAN_CHAINS) but SCAN_CHAIN_CLOCKS lists $chain_count clocks"
        }
    } else {
        set chain_count $::env(SCAN_CHAINS)
    }
    set column_width [expr {int(10.0 * [$block getDbUnitsPerMicron])}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$inst findITerm SI] getNet] ne "NULL"} {
                utl::error FLW 920 "scan: [$inst getName] is already stitched"
            }
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    if {[llength $flops] < $chain_count} {
        utl::error FLW 921 "scan: [llength $flops] scan flops for $chain_count chains"
    }

    set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
    if {$buffer_master eq "NULL"} {
        utl::error FLW 922 "scan: buffer $::env(SCAN_PORT_BUFFER) is not loaded"
    }

    # Groups by clock, or by x
    set flops [lsort -integer -index 0 $flops]
    set groups {}
    if {[llength $clocks]} {
        foreach clock $clocks {
            dict set groups $clock {}
        }
        foreach flop $flops {
            set clock [scan_clock_port [lindex $flop 2]]
            if {![dict exists $groups $clock]} {
                utl::error FLW 926 "scan: [[lindex $flop 2] getName] is clocked by '$clock', which is not in SCAN_CHAIN_CLOCKS"
            }
            dict lappend groups $clock $flop
        }
        set groups [dict values $groups]
    } else {
        set per_chain [expr {double([llength $flops]) / $chain_count}]
        for {set index 0} {$index < $chain_count} {incr index} {
            set first [expr {int(round($index * $per_chain))}]
            set last [expr {int(round(($index + 1) * $per_chain)) - 1}]
            lappend groups [lrange $flops $first $last]
        }
    }
    set lengths {}
    set ports {}

    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [expr {$first_chain + $index}]
        set group [lindex $groups $index]
        if {[llength $group] == 0} {
            utl::error FLW 927 "scan: chain $chain has no flops"
        }

        # Columns, walked up and down in turn
        set columns {}
        foreach flop $group {
            dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
        }
        set order {}
        set upward 1
        foreach column [lsort -integer [dict keys $columns]] {
            set members [lsort -integer -index 1 [dict get $columns $column]]
            if {!$upward} {
                set members [lreverse $members]
            }
            lappend order {*}$members
            set upward [expr {!$upward}]
        }

        # scan_in[chain] through a buffer to the first SI
        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            utl::error FLW 923 "scan: ports scan_in\[$chain\] or scan_out\[$chain\] not found"
        }
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_term connect $in_net
        }
        set head [lindex $order 0 2]
        set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set in_buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$in_buffer findITerm A] connect $in_net
        [$in_buffer findITerm Y] connect $in_buffered
        $in_buffer setLocation {*}[$head getLocation]
        $in_buffer setPlacementStatus PLACED
        [$head findITerm SI] connect $in_buffered

        # QN to SI along the walk
        set previous $head
        foreach flop [lrange $order 1 end] {
            set inst [lindex $flop 2]
            set qn_net [[$previous findITerm QN] getNet]
            if {$qn_net eq "NULL"} {
                set qn_net [odb::dbNet_create $block "scan_link_[$previous getId]"]
                [$previous findITerm QN] connect $qn_net
            }
            [$inst findITerm SI] connect $qn_net
            set previous $inst
        }

        # Last QN through a buffer to scan_out[chain], replacing the RTL's tie
        set tied_net [$out_term getNet]
        if {$tied_net ne "NULL"} {
            $out_term disconnect
            scan_remove_idle_ties $tied_net
        }
        set tail_net [[$previous findITerm QN] getNet]
        if {$tail_net eq "NULL"} {
            set tail_net [odb::dbNet_create $block "scan_link_[$previous getId]"]
            [$previous findITerm QN] connect $tail_net
        }
        set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$out_buffer findITerm A] connect $tail_net
        [$out_buffer findITerm Y] connect $out_net
        $out_term connect $out_net
        $out_buffer setLocation {*}[$previous getLocation]
        $out_buffer setPlacementStatus PLACED

        lappend lengths [llength $order]
        lappend ports $chain
        utl::info FLW 924 "scan: chain $chain has [llength $order] flops, from [$head getName] to [$previous getName]"
    }

    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $report "chains $chain_count"
    puts $report "lengths $lengths"
    puts $report "ports $ports"
    close $report
}

# A tie cell left driving nothing but the dropped port goes, with its net.
proc scan_remove_idle_ties {net} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

scan_stitch_chains
