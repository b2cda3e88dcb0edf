# Floorplan and scan targets of the placed lane
#
# openroad -exit -no_splash flow/check_floorplan.tcl
# Reads LANE_ODB (default build/lane/pme_lane_placed.odb), LANE_CONFIG
# (default flow/lane/config.mk) and the outline report of the run, prints one
# line per target and exits 1 when any target is missed or cannot be judged.

set odb_file [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/lane/pme_lane_placed.odb"}]
set config_file [expr {[info exists ::env(LANE_CONFIG)] ? $::env(LANE_CONFIG) : "flow/lane/config.mk"}]

set failures 0
proc verdict {ok target detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $target $detail]
}

# Anything that stops the check is a failure too.
proc abandon {message} {
    puts "FAIL check could not run: $message"
    exit 1
}

if {![file readable $odb_file]} {
    abandon "$odb_file not found"
}
if {![file readable $config_file]} {
    abandon "$config_file not found"
}

# Flow settings from the configuration
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {LANE_UTILIZATION LANE_MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE} {
    if {![dict exists $settings $name]} {
        abandon "$name is not set in $config_file"
    }
}

if {[catch {read_db $odb_file} message]} {
    abandon "read_db: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: cell area over the core that macros leave
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        lappend plain_flops $inst
    }
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [expr {100.0 * [dict get $settings LANE_UTILIZATION]}]

# The outline rule: synthesised cell area at the target over the free core,
# unless the macro floor wins, and then below it
set outline_file [expr {[info exists ::env(LANE_OUTLINE)] ? $::env(LANE_OUTLINE) : "build/lane/reports/asap7/pme_lane/base/lane_outline.txt"}]
if {![file readable $outline_file]} {
    abandon "$outline_file not found"
}
set outline {}
set report [open $outline_file]
while {[gets $report line] >= 0} {
    dict set outline [lindex $line 0] [lrange $line 1 end]
}
close $report
foreach key {utilization_pct floor_wins core_um} {
    if {![dict exists $outline $key]} {
        abandon "$outline_file has no $key"
    }
}
set synthesis_utilization [dict get $outline utilization_pct]
set floor_wins [dict get $outline floor_wins]
lassign [dict get $outline core_um] outline_width outline_height
set same_core [expr {abs($outline_width - $core_width) < 0.01 && abs($outline_height - $core_height) < 0.01}]
set rule_met [expr {abs($synthesis_utilization - $target) <= 1.0 || ($floor_wins && $synthesis_utilization < $target)}]
verdict [expr {$rule_met && $same_core}] "utilization" \
    [format "%.1f%% at synthesis against %.0f%%%s, core %.2f x %.2f um; %.1f%% placed with scan and buffers" \
    $synthesis_utilization $target [expr {$floor_wins ? " (macro floor wins)" : ""}] $core_width $core_height $utilization]

