# Grid vias on V6: the M2-to-M7 stacks in the bands and between the lanes came
# out of pdngen with V6 cuts 34 nm apart, and the deck wants 45 (V6.S.1-2-3,
# 33,581 markers at sign-off). Each such via keeps its metal and gets fewer
# cuts, 46 nm apart, centred in the same enclosure. Signal wires are untouched.

set via_spacing 46
set changed 0
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V6"} {
        continue
    }
    foreach axis {X Y} count_name {Cols Rows} {
        set cut [$params get${axis}CutSize]
        set spacing [$params get${axis}CutSpacing]
        set count [$params getNumCut$count_name]
        if {$spacing >= $via_spacing || $count < 2} {
            continue
        }
        set span [expr {$count * $cut + ($count - 1) * $spacing}]
        set new_count [expr {max(1, ($span + $via_spacing) / ($cut + $via_spacing))}]
        set new_span [expr {$new_count * $cut + ($new_count - 1) * $via_spacing}]
        set grow [expr {($span - $new_span) / 2}]
        $params setNumCut$count_name $new_count
        $params set${axis}CutSpacing $via_spacing
        $params set${axis}BottomEnclosure [expr {[$params get${axis}BottomEnclosure] + $grow}]
        $params set${axis}TopEnclosure [expr {[$params get${axis}TopEnclosure] + $grow}]
        utl::info FLW 990 [format "grid vias: %s, %d cuts %d nm apart along %s become %d cuts %d nm apart" \
            [$via getName] $count $spacing $axis $new_count $via_spacing]
        incr changed
    }
    $via setViaParams $params
}
utl::info FLW 991 "grid vias: $changed via definitions respaced"
