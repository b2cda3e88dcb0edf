# pme_top, functional mode: read after pme_top.func.sdc at sign-off

# The scan enable is 0 in functional mode. The flow leaves it free so that shift
# paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
