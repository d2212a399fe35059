# LEF abstract of the die, with the bond pads as its pins
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
