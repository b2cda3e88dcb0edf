# Lane row and bands, then scan flops in place of plain ones
source flow/common/checks.tcl
flow_check_sdc $::env(TOP_SDC)

source flow/top/floorplan.tcl
source flow/common/scan_replace.tcl
