# The simulation comparison of the ECO stage (netlist_mismatches in
# eco/edit.tcl) on a given database, in a session of its own:
#   openroad -exit eco/sim_check.tcl with ECO_CHECK_ODB (an edited or final
#   database of the change order) and ECO_CHECK_NETLIST_DATA (the netlist as
#   eco/netlist.tcl writes it), and LIB_FILES as in the flow.
# Exits with an error when any register input or output port differs.
source eco/edit.tcl
foreach lib_file $::env(LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(ECO_CHECK_ODB)
set netlist [read_netlist $::env(ECO_CHECK_NETLIST_DATA)]
if {[llength [netlist_mismatches $netlist]] > 0} {
    error "sim_check: $::env(ECO_CHECK_ODB) differs from the ECO netlist"
}
puts "sim_check: $::env(ECO_CHECK_ODB) matches the ECO netlist on every pattern"
