# Threshold voltage mix of a placed database or a netlist (openroad)
#
# Run as: VT_INPUT=FILE [VT_TOP=MODULE] [VT_LEFS="..."] openroad -exit -no_splash checks/vt_mix.tcl
# A netlist is read with the kit's cell LEFs, its macro LEFs and VT_LEFS (a
# hardened block's abstract, for a top netlist).

# The specification's limit on SLVT cells, as a share of the counted cells
set slvt_limit 32.0

if {![info exists ::env(VT_INPUT)] || ![file exists $::env(VT_INPUT)]} {
    utl::error CHK 1 "vt: VT_INPUT is not set or names no file"
}
set input $::env(VT_INPUT)

if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef $lef_dir/fake*.lef] {
        read_lef $lef
    }
    if {[info exists ::env(VT_LEFS)]} {
        foreach lef $::env(VT_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $input
    if {[info exists ::env(VT_TOP)]} {
        link_design $::env(VT_TOP)
    } else {
        set first [exec grep -m 1 -E {^module } $input]
        regexp {^module\s+\\?([A-Za-z0-9_$]+)} $first -> top
        link_design $top
    }
}

# Count by the name suffix; macros, blocks and physical cells stay out
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set excluded 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        incr excluded
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        utl::error CHK 2 "vt: [$inst getName] is a $name, which has no threshold flavour"
    }
    dict incr counts $flavour
}

set total 0
dict for {flavour count} $counts {
    incr total $count
}
if {$total == 0} {
    utl::error CHK 3 "vt: no standard cells in $input"
}

puts "Vt mix of $input"
foreach {flavour label} {R RVT L LVT SL SLVT SRAM SRAM} {
    set count [dict get $counts $flavour]
    puts [format "  %-5s %7d  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "  %-5s %7d  (%d macros, blocks, fill, tap and decap cells not counted)" total $total $excluded]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit} {
    puts [format "VT FAIL: SLVT is %.1f%% of the cells, over the limit of %.0f%%" $share $slvt_limit]
    exit 1
}
puts [format "VT PASS: SLVT is %.1f%% of the cells, within %.0f%%" $share $slvt_limit]
