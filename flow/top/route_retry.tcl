# Detailed route of a routed top after an edit, past pins without an access
# point.
#
# The router can stop with DRT-1231 (a pin without an access point) on a
# cell whose nets the edit did not touch: the closure's incremental route
# on u_ingress.entry[0][106]/SE and the repair round on
# u_bus_centre.bus_out[7]/SI in run signoff-all-2.  Taking every signal
# wire off instead (the closure's earlier fallback) left 346 violations
# after the capped passes in that run.  Here only the wires of the nets on
# the named pin's cell are taken off and the route runs again; in the
# repair round of that run this let the route go on at the first retry.
#
# tag: prefix of the stage's messages; report: the router's DRC report;
# end_iter: the cap on its passes.  The router names the pin in the stage's
# log only ($LOG_DIR/$RUN_LOG_NAME_STEM.log).  Any other error, a pin that
# is not found, or a sixth stop ends the stage with an error.
proc route_past_access_stops {tag report end_iter} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} {
            return [expr {$attempt - 1}]
        }
        set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
        set found [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $log]]
        close $log
        if {$attempt > 5 || ![regexp {DRT-1231} $message] || [llength $found] == 0} {
            error "$tag: detailed route stopped: $message"
        }
        lassign [lrange $found end-2 end] -> cell_name pin_name
        set cell [$block findInst $cell_name]
        if {$cell eq "NULL"} {
            set cell [$block findInst [string map {\\ {}} $cell_name]]
        }
        if {$cell eq "NULL"} {
            error "$tag: detailed route stopped on $cell_name/$pin_name, a cell not in the block"
        }
        set taken 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        puts "$tag: detailed route stopped on $cell_name/$pin_name (DRT-1231); wires of its $taken nets removed, route $attempt again"
    }
}
