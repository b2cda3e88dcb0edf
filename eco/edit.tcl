# Procedures of the event-port ECO on the routed top

proc is_filler {master} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc is_register_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && [$master getType] eq "BLOCK"} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]
}

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Timing modes

# Modes are read one after the other into this session, each over the last.
# The last mode's case value on scan_en is removed first, or the mean clock
# arrival that the SDC measures moves.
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

proc worst_slack {side corner arguments} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1 {*}$arguments] 0]
    if {$path eq ""} {
        return [list none ""]
    }
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# Worst setup at SS and hold at SS and FF, by interface, in each mode
proc report_interfaces {title} {
    puts "eco: $title"
    set event_outputs [get_ports {evt_valid evt_flow[*] evt_offset[*] evt_node[*]}]
    set segment_inputs [get_ports {seg_valid seg_data[*] seg_flow[*] seg_offset[*] seg_last seg_eof seg_bytes[*]}]
    set ::db_memo {}
    set event_stage {}
    foreach port $event_outputs {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        foreach source [db_sources $net] {
            set name [lindex $source 0]
            if {$name ne "port"} {
                # STA names carry no escapes, and a bracket is a pattern there
                lappend event_stage {*}[get_cells [string map {\\\[ ? \\\] ? [ ? ] ?} $name]]
            }
        }
    }
    set groups [list \
        "event outputs" [list -to $event_outputs] \
        "event ready" [list -from [get_ports evt_ready]] \
        "into the event stage" [list -to $event_stage] \
        "segment inputs" [list -from $segment_inputs] \
        "segment ready" [list -to [get_ports seg_ready]] \
        "whole top" {}]
    foreach {mode files} $::modes {
        read_mode $files
        foreach {group arguments} $groups {
            if {$mode ne "func" && $group ne "whole top"} {
                continue
            }
            set setup [worst_slack max slow $arguments]
            set hold_slow [worst_slack min slow $arguments]
            set hold_fast [worst_slack min fast $arguments]
            puts [format "eco:   %-5s %-20s setup SS %8s  hold SS %8s  hold FF %8s  (%s; %s)" $mode $group \
                [lindex $setup 0] [lindex $hold_slow 0] [lindex $hold_fast 0] [lindex $setup 1] [lindex $hold_fast 1]]
        }
    }
}

# Database state, to count what the ECO changed

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot {} {
    set block [ord::get_db_block]
    set placed 0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_filler $master]} {
            continue
        }
        if {[$master getType] ne "BLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
            incr placed
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    set clock_cells {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [net_signature $net]
        if {[$net getSigType] eq "CLOCK"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set clock_cells [[$iterm getInst] getName] 1
                }
            }
        }
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        dict set pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [dict create placed $placed cells $cells nets $nets clock [dict keys $clock_cells] pins $pins]
}

# Nets that are new, whose pins changed, or that reach a new or moved cell
# or a moved port
proc changed_nets {base} {
    set block [ord::get_db_block]
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $base nets $name] || [dict get $base nets $name] ne [net_signature $net]} {
            dict set changed $name 1
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {![dict exists $base cells [$inst getName]] || [dict get $base cells [$inst getName]] ne $entry} {
                dict set changed $name 1
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[dict get $base pins [$bterm getName]] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                dict set changed $name 1
            }
        }
    }
    return $changed
}

proc compare_snapshots {base final} {
    set added {}
    set removed {}
    set moved {}
    set resized {}
    set lanes_moved {}
    dict for {name entry} [dict get $final cells] {
        if {![dict exists $base cells $name]} {
            lappend added $name
            continue
        }
        set before [dict get $base cells $name]
        if {[lindex $before 0] ne [lindex $entry 0]} {
            lappend resized $name
        } elseif {$before ne $entry} {
            lappend moved $name
            if {[[[ord::get_db] findMaster [lindex $entry 0]] getType] eq "BLOCK"} {
                lappend lanes_moved $name
            }
        }
    }
    dict for {name entry} [dict get $base cells] {
        if {![dict exists $final cells $name]} {
            lappend removed $name
        }
    }
    set clock_removed {}
    set clock_changed {}
    foreach name [dict get $base clock] {
        if {![dict exists $final cells $name]} {
            lappend clock_removed $name
        } elseif {[dict get $final cells $name] ne [dict get $base cells $name]} {
            lappend clock_changed $name
        }
    }
    set clock_added {}
    foreach name [dict get $final clock] {
        if {$name ni [dict get $base clock]} {
            lappend clock_added $name
        }
    }
    return [dict create added $added removed $removed moved $moved resized $resized lanes_moved $lanes_moved \
        clock_removed $clock_removed clock_changed $clock_changed clock_added $clock_added]
}

