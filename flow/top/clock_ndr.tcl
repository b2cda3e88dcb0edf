# Spacing rule on the clock trunk's nets
#
# On the routed top, equal M6 spans of the trunk extracted at 6 to 28 fF
# (runs/top-clock-wires-1.rst): a span's capacitance follows the signal wires
# routed on the tracks beside it, which the estimates that balance the trunk
# do not see, and the arrivals stepped by 20 to 60 ps between the strip's
# halves. A rule that keeps the track on each side of a trunk wire free
# (spacing TOP_CLOCK_NDR_SPACING times the layer's, M4 to M7) takes most of
# that coupling off. The register leaves' nets, short and low, keep the
# default rule. The layers' width tables allow no double width on M6 and M7.

set block [ord::get_db_block]
if {[$block findInst clock_root] ne "NULL" && [info exists ::env(TOP_CLOCK_NDR_SPACING)]
    && $::env(TOP_CLOCK_NDR_SPACING) > 1} {
    set rule TOP_CLOCK_TRUNK
    if {[$block findNonDefaultRule $rule] eq "NULL"} {
        create_ndr -name $rule -spacing [list M4:M7 "*$::env(TOP_CLOCK_NDR_SPACING)"]
    }
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clock_* $name] || [string match clock_leaf_* $name]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        assign_ndr -ndr $rule -net [$net getName]
        incr count
    }
    assign_ndr -ndr $rule -net [[[$block findBTerm clk] getNet] getName]
    utl::info FLW 995 "clock trunk: spacing rule $rule (x$::env(TOP_CLOCK_NDR_SPACING), M4 to M7) on [expr {$count + 1}] nets"
}