# Macros found by master and path, in their planned places
set planned {
    {fakeram_256x128    {node_banks\\?\[0\\?\]}   MY south}
    {fakeram_256x128    {node_banks\\?\[1\\?\]}   MY south}
    {fakeram_256x128    {node_banks\\?\[2\\?\]}   R0 south}
    {fakeram_256x128    {node_banks\\?\[3\\?\]}   R0 south}
    {fakeregfile_64x64  {u_segment_buffer\.u_low\.}  MY north}
    {fakeregfile_64x64  {u_segment_buffer\.u_high\.} R0 north}
    {fakeregfile_128x64 {u_flow_state\.}          MY north}
}
# A macro is at its edge when no row fits between them (the halo), and on
# the grids when its origin is on the sites and rows and its M4 pins are on
# the M4 tracks.
set edge_tolerance [expr {int([dict get $settings LANE_MACRO_HALO] * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set m4_lines [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_lines 0]
set m4_pitch [expr {[lindex $m4_lines 1] - $m4_origin}]
proc on_grids {inst} {
    global core site m4_origin m4_pitch
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
        return 0
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                    if {($centre - $m4_origin) % $m4_pitch} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}
set bank_x {}
foreach entry $planned {
    lassign $entry master pattern orientation edge
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict 0 "macro $pattern" "[llength $found] instances of $master"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set at_edge [expr {$edge eq "south" ? [$box yMin] - [$core yMin] <= $edge_tolerance : [$core yMax] - [$box yMax] <= $edge_tolerance}]
    set gridded [on_grids $inst]
    set ok [expr {[$inst getOrient] eq $orientation && $at_edge && [$inst isFixed] && $gridded}]
    verdict $ok "macro [$inst getName]" [format "%s at (%.3f, %.3f), %s edge, %s, %s" [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] $edge [$inst getPlacementStatus] \
        [expr {$gridded ? "on the grids" : "off the site, row or M4 track grid"}]]
    if {$master eq "fakeram_256x128"} {
        lappend bank_x [$box xMin]
    }
}
if {[llength $bank_x] == 4} {
    set bank_x [lsort -integer $bank_x]
    set ordered [expr {[lindex $bank_x 0] < [lindex $bank_x 1] && [lindex $bank_x 2] < [lindex $bank_x 3]}]
    verdict $ordered "bank order" "banks 0 to 3 from west to east"
}

# Keep-outs: no standard cell within the halo of a macro
set halo [expr {int([dict get $settings LANE_MACRO_HALO] * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 3} {
                puts "     [$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] "macro halos" "$intruders cells within [dict get $settings LANE_MACRO_HALO] um of a macro"

# Pin sides and layers
set north_patterns {clk rst_n enable lane_id* bus_* credit ready idle}
set south_patterns {evt_* rd_* scan_*}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set side ""
    foreach pattern $north_patterns {
        if {[string match $pattern $name]} {
            set side north
        }
    }
    foreach pattern $south_patterns {
        if {[string match $pattern $name]} {
            set side south
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] != 1} {
        lappend misplaced $name
        continue
    }
    set pin [lindex $pins 0]
    set boxes [$pin getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set on_edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$on_edge || $layer ni {M4 M5} || [$pin getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "$name ($layer)"
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
    "$pin_count ports, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# Routing layers M1 to M6, supply pins on M6
set max_layer [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && $max_layer eq "M6"}] "routing layers" \
    "signal layers [dict get $settings MIN_ROUTING_LAYER] to $max_layer"
set high_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                incr high_shapes
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    dict set supply_pin_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
verdict [expr {$high_shapes == 0 && [dict keys $supply_pin_layers] eq "M6"}] "supply layers" \
    "$high_shapes grid shapes above M6, supply pins on [dict keys $supply_pin_layers]"

# Scan: every flop but the synchroniser stages is a scan flop
set stray {}
foreach inst $plain_flops {
    set excused 0
    foreach pattern [dict get $settings SCAN_EXCLUDE] {
        if {[string match $pattern [$inst getName]]} {
            set excused 1
        }
    }
    if {!$excused} {
        lappend stray [$inst getName]
    }
}
verdict [expr {[llength $stray] == 0 && [llength $flops] > 0}] "scan flops" \
    "[llength $flops] scan flops, [llength $stray] other flops outside the synchronisers"

# Scan: each chain from scan_in[i] to scan_out[i], through buffers and inverters
proc chain_next {net} {
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getId]]} {
                continue
            }
            dict set seen [$current getId] 1
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port $bterm]
                }
            }
        }
        set frontier $next
    }
    return {}
}

set chain_count [dict get $settings SCAN_CHAINS]
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        verdict 0 "scan chain $chain" "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set step [chain_next [$in_term getNet]]
    set length 0
    set end ""
    while {[llength $step]} {
        lassign $step kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        incr length
        if {$length > [llength $flops]} {
            break
        }
        set qn [[$object findITerm QN] getNet]
        if {$qn eq "NULL"} {
            break
        }
        set step [chain_next $qn]
    }
    incr stitched $length
    lappend lengths $length
    verdict [expr {$end eq "scan_out\[$chain\]"}] "scan chain $chain" "$length flops, ends at [expr {$end eq {} ? {nothing} : $end}]"
}
set balanced [expr {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict [expr {$balanced && $stitched == [llength $flops]}] "scan balance" \
    "chain lengths $lengths, $stitched of [llength $flops] scan flops stitched"

set scan_enable [$block findNet scan_en]
set open_enables 0
foreach inst $flops {
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL"} {
        incr open_enables
    }
}
verdict [expr {$open_enables == 0 && $scan_enable ne "NULL"}] "scan enable" "$open_enables scan flops with SE open"

if {$failures} {
    puts "check_floorplan: $failures targets missed"
    exit 1
}
puts "check_floorplan: every target met"