# A copy of a SPEF with only the nets that still exist unchanged, so that
# the changed ones keep their estimates
proc spef_unchanged {source target changed} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
            dict set kept [string map {\\ ""} [$net getName]] 1
        }
    }
    set input [open $source]
    set output [open $target w]
    set dropped {}
    set skipping 0
    set in_map 0
    while {[gets $input line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$line eq "*PORTS"} {
            set in_map 0
        } elseif {$in_map && [regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            if {![dict exists $kept [string map {\\ ""} $name]]} {
                dict set dropped $index 1
            }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
            set in_map 0
            set skipping [dict exists $dropped $index]
        }
        if {!$skipping} {
            puts $output $line
        }
        if {$skipping && $line eq "*END"} {
            set skipping 0
        }
    }
    close $input
    close $output
    return [dict size $dropped]
}

proc has_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[has_loads [$iterm getNet]]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

proc dead_cells {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_filler $master] && [$master getType] ne "BLOCK" && [is_dead $inst]} {
            dict set dead [$inst getName] 1
        }
    }
    return $dead
}

# Cells whose outputs reach nothing, removed until none is left. Cells that
# were already so in the base stay.
proc sweep_dead {keep} {
    set block [ord::get_db_block]
    set work {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_filler $master] && [$master getType] ne "BLOCK"} {
            lappend work $inst
        }
    }
    set swept {}
    while {[llength $work] > 0} {
        set next {}
        foreach inst $work {
            if {[dict exists $keep [$inst getName]] || ![is_dead $inst]} {
                continue
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            lappend swept [list [$inst getName] [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {microns $value}]]
            odb::dbInst_destroy $inst
            foreach net $inputs {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend next [[$iterm getInst] getName]
                    }
                }
            }
        }
        # By name: a driver found here may go later in the same pass
        set work {}
        foreach name [lsort -unique $next] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend work $inst
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $swept
}

# ECO netlist, as written by eco/netlist.tcl

proc read_netlist {file_name} {
    set masters {}
    set pins {}
    set drivers {}
    set loads {}
    set ports {}
    set channel [open $file_name]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            port {
                lassign $line kind name direction net
                dict set ports $name [list $direction $net]
                if {$direction eq "INPUT"} {
                    dict set drivers $net [list port $name]
                } else {
                    dict lappend loads $net [list port $name]
                }
            }
            inst {
                lassign $line kind name master connections
                dict set masters $name $master
                dict set pins $name $connections
                foreach {pin direction net} $connections {
                    if {$direction eq "OUTPUT"} {
                        dict set drivers $net [list $name $pin]
                    } else {
                        dict lappend loads $net [list $name $pin]
                    }
                }
            }
        }
    }
    close $channel
    return [dict create masters $masters pins $pins drivers $drivers loads $loads ports $ports]
}

# Registers and ports that a cone ends on, in the netlist and in the database.
# Clock pins are left out, and so are the scan pins that the flow added.
proc netlist_sources {net} {
    if {[dict exists $::netlist_memo $net]} {
        return [dict get $::netlist_memo $net]
    }
    dict set ::netlist_memo $net {}
    if {![dict exists $::netlist drivers $net]} {
        set sources [list [list undriven $net]]
    } else {
        lassign [dict get $::netlist drivers $net] name pin
        if {$name eq "port"} {
            set sources [list [list port $pin]]
        } elseif {[is_register_master [dict get $::netlist masters $name]]} {
            set sources [list [list $name $pin]]
        } else {
            set sources {}
            foreach {input direction input_net} [dict get $::netlist pins $name] {
                if {$direction ne "OUTPUT"} {
                    lappend sources {*}[netlist_sources $input_net]
                }
            }
            set sources [lsort -unique $sources]
        }
    }
    dict set ::netlist_memo $net $sources
    return $sources
}

