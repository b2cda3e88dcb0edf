# Scan flop replacement
#
# Every DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage, with SE
# on scan_en and SI left open for the stitch after global placement. The
# stock scan_replace does not handle this kit, and swapMaster refuses masters
# with different pin sets, so each flop is rebuilt with its own name.
# Instances that match SCAN_EXCLUDE (synchroniser stages) stay plain, and so
# do the reset synchronisers' DFFASRHQN flops, since no scan flop of the kit
# has an asynchronous reset.

proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        utl::error FLW 910 "scan: net scan_en not found"
    }

    set excluded {}
    if {[info exists ::env(SCAN_EXCLUDE)]} {
        set excluded $::env(SCAN_EXCLUDE)
    }

    set flops {}
    set kept 0
    set reset_stages 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match DFFASRHQN* $master_name]} {
            incr reset_stages
            continue
        }
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
            if {[regexp {^DFF} $master_name]} {
                utl::error FLW 911 "scan: [$inst getName] is a $master_name, which has no scan twin"
            }
            continue
        }
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {$skip} {
            incr kept
            continue
        }
        lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavor"]
    }

    set replaced 0
    foreach entry $flops {
        lassign $entry inst scan_name
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            utl::error FLW 912 "scan: master $scan_name is not loaded"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set iterm [$inst findITerm $pin]
            dict set nets $pin [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr replaced
    }

    utl::info FLW 913 "scan: $replaced flops replaced by SDFH, $kept kept as synchroniser stages, $reset_stages reset synchroniser flops kept"
    return $replaced
}

scan_replace_flops
