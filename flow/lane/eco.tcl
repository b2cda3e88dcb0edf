# Lane ECO on the routed database: faster threshold voltages on the last
# setup misses, delay cells on the last hold misses

set results $::env(RESULTS_DIR)
set hold_margin $::env(LANE_ECO_HOLD_MARGIN)
set delay_cell $::env(LANE_ECO_DELAY_CELL)
set modes [list \
    func [list $::env(LANE_SDC) flow/lane/pme_lane.scan_off.sdc] \
    shift [list flow/lane/pme_lane.shift.sdc]]

# Libraries and database
define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
read_db $::env(LANE_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Parasitics: sign-off's own extraction, if its last run read this database
proc same_file {first second} {
    if {![file exists $first] || [file size $first] != [file size $second]} {
        return 0
    }
    set contents {}
    foreach name [list $first $second] {
        set channel [open $name rb]
        lappend contents [read $channel]
        close $channel
    }
    return [string equal {*}$contents]
}

set signoff $::env(LANE_ECO_SIGNOFF)
set slow_spef $signoff/parasitics/SS.spef
set fast_spef $signoff/parasitics/FF.spef
if {[file exists $slow_spef] && [file exists $fast_spef]
    && [same_file $signoff/layout/final.odb $::env(LANE_ECO_ODB)]} {
    puts "eco: parasitics from $signoff/parasitics"
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
} else {
    # In a session of its own (flow/lane/extract.tcl): this session writes
    # the database later, and an extracted database's wires read 10,704
    # violations in sign-off's routing check (run signoff-all-7)
    puts "eco: no sign-off parasitics of this database, extracting"
    set ::env(EXTRACT_ODB) $::env(LANE_ECO_ODB)
    set ::env(EXTRACT_SPEF) $results/6_0_eco_before.spef
    exec openroad -exit -no_splash -threads 8 flow/lane/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $results/6_0_eco_before.spef
    read_spef -corner fast $results/6_0_eco_before.spef
}

# Modes are read one after the other into this session, each over the last.
# The SDC measures the mean clock arrival as it is read, so the last mode's
# case value on scan_en is removed first: with it, the reference moved and
# functional hold read 0.8 ps worse than in a fresh session.
proc read_mode {files} {
    if {[info exists ::mode_read]} {
        unset_case_analysis [get_ports scan_en]
    }
    set ::mode_read 1
    set ::clock_tree_built 1
    foreach sdc_file $files {
        read_sdc $sdc_file
    }
    set_propagated_clock [all_clocks]
}

# Endpoints under the margin in every mode and corner, with their worst
# slack; with a pattern of ports, only paths from those ports
proc misses {side margin {from ""}} {
    set found {}
    foreach {mode files} $::modes {
        read_mode $files
        set start {}
        if {$from ne ""} {
            set start [list -from [get_ports $from]]
        }
        foreach corner {slow fast} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin {*}$start]
            foreach path $paths {
                set pin [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
                    dict set found $pin [list $slack $mode $corner [get_full_name [get_property $path startpoint]]]
                }
            }
        }
    }
    return $found
}

