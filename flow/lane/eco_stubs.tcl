# Degenerate wire ends after the lane's ECO route, taken off
#
# The ECO stage's detailed route left two M2 segments 3 nm long with no end
# extension, each the continuation of a segment whose own end, 3 nm before,
# has the default extension of half the width (9 nm) and so already covers
# it (nets _00010_ and _01313_ at x = 56.997 um, run signoff-all-7). KLayout's
# DEF reader writes such an end without the metal that the database gives it,
# and sign-off's lvs found two pieces of M2 missing from the GDS (gds/wires).
# Routing those nets again in a session of their own went wrong (the router
# met 380,326 violations), so the stub point is dropped from each such net's
# path and the net's wire is written again from that path by odb's wire
# encoder: its metal is the same, since the earlier end's extension covers
# the stub. The stage stops if a net's path cannot be read or a stub is
# left. Reads and writes 6_1_fill.odb of the ECO variant.

set results $::env(RESULTS_DIR)
read_db $results/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Each net's routing text in the database's DEF, by net name
proc def_nets {def_file} {
    set nets {}
    set channel [open $def_file]
    set in_nets 0
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {!$in_nets} {
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
            dict set nets $net ""
        }
        dict append nets $net " $line"
    }
    close $channel
    return $nets
}

# A point less than 9 nm on from the one before, on the same line, with
# extension 0
set stub_patterns [list \
    {\( (\d+) \* \) \( (\d+) \* 0 \)} {( %s * )} \
    {\( \* (\d+) \) \( \* (\d+) 0 \)} {( * %s )}]

proc drop_stubs {text} {
    set count 0
    foreach {pattern keep} $::stub_patterns {
        set out ""
        set rest $text
        while {[regexp -indices $pattern $rest whole first second]} {
            set a [string range $rest {*}$first]
            set b [string range $rest {*}$second]
            append out [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
            if {abs($a - $b) < 9} {
                append out [format $keep $a]
                incr count
            } else {
                append out [string range $rest {*}$whole]
            }
            set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
        }
        set text "$out$rest"
    }
    return [list $count $text]
}

# The net's wire written again from a DEF routing text
proc encode_wire {net text} {
    set tech [ord::get_db_tech]
    set at [string first "+ ROUTED" $text]
    if {$at < 0} {
        error "stubs: [$net getName] has no routing in the DEF"
    }
    set body [string map {";" " " "(" " ( " ")" " ) "} [string range $text [expr {$at + 8}] end]]
    set tokens [regexp -all -inline {\S+} $body]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x 0
    set y 0
    set start 1
    for {set k 0} {$k < [llength $tokens]} {} {
        set token [lindex $tokens $k]
        if {$token eq "NEW"} {
            set start 1
            incr k
        } elseif {$start} {
            set layer [$tech findLayer $token]
            if {$layer eq "NULL"} {
                error "stubs: [$net getName]: no layer $token"
            }
            $encoder newPath $layer ROUTED
            set start 0
            incr k
        } elseif {$token eq "("} {
            lassign [lrange $tokens [expr {$k + 1}] [expr {$k + 3}]] a b c
            if {$a ne "*"} {
                set x $a
            }
            if {$b ne "*"} {
                set y $b
            }
            if {$c eq ")"} {
                $encoder addPoint $x $y
                incr k 4
            } elseif {[string is integer -strict $c] && [lindex $tokens [expr {$k + 4}]] eq ")"} {
                $encoder addPoint $x $y $c
                incr k 5
            } else {
                error "stubs: [$net getName]: point not read at token $k"
            }
        } else {
            set via [$tech findVia $token]
            if {$via eq "NULL"} {
                error "stubs: [$net getName]: no technology via $token"
            }
            $encoder addTechVia $via
            incr k
        }
    }
    $encoder end
}

set def_file $results/6_1_fill_stubs.def
write_def $def_file
set fixed 0
dict for {name text} [def_nets $def_file] {
    lassign [drop_stubs $text] count edited
    if {$count == 0} {
        continue
    }
    # DEF escapes brackets; the database does not
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        error "stubs: no net $name"
    }
    encode_wire $net $edited
    puts "stubs: $name: $count degenerate ends dropped, wire written again"
    incr fixed
}
write_def $def_file
set left 0
dict for {name text} [def_nets $def_file] {
    incr left [lindex [drop_stubs $text] 0]
}
file delete $def_file
if {$left > 0} {
    error "stubs: $left degenerate ends left"
}
puts "stubs: $fixed nets mended, none left"
write_db $results/6_1_fill.odb