proc db_sources {net} {
    set key [$net getName]
    if {[dict exists $::db_memo $key]} {
        return [dict get $::db_memo $key]
    }
    dict set ::db_memo $key {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register_master [[$inst getMaster] getName]]} {
            lappend sources [list [$inst getName] [[$iterm getMTerm] getName]]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend sources {*}[db_sources [$input getNet]]
                }
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set ::db_memo $key $sources
    return $sources
}

proc data_pin {master pin} {
    if {$pin eq "CLK"} {
        return 0
    }
    if {[string match SDF* $master] && $pin in {SI SE}} {
        return 0
    }
    return 1
}

# New and removed registers by name, and every register pin or output port
# whose cone ends on other registers or ports than in the database. The
# flow stitches the scan outputs, so their ties in the netlist do not count.
proc compare_netlist {netlist} {
    set ::netlist $netlist
    set ::netlist_memo {}
    set ::db_memo {}
    set block [ord::get_db_block]
    set new {}
    set removed {}
    set endpoints {}
    set differences {}
    set port_differences {}
    dict for {name master} [dict get $netlist masters] {
        if {![is_register_master $master]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend new $name
        }
        foreach {pin direction net} [dict get $netlist pins $name] {
            if {$direction eq "OUTPUT" || ![data_pin $master $pin]} {
                continue
            }
            if {$inst eq "NULL"} {
                lappend endpoints [list $name $pin]
                continue
            }
            set iterm [$inst findITerm $pin]
            set db_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            set db_set [expr {$db_net eq "NULL" ? {} : [db_sources $db_net]}]
            set netlist_set [netlist_sources $net]
            if {$db_set ne $netlist_set} {
                dict set differences [list $name $pin] [list \
                    [lmap token $db_set {expr {$token in $netlist_set ? [continue] : $token}}] \
                    [lmap token $netlist_set {expr {$token in $db_set ? [continue] : $token}}]]
            }
        }
    }
    dict for {name port} [dict get $netlist ports] {
        lassign $port direction net
        if {$direction ne "OUTPUT" || [string match scan_out* $name]} {
            continue
        }
        set db_net [[$block findBTerm $name] getNet]
        set db_set [expr {$db_net eq "NULL" ? {} : [db_sources $db_net]}]
        if {$db_set ne [netlist_sources $net]} {
            lappend port_differences $name [concat $db_set [netlist_sources $net]]
        }
    }
    foreach inst [$block getInsts] {
        if {[is_register_master [[$inst getMaster] getName]] && ![dict exists $netlist masters [$inst getName]]} {
            lappend removed [$inst getName]
        }
    }
    foreach {name tokens} $port_differences {
        foreach token $tokens {
            if {[lindex $token 0] in $new || [lindex $token 0] in $removed} {
                lappend endpoints [list port $name]
                break
            }
        }
    }

    # Differences that involve no new or removed register come from the
    # fresh synthesis alone (the APB state coding, for one). They are kept as
    # they are, and the equivalence check judges them.
    set unrelated 0
    dict for {endpoint difference} $differences {
        set related 0
        foreach token [concat {*}$difference] {
            if {[lindex $token 0] in $new || [lindex $token 0] in $removed} {
                set related 1
            }
        }
        if {!$related} {
            dict unset differences $endpoint
            incr unrelated
        }
    }
    puts "eco: $unrelated register inputs differ from the database without a new or removed register in their cones; kept"

    # A kept register whose cone differs only in that a removed register
    # stands where the netlist has a new one of the same name inside its
    # block (u_event_east.ready for u_event_port.ready) keeps its logic: the
    # new register takes over the removed one's loads. Any other difference
    # rebuilds the cone.
    set substitutions {}
    dict for {endpoint difference} $differences {
        lassign $difference db_only netlist_only
        set pairs {}
        foreach token $db_only {
            lassign $token db_name pin
            set partner ""
            if {$db_name in $removed} {
                set matches {}
                foreach candidate $netlist_only {
                    lassign $candidate netlist_name netlist_pin
                    if {$netlist_name in $new && $netlist_pin eq $pin
                        && [regsub {^[^.]*\.} $netlist_name {}] eq [regsub {^[^.]*\.} $db_name {}]} {
                        lappend matches $candidate
                    }
                }
                if {[llength $matches] == 1} {
                    set partner [lindex $matches 0]
                }
            }
            if {$partner eq "" || ([dict exists $substitutions $token] && [dict get $substitutions $token] ne $partner)} {
                set pairs ""
                break
            }
            dict set pairs $token $partner
        }
        if {$pairs ne "" && [llength $db_only] == [llength $netlist_only]
            && [lsort [dict values $pairs]] eq [lsort $netlist_only]} {
            set substitutions [dict merge $substitutions $pairs]
        } else {
            lappend endpoints $endpoint
        }
    }
    return [dict create new $new removed $removed endpoints $endpoints substitutions $substitutions]
}

