# Clock tree preparation

# Clock wires are routed on M5 and above, whose resistance is about a third of the
# platform's default clock estimate.
set_wire_rc -clock -layer M5

# The tree builder puts the lanes on a macro tree of their own, which it does not
# balance: the end lanes were clocked 190 ps after the centre ones. Their clock pins
# are taken off the net here and hung on the register tree once it is built, each
# by the insertion delay of the lane's timing view.
set ::top_lane_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pme_lane"} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 972 "clock tree: [$inst getName]/clk is not connected"
    }
    $iterm disconnect
    lappend ::top_lane_clocks $inst
}
utl::info FLW 973 "clock tree: [llength $::top_lane_clocks] lane clock pins held off the tree"
