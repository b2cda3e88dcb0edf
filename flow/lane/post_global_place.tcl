# Scan chains by location, then every endpoint constrained
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
flow_check_constrained