proc report_slack {title} {
    puts "eco: $title"
    foreach {mode files} $::modes {
        read_mode $files
        foreach corner {slow fast} {
            foreach side {max min} {
                set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                    -group_path_count 1 -endpoint_path_count 1] 0]
                set kind [expr {$side eq "max" ? "setup" : "hold"}]
                if {$path eq ""} {
                    puts [format "eco:   %-5s %-4s %-5s no path" $mode $corner $kind]
                    continue
                }
                puts [format "eco:   %-5s %-4s %-5s %8.2f ps  %s" $mode $corner $kind \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

report_slack "slack before"

# Instances and their masters before any edit, to find what changed
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew and capacitance: buffers and larger drivers, where asked for. Every
# master change needs the incremental global route open, since swapMaster
# crashes in the router's callback otherwise, and the router then takes the
# changed cell's nets off their wires, a threshold-voltage swap included.
set incremental 0
set fillers_removed 0
proc open_incremental {} {
    if {!$::incremental} {
        source $::env(PLATFORM_DIR)/fastroute.tcl
        global_route -start_incremental
        set ::incremental 1
    }
}
proc make_room {} {
    open_incremental
    if {!$::fillers_removed} {
        remove_fillers
        set ::fillers_removed 1
    }
}

# Cells that draw much current, moved under the nearest VDD strap of the
# core grid (M5, LANE_ECO_STRAP_WIDTH wide) on their own row, where they lie
# further than LANE_ECO_STRAP_DISTANCE um from one. The buffers of the SRAM
# clock pins draw about 27 uW each, several times any other cell in their
# row; where the SRAMs' halo leaves the row fragment beside an SRAM fed from
# one side, such a buffer at the fragment's far end set the lane's worst
# static drop (run signoff-all-7: 6.28 mV, 0.898% of VDD, at
# sram_clock_buffer_5, 4.6 um from the nearest VDD strap; 5.44 mV at
# sram_clock_buffer_6, 3.0 um from one). A moved cell is legalised and its
# nets routed again with the other changed cells below; within the distance
# it stays, so a second pass moves nothing.
set relocated {}
set strap_held {}
if {[info exists ::env(LANE_ECO_STRAP_CELLS)] && [string trim $::env(LANE_ECO_STRAP_CELLS)] ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set strap_width [expr {round($::env(LANE_ECO_STRAP_WIDTH) * $dbu)}]
    set straps {}
    foreach wire [[$block findNet VDD] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMax] - [$box xMin] == $strap_width} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "eco: no VDD strap on M5 of width $::env(LANE_ECO_STRAP_WIDTH) um"
    }
    foreach pattern $::env(LANE_ECO_STRAP_CELLS) {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            incr found
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best ""
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                if {$centre_y < $y0 || $centre_y > $y1} {
                    continue
                }
                set distance [expr {abs(($x0 + $x1) / 2 - $centre_x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [expr {($x0 + $x1) / 2}]]
                }
            }
            if {$best eq ""} {
                error "eco: no VDD strap on M5 over [$inst getName]"
            }
            lassign $best distance strap_x
            if {$distance <= $::env(LANE_ECO_STRAP_DISTANCE) * $dbu} {
                puts [format "eco: %s stays, %.3f um from the VDD strap at x = %.3f um" [$inst getName] \
                    [expr {$distance / double($dbu)}] [expr {$strap_x / double($dbu)}]]
                continue
            }
            set row ""
            foreach candidate [$block getRows] {
                set row_box [$candidate getBBox]
                if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $strap_x && [$row_box xMax] >= $strap_x} {
                    set row $candidate
                    break
                }
            }
            if {$row eq ""} {
                error "eco: no row under the VDD strap at x = [expr {$strap_x / double($dbu)}] um for [$inst getName]"
            }
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set old_x [$box xMin]
            # The rows under the straps are full (one or two free sites in
            # a few microns), so the legaliser put a moved cell back where
            # it came from. The cell takes a window under the strap in its
            # own row, within three sites of centred and clear of fixed
            # cells, and the cells that stand there take its old place and
            # are legalised there; of the windows, the one whose cells
            # cover the least width.
            make_room
            set ideal [expr {$origin + round(($strap_x - $width / 2 - $origin) / double($site)) * $site}]
            set best_window ""
            for {set shift -3} {$shift <= 3} {incr shift} {
                set x [expr {$ideal + $shift * $site}]
                set cover 0
                set blocked 0
                set others {}
                foreach other [$block getInsts] {
                    if {$other eq $inst} {
                        continue
                    }
                    set other_box [$other getBBox]
                    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]
                        || [$other_box xMin] >= $x + $width || [$other_box xMax] <= $x} {
                        continue
                    }
                    if {[$other getPlacementStatus] ni {PLACED} || [[$other getMaster] isBlock]
                        || [$other_box yMin] != [$box yMin] || [$other_box yMax] != [$box yMax]} {
                        set blocked 1
                        break
                    }
                    incr cover [expr {[$other_box xMax] - [$other_box xMin]}]
                    lappend others $other
                }
                if {!$blocked && ($best_window eq "" || $cover < [lindex $best_window 1])} {
                    set best_window [list $x $cover $others]
                }
            }
            if {$best_window eq ""} {
                error "eco: no window clear of fixed cells under the VDD strap at x = [expr {$strap_x / double($dbu)}] um for [$inst getName]"
            }
            lassign $best_window x cover others
            foreach other $others {
                puts [format "eco: %s (%s) leaves x = %.3f um for the place of %s" [$other getName] \
                    [[$other getMaster] getName] [expr {[[$other getBBox] xMin] / double($dbu)}] [$inst getName]]
                $other setLocation $old_x [$box yMin]
                $other setPlacementStatus PLACED
                lappend relocated [$other getName]
            }
            $inst setLocation $x [$box yMin]
            # held where it is while the cells around it are legalised
            $inst setPlacementStatus FIRM
            lappend strap_held $inst
            lappend relocated [$inst getName]
            puts [format "eco: %s moved from x = %.3f to %.3f um, under the VDD strap at x = %.3f um (it was %.3f um away)" \
                [$inst getName] [expr {$old_x / double($dbu)}] [expr {$x / double($dbu)}] \
                [expr {$strap_x / double($dbu)}] [expr {$distance / double($dbu)}]]
        }
        if {$found == 0} {
            error "eco: no cell matches $pattern in LANE_ECO_STRAP_CELLS"
        }
    }
}