# Cone copy

# The scan twin of a plain flop, as the flow's scan replacement chose it
proc scan_master {inst_name name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavor]} {
        foreach pattern $::env(SCAN_EXCLUDE) {
            if {[string match $pattern $inst_name]} {
                return $name
            }
        }
        return "SDFHx${drive}_ASAP7_75t_$flavor"
    }
    return $name
}

proc unique_net_name {name} {
    set block [ord::get_db_block]
    set candidate "eco_$name"
    for {set index 1} {[$block findNet $candidate] ne "NULL"} {incr index} {
        set candidate "eco_${name}_$index"
    }
    return $candidate
}

proc db_net_for {net} {
    if {[dict exists $::net_map $net]} {
        return [dict get $::net_map $net]
    }
    set block [ord::get_db_block]
    if {![dict exists $::netlist drivers $net]} {
        error "eco: net $net of the netlist has no driver"
    }
    lassign [dict get $::netlist drivers $net] name pin
    if {$name eq "port"} {
        set db_net [[$block findBTerm $pin] getNet]
        if {$db_net eq "NULL"} {
            set db_net [odb::dbNet_create $block $pin]
            [$block findBTerm $pin] connect $db_net
        }
    } elseif {[dict exists $::copied $name]} {
        set db_net NULL
        if {[dict exists $::netlist loads $net]} {
            foreach load [dict get $::netlist loads $net] {
                lassign $load kind port
                if {$kind eq "port" && [dict exists $::port_endpoints $port]} {
                    set db_net [[$block findBTerm $port] getNet]
                }
            }
        }
        if {$db_net eq "NULL"} {
            set db_net [odb::dbNet_create $block [unique_net_name $net]]
        }
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        set db_net [$iterm getNet]
        if {$db_net eq "NULL"} {
            set db_net [odb::dbNet_create $block [unique_net_name $net]]
            $iterm connect $db_net
        }
    }
    dict set ::net_map $net $db_net
    return $db_net
}

proc cone_cells {net} {
    if {[dict exists $::cone_seen $net]} {
        return
    }
    dict set ::cone_seen $net 1
    if {![dict exists $::netlist drivers $net]} {
        return
    }
    lassign [dict get $::netlist drivers $net] name pin
    if {$name eq "port" || [is_register_master [dict get $::netlist masters $name]]} {
        return
    }
    dict set ::copied $name [list cell "eco_$name"]
    foreach {input direction input_net} [dict get $::netlist pins $name] {
        if {$direction ne "OUTPUT"} {
            cone_cells $input_net
        }
    }
}

