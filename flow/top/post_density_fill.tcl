# After the fill step: respaced grid vias, written over the step's copy of the route

source flow/top/grid_vias.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
