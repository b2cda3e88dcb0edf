# The top's own scan chains, one for each clock, numbered after the lanes' chains
set lanes [llength [get_cells -filter "ref_name == pme_lane" *]]
set ::env(SCAN_CHAIN_FIRST) [expr {2 * $lanes}]
source flow/common/scan_stitch.tcl