# New registers keep their names, gates get an eco_ prefix. Each endpoint is
# then taken off its old net and put on the copy's.
proc copy_cones {netlist change} {
    set ::netlist $netlist
    set ::net_map {}
    set ::cone_seen {}
    set ::copied {}
    set ::port_endpoints {}
    set block [ord::get_db_block]
    set db [ord::get_db]

    foreach name [dict get $change new] {
        dict set ::copied $name [list register $name]
    }
    foreach endpoint [dict get $change endpoints] {
        lassign $endpoint name pin
        if {$name eq "port"} {
            dict set ::port_endpoints $pin 1
            set net [lindex [dict get $netlist ports $pin] 1]
        } else {
            set net ""
            foreach {netlist_pin direction pin_net} [dict get $netlist pins $name] {
                if {$netlist_pin eq $pin} {
                    set net $pin_net
                }
            }
        }
        cone_cells $net
    }

    # Old drivers off the ports' nets
    dict for {port unused} $::port_endpoints {
        set port_net [[$block findBTerm $port] getNet]
        if {$port_net ne "NULL"} {
            foreach iterm [$port_net getITerms] {
                $iterm disconnect
            }
        }
    }

    # Instances
    set created {}
    dict for {name entry} $::copied {
        lassign $entry kind db_name
        set master_name [dict get $netlist masters $name]
        if {$kind eq "register"} {
            set master_name [scan_master $name $master_name]
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: master $master_name of $name is not loaded"
        }
        if {[$block findInst $db_name] ne "NULL"} {
            error "eco: $db_name exists already"
        }
        odb::dbInst_create $block $master $db_name
        lappend created $db_name
    }

    # Pins, clocks excepted: they join existing leaves later
    dict for {name entry} $::copied {
        lassign $entry kind db_name
        set inst [$block findInst $db_name]
        foreach {pin direction net} [dict get $netlist pins $name] {
            if {$kind eq "register" && $pin eq "CLK"} {
                continue
            }
            [$inst findITerm $pin] connect [db_net_for $net]
        }
        if {$kind eq "register" && [$inst findITerm SE] ne "NULL"} {
            [$inst findITerm SE] connect [$block findNet scan_en]
        }
    }

    # Loads of removed registers that pass to their new partners, scan
    # inputs excepted
    set moved_loads 0
    dict for {removed_pin new_pin} [dict get $change substitutions] {
        lassign $removed_pin removed_name pin
        lassign $new_pin new_name new_pin_name
        set target ""
        foreach {netlist_pin direction net} [dict get $netlist pins $new_name] {
            if {$netlist_pin eq $new_pin_name} {
                set target [db_net_for $net]
            }
        }
        set source [[[$block findInst $removed_name] findITerm $pin] getNet]
        if {$source eq "NULL" || $target eq ""} {
            continue
        }
        foreach iterm [$source getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            $iterm disconnect
            $iterm connect $target
            incr moved_loads
        }
    }
    puts "eco: [dict size [dict get $change substitutions]] removed register outputs handed to new registers, $moved_loads loads moved"

    # Endpoints of registers kept, and ports
    foreach endpoint [dict get $change endpoints] {
        lassign $endpoint name pin
        if {$name eq "port"} {
            set net [lindex [dict get $netlist ports $pin] 1]
            set bterm [$block findBTerm $pin]
            set db_net [db_net_for $net]
            if {[$bterm getNet] ne $db_net} {
                $bterm disconnect
                $bterm connect $db_net
            }
        } elseif {![dict exists $::copied $name]} {
            foreach {netlist_pin direction net} [dict get $netlist pins $name] {
                if {$netlist_pin eq $pin} {
                    set iterm [[$block findInst $name] findITerm $pin]
                    $iterm disconnect
                    $iterm connect [db_net_for $net]
                }
            }
        }
    }
    return [dict create insts $created]
}

