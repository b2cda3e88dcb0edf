# Detailed route of the ECO's changed nets on the database that eco/eco.tcl
# wrote, then fill and the routed slack

source eco/edit.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set modes [list func [list eco/pme_top_eco.func.sdc flow/top/pme_top.scan_off.sdc]]

# Libraries and database
define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib_file
}
read_db $results/6_0_eco_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Old wires of the changed nets go first
set cleared 0
set channel [open $results/eco_changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
close $channel
puts "eco: wires of $cleared changed nets removed"

# The router's first pass walks every gcell of the strip however few nets
# changed: about an hour on four threads
set route_start [clock seconds]
# A pin without an access point (DRT-1231) can stop the router on a net
# that the edits did not touch. That net loses its wires too, and the route
# runs again; after four such stops every signal wire goes and the whole
# strip is routed again on its guides.
proc route_eco {reports} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        puts "eco: detailed route attempt $attempt stopped: $message"
        if {$attempt == 4} {
            set cleared 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
            puts "eco: wires of all $cleared signal nets removed"
            continue
        }
        set log [open $::env(LOG_DIR)/6_0_eco_route.log]
        set text [read $log]
        close $log
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error "eco: detailed route stopped without a pin to free: $message"
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for $pin"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "eco: wires of [$net getName] removed (at $pin)"
                }
            }
        }
    }
    error "eco: detailed route failed five times"
}
route_eco $reports
puts "eco: detailed route: [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $reports/6_0_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every signal net with two or more pins must have its wires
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
write_db $results/6_0_eco.odb
file copy -force $results/6_0_eco_grt.sdc $results/6_1_fill.sdc

# Slack on the routed result, by a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco.spef
read_spef -corner slow $results/6_0_eco.spef
read_spef -corner fast $results/6_0_eco.spef
report_interfaces "after the route, extracted"

file copy -force $results/6_0_eco.odb $results/6_1_fill.odb
