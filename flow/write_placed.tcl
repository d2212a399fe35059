# Placed layout and netlist, for pictures, the equivalence check and early sign-off
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
