# Constraints first, then scan flops in place of plain ones
source flow/common/checks.tcl
flow_check_sdc $::env(LANE_SDC)

source flow/common/scan_replace.tcl
