# Every supply pin on the grid
source flow/common/checks.tcl
flow_check_supplies {VDD VSS} 1
