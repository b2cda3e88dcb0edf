# Clock tree preparation

# Clock wires are routed on M5 and above, whose resistance is about a third
# of the platform's default clock estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the seven SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set ::lane_sram_clocks {}
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 960 "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        lappend clock_pins [[$iterm getMTerm] getName]
        $iterm disconnect
        incr pins
    }
    lappend ::lane_sram_clocks [list $inst $clock_pins]
}
utl::info FLW 961 "clock tree: $pins clock pins of [llength $::lane_sram_clocks] SRAMs held off the tree"