if {$::env(LANE_ECO_REPAIR_DESIGN)} {
    foreach {mode files} $::modes {
        if {$mode eq "func"} {
            read_mode $files
        }
    }
    make_room
    repair_design -slew_margin $::env(LANE_ECO_SLEW_MARGIN) -cap_margin 0
}

# Setup by sizing and buffers, where asked for, before the swaps below: the
# routed lane on the M5 offset of 0.156 um read -45.8 ps on the flow's own
# extraction (the match-flag lookup's select nets, 73 and 76 loads, longer
# once routed than at global route), which threshold voltages alone may not
# take. Buffers are kept, and the new cells are legalised and routed below
# with the rest.
if {$::env(LANE_ECO_REPAIR_TIMING)} {
    foreach {mode files} $::modes {
        if {$mode eq "func"} {
            read_mode $files
        }
    }
    make_room
    repair_timing -setup -setup_margin $::env(LANE_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
        -skip_gate_cloning -repair_tns 100 -verbose
    report_slack "slack after setup repair by sizing and buffers"
}

# Setup: faster threshold voltages only, by odb's swapMaster outside the
# resizer. The cells keep their footprint and pins, and the swap leaves the
# nets' wires and the parasitics as they are, so nothing is routed again.
# Every cell on a missing path that has an SLVT twin is swapped, path by
# path, until no path is under the margin.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${stem}SL]
}
proc swap_faster {inst} {
    set master [faster_master $inst]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    return 1
}

set setup_margin $::env(LANE_ECO_SETUP_MARGIN)
set setup_misses [misses max $setup_margin]
dict for {pin miss} $setup_misses {
    puts "eco: setup miss $pin [lindex $miss 0] ps ([lrange $miss 1 end])"
}
set swap_count 0
for {set round 1} {$round <= 20 && [dict size $setup_misses] > 0} {incr round} {
    foreach {mode files} $::modes {
        if {$mode eq "func"} {
            read_mode $files
        }
    }
    set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
    set round_swaps 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL" && [swap_faster $inst]} {
                incr round_swaps
            }
        }
    }
    incr swap_count $round_swaps
    set setup_misses [misses max $setup_margin]
    puts "eco: setup round $round, $round_swaps cells swapped, [dict size $setup_misses] endpoints under the margin"
    if {$round_swaps == 0} {
        break
    }
}
set setup_misses [misses max 0]
if {[dict size $setup_misses] > 0} {
    error "eco: [dict size $setup_misses] setup misses left after the threshold-voltage swap"
}

# Slew: the drivers of nets over the limit go to SLVT as well. What is left
# needs buffers, which only a new route can take.
foreach {mode files} $::modes {
    if {$mode eq "func"} {
        read_mode $files
    }
}
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins [get_pins $name]
        }
    }
    return $pins
}
set slew_swaps 0
foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst ne "NULL" && [swap_faster $inst]} {
            incr slew_swaps
        }
    }
}
puts "eco: $swap_count cells swapped for setup, $slew_swaps drivers for slew"
report_check_types -max_slew -max_capacitance -violators