# Placement: each new cell at the mean of the pins that it connects to, a
# few rounds over the new cells, then legalised alone. Wide nets (reset,
# scan enable) do not pull.
proc place_new {names} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set start [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {[$die yMin] + 5 * [$block getDbUnitsPerMicron]}]]
    set new {}
    foreach name $names {
        dict set new $name 1
    }
    set position {}
    for {set round 0} {$round < 30} {incr round} {
        foreach name $names {
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set other_name [$other_inst getName]
                    if {$other_name eq $name} {
                        continue
                    }
                    if {[dict exists $new $other_name]} {
                        if {[dict exists $position $other_name]} {
                            lassign [dict get $position $other_name] x y
                            lappend xs $x
                            lappend ys $y
                        }
                    } else {
                        lassign [inst_centre $other_inst] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
                foreach bterm [$net getBTerms] {
                    lassign [bterm_centre $bterm] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] > 0} {
                dict set position $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            } elseif {![dict exists $position $name]} {
                dict set position $name $start
            }
        }
    }

    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    dict for {name point} $position {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set worst 0
    dict for {name point} $position {
        set moved [distance [inst_centre [$block findInst $name]] $point]
        set worst [expr {max($worst, $moved)}]
    }
    puts "eco: placement: [dict size $position] cells, worst move in legalisation [format %.2f [microns $worst]] um"
}

# Buffered copies: a new cell's input on a net that a buffer tree repeats
# takes the copy whose driver stands nearest
proc buffer_tree_nets {net} {
    set root $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    set nets [list $root]
    set work [list $root]
    while {[llength $work] > 0} {
        set next {}
        foreach current $work {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend nets $output
                        lappend next $output
                    }
                }
            }
        }
        set work $next
    }
    return $nets
}

proc net_source_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [bterm_centre $bterm]
    }
    return {}
}

proc pick_buffered_copies {names} {
    set block [ord::get_db_block]
    set moved 0
    foreach name $names {
        set inst [$block findInst $name]
        set point [inst_centre $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
                || [string match eco_* [$net getName]]} {
                continue
            }
            set best $net
            set best_distance 1e18
            foreach candidate [buffer_tree_nets $net] {
                set source [net_source_point $candidate]
                if {$source ne "" && [distance $source $point] < $best_distance} {
                    set best $candidate
                    set best_distance [distance $source $point]
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    puts "eco: buffered copies: $moved inputs moved to a nearer copy of their net"
}

# Clock leaves

# The clock port that a clock net comes from through buffers and
# inverters, or "gated" behind a clock gate
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return gated
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Leaves of clk without a gate that drive only the top's own registers, each
# new register on the nearest one that has room. The tree builder made
# clusters of 30; no leaf takes more than 8 new sinks, to keep its slew.
proc join_clock_leaves {names} {
    set block [ord::get_db_block]
    set limit 38
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        set usable 1
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK" || ![regexp {^(DFF|SDF)} [$master getName]]} {
                set usable 0
            }
            incr sinks
        }
        if {!$usable || $sinks == 0 || $driver eq "NULL" || [clock_source $net] ne "clk"} {
            continue
        }
        if {[catch {get_property [get_pins [$driver getName]/Y] arrival_max_rise} arrival]} {
            continue
        }
        dict set leaves [$net getName] [list $sinks [inst_centre $driver] $arrival]
    }

    # Only leaves that arrive with the nearby ones: a late leaf on the new
    # stage costs hold on its inputs and on the scan links between leaves
    set centre [inst_centre [$block findInst [lindex $names 0]]]
    set nearby {}
    dict for {leaf entry} $leaves {
        if {[distance [lindex $entry 1] $centre] < 100 * [$block getDbUnitsPerMicron]} {
            lappend nearby [lindex $entry 2]
        }
    }
    set reference [lindex [lsort -real $nearby] [expr {[llength $nearby] / 2}]]
    dict for {leaf entry} $leaves {
        if {abs([lindex $entry 2] - $reference) > 20} {
            dict unset leaves $leaf
        }
    }
    puts "eco: clock leaves within 20 ps of the nearby median arrival at SS, [format %.1f $reference] ps: [dict size $leaves]"

    set joined {}
    foreach name $names {
        set inst [$block findInst $name]
        set point [inst_centre $inst]
        set best ""
        set best_distance 1e18
        dict for {leaf entry} $leaves {
            lassign $entry sinks source arrival
            if {$sinks < $limit && [distance $source $point] < $best_distance} {
                set best $leaf
                set best_distance [distance $source $point]
            }
        }
        if {$best eq ""} {
            error "eco: no clock leaf with room for $name"
        }
        [$inst findITerm CLK] connect [$block findNet $best]
        dict set leaves $best [lreplace [dict get $leaves $best] 0 0 [expr {[lindex [dict get $leaves $best] 0] + 1}]]
        dict incr joined $best
    }
    dict for {leaf count} $joined {
        puts "eco: clock leaf $leaf: $count new registers, [lindex [dict get $leaves $leaf] 0] sinks now, [format %.1f [lindex [dict get $leaves $leaf] 2]] ps at SS"
    }
    return $joined
}

