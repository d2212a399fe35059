# SPEF of the routed database at one RC corner
read_db $::env(HANDOFF_ODB)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
