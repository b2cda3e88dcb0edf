# ECO netlist as Tcl data: one list a line, port or instance with its pins

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib_file $::env(LIB_FILES) {
    read_liberty $lib_file
}
read_verilog $::env(TOP_ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set data [open $::env(TOP_ECO_NETLIST_DATA) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $data [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]
    }
    puts $data [list inst [$inst getName] [[$inst getMaster] getName] $pins]
}
close $data
puts "netlist: [llength [$block getInsts]] instances written to $::env(TOP_ECO_NETLIST_DATA)"
