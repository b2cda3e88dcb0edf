# Detailed route of a routed top after an edit, past pins without an access
# point.
#
# The router can stop with DRT-1231 (a pin without an access point) on a
# cell whose nets the edit did not touch: in run signoff-all-3, the scan
# flops u_ingress.entry[0][*] on the untouched scan-enable nets net8844 and
# net8863.  Retrying in the same session, after taking that cell's nets off,
# let the route go on, but every failed attempt left its partial route in
# the block: the first pass read 370, 716, 1,060 and 1,238 violations in
# four attempts and the route then stayed at 865 for 24 passes.  Taking
# every signal wire off instead (signoff-all-2) left 346.
#
# So a stop ends the stage: every pin that the router names is written,
# with its cell, to a list file, and the stage is run again by make from
# its database before the route, with the wires of every net on the listed
# cells taken off first ('signoff help closing': destroy those nets' wires
# too and run it again).  The list grows with each stop; make runs the
# stage at most four times.
#
# The router names the pins in the stage's log only
# ($LOG_DIR/$RUN_LOG_NAME_STEM.log).

# Take the wires off every net on the cells of the list file; returns the
# count of nets
proc clear_access_nets {tag list_file} {
    if {![file exists $list_file]} {
        return 0
    }
    set block [ord::get_db_block]
    set f [open $list_file]
    set names [split [string trim [read $f]] "\n"]
    close $f
    set taken 0
    foreach cell_name $names {
        set cell [$block findInst $cell_name]
        if {$cell eq "NULL"} {
            error "$tag: $cell_name of $list_file is not a cell of the block"
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
    }
    puts "$tag: wires of $taken nets on [llength $names] cells of $list_file removed (pins without access before)"
    return $taken
}

# Route; on DRT-1231 add the named cells to the list file and stop
proc route_or_list_access {tag report end_iter list_file} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]} {
        return
    }
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set found [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $log]]
    close $log
    if {![regexp {DRT-1231} $message] || [llength $found] == 0} {
        error "$tag: detailed route stopped: $message"
    }
    set block [ord::get_db_block]
    set known {}
    if {[file exists $list_file]} {
        set f [open $list_file]
        set known [split [string trim [read $f]] "\n"]
        close $f
    }
    set added {}
    foreach {-> cell_name pin_name} $found {
        set cell [$block findInst $cell_name]
        if {$cell eq "NULL"} {
            set cell_name [string map {\\ {}} $cell_name]
            set cell [$block findInst $cell_name]
        }
        if {$cell eq "NULL"} {
            error "$tag: detailed route stopped on $cell_name/$pin_name, a cell not in the block"
        }
        if {$cell_name ni $known && $cell_name ni $added} {
            lappend added $cell_name
            puts "$tag: no access point on $cell_name/$pin_name"
        }
    }
    if {[llength $added] == 0} {
        error "$tag: detailed route stopped (DRT-1231) on cells already in $list_file"
    }
    set f [open $list_file a]
    puts $f [join $added "\n"]
    close $f
    error "$tag: detailed route stopped (DRT-1231); [llength $added] cells added to $list_file, to be routed again from the stage's database"
}
