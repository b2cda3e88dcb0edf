# Flow checks shared by both levels: each one stops the run with an error

# Every name in the SDC must match an object. The SDC is read again with its
# output captured, and any "not found" warning fails the stage.
proc flow_check_sdc {sdc_file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 930 "constraints: $sdc_file does not read: $message"
    }
    set misses [regexp -all -inline -line {^.*not found.*$} $output]
    if {[llength $misses]} {
        utl::error FLW 931 "constraints: [llength $misses] names in $sdc_file match nothing: [lindex $misses 0]"
    }
    utl::info FLW 932 "constraints: every name in $sdc_file matches"
}

# No timing endpoint may be left unconstrained, and no register unclocked.
proc flow_check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
    set output [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^Warning: .*$} $output]
    if {[llength $problems]} {
        utl::error FLW 933 "constraints: check_setup found [llength $problems] problems: [join $problems {; }]"
    }
    utl::info FLW 934 "constraints: check_setup is clean"
}

# The power grid must reach every supply pin, macros included. Before
# placement only the placed instances (macros, taps) are held to it.
proc flow_check_supplies {nets {floorplan 0}} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 935 "supply: net $name not found"
        }
        if {$floorplan} {
            check_power_grid -net $name -floorplanning
        } else {
            check_power_grid -net $name
        }
    }
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 5} {
                    utl::warn FLW 936 "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
    if {$unconnected} {
        utl::error FLW 937 "supply: $unconnected supply pins are not connected"
    }
    utl::info FLW 938 "supply: [join $nets {, }] pass check_power_grid, every supply pin is connected"
}

# Every macro inside the core, on the manufacturing grid, fixed, and clear of
# every other macro.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getId] < [$inst getId]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 939 "macros: [join $faults {; }]"
    }
    utl::info FLW 944 "macros: [llength $macros] macros legal"
}