# Scan chains

# Scan inputs reached from a net through buffers, with the pin or port on
# the net itself that leads to each
proc scan_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found [list $iterm $inst]
        } elseif {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                foreach target [scan_next $output] {
                    lappend found [list $iterm [lindex $target 1]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm $bterm]
        }
    }
    return $found
}

# The top's own chains, from each scan input that reaches a flop of the top
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set targets [scan_next [$bterm getNet]]
        if {[llength $targets] != 1 || [string match *BTerm* [lindex $targets 0 1]]} {
            continue
        }
        set links [list [list [bterm_centre $bterm] [lindex $targets 0 0]]]
        set flops {}
        set current [lindex $targets 0 1]
        while {1} {
            lappend flops $current
            set targets [scan_next [[$current findITerm QN] getNet]]
            if {[llength $targets] != 1} {
                error "eco: [$current getName] leads to [llength $targets] scan inputs"
            }
            lappend links [list [inst_centre $current] [lindex $targets 0 0]]
            set current [lindex $targets 0 1]
            if {[string match *BTerm* $current]} {
                break
            }
        }
        set clock [clock_source [[[lindex $flops 0] findITerm CLK] getNet]]
        lappend chains [dict create port [$bterm getName] flops $flops links $links clock $clock end [bterm_centre $current]]
    }
    return $chains
}

proc splice_out {inst} {
    set qn [$inst findITerm QN]
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [$qn getNet] eq "NULL"} {
        return 0
    }
    set feed [$si getNet]
    foreach target [scan_next [$qn getNet]] {
        set load [lindex $target 0]
        $load disconnect
        $load connect $feed
    }
    return 1
}

# Nearest first from a point
proc nearest_walk {names point} {
    set block [ord::get_db_block]
    set order {}
    while {[llength $names] > 0} {
        set nearest 0
        set nearest_distance 1e18
        for {set index 0} {$index < [llength $names]} {incr index} {
            set candidate [inst_centre [$block findInst [lindex $names $index]]]
            if {[distance $candidate $point] < $nearest_distance} {
                set nearest $index
                set nearest_distance [distance $candidate $point]
            }
        }
        set name [lindex $names $nearest]
        lappend order $name
        set point [inst_centre [$block findInst $name]]
        set names [lreplace $names $nearest $nearest]
    }
    return $order
}

