# Static IR drop of the lane, standing in for sign-off's ir check (openroad)
#
# Run as: IR_ODB=FILE IR_POWER=instances.tsv [IR_MAX=0.8] openroad -exit -no_splash checks/lane_ir.tcl
# IR_POWER is the instance power table that sign-off's power step writes
# (instance, cell, internal, switching, leakage, total in W). The step stops
# before its drop analysis when a macro_mw entry is 0.0, so the table is read
# here and the specification's SRAM adders go on top.

proc stop {message} {
    puts "IR FAIL: $message"
    exit 1
}

foreach name {IR_ODB IR_POWER} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "$name is not set or names no file"
    }
}
set maximum [expr {[info exists ::env(IR_MAX)] ? $::env(IR_MAX) : 0.8}]
set volts 0.7

# The 256x128 bank's view gives its power at one read a cycle; the
# specification adds 1.2 mW to reach its 4 mW. The register files' views
# already exceed their assumed figure.
set adders [dict create fakeram_256x128 1.2e-3]

if {[catch {read_db $::env(IR_ODB)} message]} {
    stop "read_db: $message"
}
set block [ord::get_db_block]

# Sheet and via resistance of the extraction rules, ohm
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# Instance power
set channel [open $::env(IR_POWER)]
gets $channel header
if {[lindex [split $header \t] 5] ne "total_w"} {
    stop "$::env(IR_POWER) has no total_w column"
}
set power [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        stop "unparsed line in $::env(IR_POWER): $line"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $channel

set total 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $power $name]} {
        if {![string match {FILLER*} $name] && ![string match {TAP*} $name] && ![string match {PHY_*} $name]} {
            incr missing
        }
        continue
    }
    set watts [dict get $power $name]
    if {[dict exists $adders $master]} {
        set watts [expr {$watts + [dict get $adders $master]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
if {$missing > 0} {
    stop "$missing placed cells of the layout have no power in $::env(IR_POWER)"
}
puts [format "IR power %.2f mW" [expr {$total * 1e3}]]

# Each rail is fed at the lane's M6 supply pins
set worst 0.0
foreach {net level} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $level
}
foreach net {VDD VSS} {
    set file [file join [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "."}] $net.voltage.csv]
    if {[catch {analyze_power_grid -net $net -source_type FULL -voltage_file $file} message]} {
        stop "analyze_power_grid $net: $message"
    }
    set drop 0.0
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        set voltage [lindex [split $line ,] 5]
        set here [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$here > $drop} {
            set drop $here
        }
    }
    close $channel
    set percent [expr {100.0 * $drop / $volts}]
    puts [format "IR %s worst drop %.2f mV, %.2f%%" $net [expr {$drop * 1e3}] $percent]
    set worst [expr {max($worst, $percent)}]
}

if {$worst > $maximum} {
    stop [format "worst drop %.2f%% over %.2f%%" $worst $maximum]
}
puts [format "IR PASS: worst drop %.2f%%, at most %.2f%%" $worst $maximum]
