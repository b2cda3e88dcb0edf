# Load pme_top with every lane as its netlist, or the lane alone, for one mode and corner (sta)
#
# Sourced by flat_timing.tcl and clock_skew.tcl. FLAT_TOP_NETLIST and FLAT_TOP_SPEF
# are empty for the lane alone. Sets lanes (the lane instances) and label.

proc stop {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC FLAT_CORNER FLAT_MODE} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set alone [expr {$::env(FLAT_TOP_NETLIST) eq ""}]
set inputs {FLAT_LANE_NETLIST FLAT_LANE_SPEF}
if {!$alone} {
    lappend inputs FLAT_TOP_NETLIST FLAT_TOP_SPEF
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        stop "$::env($name) not found"
    }
}
foreach sdc_file [split $::env(FLAT_SDC) ,] {
    if {![file readable $sdc_file]} {
        stop "$sdc_file not found"
    }
}
set corner $::env(FLAT_CORNER)
set label "$::env(FLAT_MODE) $corner"

# Libraries: SS, TT or FF cells in three flavours; the SRAMs have a typical view only
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_[format $pattern $flavour $process]
    }
}
foreach sram {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# Netlists: the lane is linked as its netlist, never as its Liberty model
read_verilog $::env(FLAT_LANE_NETLIST)
if {$alone} {
    link_design pme_lane
    set lanes {}
    read_spef $::env(FLAT_LANE_SPEF)
} else {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design pme_top
    set lanes [get_cells -filter "ref_name == pme_lane" *]
    if {[llength $lanes] == 0} {
        stop "no pme_lane instance in $::env(FLAT_TOP_NETLIST)"
    }
    foreach lane $lanes {
        if {[get_property $lane is_hierarchical] != 1} {
            stop "[get_full_name $lane] is not linked to the lane netlist"
        }
    }

    # Parasitics: the top's own nets, then each lane under its instance
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
    }
}

# The SDC measures the mean clock arrival for its port budgets, so the tree
# must count as built before it is read.
#
# Sign-off times pme_top with each lane as a block, whose registers are not
# sinks of the top's tree, so its port budgets count from the mean arrival of
# the top's own registers. Flat, every lane register would join that mean:
# on the closed top (top-closure-3) the reference moved about 85 ps ahead of
# the event stage's clock, and every port-fed register read a hold miss of up
# to 19.7 ps at FF that sign-off on the top does not have. The top's SDC is
# therefore read with the lanes' registers left out of the mean: after each
# line that sources sign-off's SDC helpers, a filter on the register list is
# added to a copy of the SDC in the work folder. The lane alone reads its own
# SDC unchanged.
proc top_registers_only {} {
    catch {rename ::clock_arrival::latencies_all {}}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [::clock_arrival::latencies_all $skip] {
            dict for {pin corners} $pins {
                # A lane's registers sit below its instance: their names hold a '/'
                if {![string match */* [sta::get_full_name [$pin instance]]]} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
set ::clock_tree_built 1
foreach sdc_file [split $::env(FLAT_SDC) ,] {
    if {$alone} {
        read_sdc $sdc_file
        continue
    }
    set in [open $sdc_file]
    set text [read $in]
    close $in
    set hooked [regsub -all -line {^(\s*source\s+\S*/signoff/sdc\.tcl\s*)$} $text "\\1\ntop_registers_only" text]
    if {[regexp {at_mean_arrival|mean_clock_arrival} $text] && !$hooked} {
        stop "$sdc_file measures the mean clock arrival but sources no sign-off SDC helpers to filter"
    }
    set copy $::env(FLAT_WORK)/[file tail $sdc_file].flat
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_sdc $copy
}
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "port budgets: [lindex [split $key ,] 0] counts from [sta::get_full_name $pin]"
}
set_propagated_clock [all_clocks]

# Shift mode holds every clock gate open through its SE pin, and OpenSTA then
# passes no rising edge through the gate, which leaves its registers untimed.
# The case is moved from the scan_en port to the scan flops' SE pins, so that
# the gates stay free and pass the clock as they do in silicon.
if {$::env(FLAT_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend scan_enables $pin
        }
    }
    set_case_analysis 1 $scan_enables
}

# The SRAMs carry twice the on-chip variation, because their views are typical only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every loaded net must have parasitics. Drivers without loads (the tree's
# dummy loads, unused SRAM bits and ports) have nothing to annotate.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    puts $annotation
    stop "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
foreach name [split $listed "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} {
        if {$pin eq ""} {
            lappend unannotated $name
        }
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial} {
    puts [join [lrange $unannotated 0 9] "\n"]
    stop "$label: [llength $unannotated] loaded nets have no parasitics, $partial have only some"
}
puts "parasitics: every loaded net annotated, [expr {$count - [llength $unannotated]}] drivers without loads left out"

# Registers: edge-triggered flops only, because the SRAMs are clocked ahead on
# purpose and a clock gate is no sink of the tree. Each needs a clock arrival.
proc clock_pins {clocks} {
    set pins {}
    foreach pin [all_registers -clock $clocks -edge_triggered -clock_pins] {
        if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Late arrival of the rising edge in ps, with the SDC's derates; empty where none arrives
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

set untimed {}
foreach pin [clock_pins [all_clocks]] {
    if {[clock_arrival $pin] eq ""} {
        lappend untimed [get_full_name $pin]
    }
}
if {[llength $untimed]} {
    puts [join [lrange $untimed 0 4] "\n"]
    stop "$label: [llength $untimed] register clock pins have no clock arrival"
}