# Hold: delay cells, one a round on each load below the margin. The cell
# goes on the failing pin alone, so the driver's other loads keep their
# timing. Paths from the scan inputs keep LANE_ECO_SCAN_HOLD_MARGIN: flat
# timing across the lane boundary read their hold 12.5 ps worse than the
# lane alone (run signoff-all-7, a lane's first scan flop in shift mode at
# FF), and the shift mode's setup there has hundreds of picoseconds.
proc hold_misses_all {} {
    set found [misses min $::hold_margin]
    dict for {pin miss} [misses min $::env(LANE_ECO_SCAN_HOLD_MARGIN) {scan_in[*]}] {
        if {![dict exists $found $pin] || [lindex $miss 0] < [lindex [dict get $found $pin] 0]} {
            dict set found $pin $miss
        }
    }
    return $found
}
for {set round 1} {$round <= 3} {incr round} {
    set hold_misses [hold_misses_all]
    if {[dict size $hold_misses] == 0} {
        break
    }
    make_room
    dict for {pin miss} $hold_misses {
        lassign $miss slack mode corner start
        set load [get_pins $pin]
        set net [get_nets -of_objects $load]
        set net_name [get_full_name $net]
        set location [[sta::sta_to_db_inst [$load instance]] getLocation]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -net $net -load_pins $load \
            -buffer_name eco_hold_ -net_name eco_hold_net_ \
            -location [lmap dbu $location {ord::dbu_to_microns $dbu}]]]
        set new_net [[$buffer findITerm Y] getNet]
        puts [format "eco: round %d, %s on %s (%.2f ps, %s %s, from %s), from net %s to %s" \
            $round [$buffer getName] $pin $slack $mode $corner $start $net_name [$new_net getName]]
    }
}
set hold_misses [hold_misses_all]
if {[dict size $hold_misses] > 0} {
    error "eco: [dict size $hold_misses] hold misses left after three rounds"
}

# What changed: new cells, and cells whose master changed. A new threshold
# voltage keeps the footprint and the wires.
set added {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne $master} {
        set before [dict get $masters $name]
        if {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
            lappend swapped $name
        } else {
            lappend resized $name
        }
        puts "eco: $name $before -> $master"
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $swapped] swapped to another threshold voltage, [llength $relocated] moved for LANE_ECO_STRAP_CELLS"

set moved [concat $added $resized $relocated]
if {[llength $moved] > 0} {
    # Legalise the new, resized and moved cells alone
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst [concat $held $strap_held] {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $relocated] {
        set inst [$block findInst $name]
        puts [format "eco: %s legalised at x = %.3f, y = %.3f um" $name \
            {*}[lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]]
    }
}

if {[llength $moved] > 0} {
    # Route the nets of the moved cells again. Where that stops on pin access
    # (DRT-1231) at nets the ECO did not touch, every signal wire is taken
    # off and the whole block is routed again on the old guides.
    set touched {}
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    global_route -end_incremental
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: wires of [dict size $touched] nets removed"
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        puts "eco: the incremental route stopped ($message), routing every net again"
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "eco: wires of $cleared nets removed"
        detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    if {$::fillers_removed} {
        filler_placement $::env(FILL_CELLS)
    }
}

# Every signal net with two or more pins must still have its wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco: no wires on [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco: $unrouted nets have no wires"
}

# Supplies
global_connect
check_placement

write_db $results/6_0_eco.odb

# Slack on the routed result, by a fresh extraction
extract $results/6_0_eco.spef
report_slack "slack after"
# find_timing_paths -slack_max 0 also returns slack a hair over 0 (pass 3
# of run signoff-all-8 stopped on +0.000153 ps): only negative slack misses
proc negative {found} {
    return [dict filter $found script {pin miss} {expr {[lindex $miss 0] < 0}}]
}
set setup_misses [negative [misses max 0]]
set hold_misses [negative [misses min 0]]
dict for {pin miss} [dict merge [misses max 0] [misses min 0]] {
    puts "eco: at or under 0 after the ECO $pin [lindex $miss 0] ps ([lrange $miss 1 end])"
}
if {[dict size $setup_misses] + [dict size $hold_misses] > 0} {
    error "eco: the routed ECO still misses timing"
}
file copy -force $results/6_0_eco.odb $results/6_1_fill.odb