# New flops go in at the link of the chain of their clock that costs the
# least extra wire, nearest first from the link's start
proc join_scan_chain {names} {
    set block [ord::get_db_block]
    set chains [scan_chains]
    set clock [clock_source [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
    set xs {}
    set ys {}
    foreach name $names {
        lassign [inst_centre [$block findInst $name]] x y
        lappend xs $x
        lappend ys $y
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best ""
    set best_cost 1e18
    foreach chain $chains {
        if {[dict get $chain clock] ne $clock} {
            continue
        }
        set links [dict get $chain links]
        set flops [dict get $chain flops]
        for {set index 0} {$index < [llength $links]} {incr index} {
            lassign [lindex $links $index] from load
            set to [expr {$index < [llength $flops] ? [inst_centre [lindex $flops $index]] : [dict get $chain end]}]
            set cost [expr {[distance $from $centre] + [distance $centre $to] - [distance $from $to]}]
            if {$cost < $best_cost} {
                set best [list [dict get $chain port] $from $load [llength $flops]]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco: no scan chain on clock $clock"
    }
    lassign $best port from load length

    # Flops of one clock leaf follow each other, so that the chain crosses
    # between leaves, where skew threatens hold, only a few times
    set groups {}
    foreach name $names {
        dict lappend groups [[[[$block findInst $name] findITerm CLK] getNet] getName] $name
    }
    set order {}
    set point $from
    while {[dict size $groups] > 0} {
        set nearest ""
        set nearest_distance 1e18
        dict for {leaf members} $groups {
            foreach name $members {
                set candidate [inst_centre [$block findInst $name]]
                if {[distance $candidate $point] < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance [distance $candidate $point]
                }
            }
        }
        set group_order [nearest_walk [dict get $groups $nearest] $point]
        lappend order {*}$group_order
        set point [inst_centre [$block findInst [lindex $group_order end]]]
        dict unset groups $nearest
    }

    set feed [$load getNet]
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $feed
        set feed [[$inst findITerm QN] getNet]
    }
    $load disconnect
    $load connect $feed
    puts "eco: scan: [llength $order] flops join the chain of $port ($clock) after [format %.1f [microns [lindex $from 0]]], [format %.1f [microns [lindex $from 1]]] um; [expr {$length + [llength $order]}] flops now, [format %.1f [microns $best_cost]] um of extra wire"
    return $port
}

# Hold misses under the margin at either corner, worst first
proc hold_misses {margin} {
    set found {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
                dict set found $name [list $pin $slack [get_property $path startpoint]]
            }
        }
    }
    return $found
}

# Delay cells for the new logic's hold. Paths from an event input port are
# delayed on the port's net, once for all its loads; a miss that starts or
# ends at a new cell gets its cell on the failing load alone, so that the
# driver's other loads keep their timing.
proc port_hold_slack {port} {
    set worst 1e9
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -scenes $corner -from $port -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc repair_new_hold {new_cells margin delay_cell} {
    set block [ord::get_db_block]
    set inserted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match evt_* [$bterm getName]]} {
            continue
        }
        set port [get_ports [$bterm getName]]
        set point [lmap value [bterm_centre $bterm] {microns $value}]
        for {set count 0} {$count < 10 && [port_hold_slack $port] < $margin} {incr count} {
            set buffer [insert_buffer -buffer_cell $delay_cell -net [get_nets [[$bterm getNet] getName]] \
                -location $point -buffer_name eco_hold_ -net_name eco_hold_net_]
            lappend inserted [get_full_name $buffer]
        }
        puts "eco: hold: [$bterm getName] delayed by $count cells, [format %.1f [port_hold_slack $port]] ps"
    }
    for {set round 1} {$round <= 3} {incr round} {
        set loads {}
        dict for {name miss} [hold_misses $margin] {
            lassign $miss pin slack start
            if {[$block findBTerm [get_full_name $start]] ne "NULL"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set start_inst [sta::sta_to_db_inst [$start instance]]
            foreach candidate [list $inst $start_inst] {
                if {$candidate ne "NULL" && [dict exists $new_cells [$candidate getName]]} {
                    lappend loads $pin
                    break
                }
            }
        }
        if {[llength $loads] == 0} {
            break
        }
        set refused 0
        foreach pin $loads {
            set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
            # A load on a held net (behind an old hold buffer) takes no cell
            if {[catch {insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                    -buffer_name eco_hold_ -net_name eco_hold_net_ -location [lmap value $location {microns $value}]} buffer]} {
                puts "eco: hold: no cell on [get_full_name $pin]"
                incr refused
                continue
            }
            lappend inserted [get_full_name $buffer]
        }
        puts "eco: hold round $round: [expr {[llength $loads] - $refused}] loads delayed, $refused refused"
        if {$refused == [llength $loads]} {
            break
        }
    }
    return $inserted
}
