# OpenRCX extraction of a database in a session of its own, for the lane's
# ECO stage: EXTRACT_ODB in, EXTRACT_SPEF out. Extracting changes the
# database's wires (run signoff-all-7: a database written after an
# in-session extraction read 10,704 violations in sign-off's routing check,
# the same one written before it none), so the stage never writes a
# database that it has extracted.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
