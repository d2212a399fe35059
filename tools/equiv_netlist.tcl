# Netlist of a laypnr database for eqcheck, without bond pads, pad corners and pad fillers
read_db $::env(EQUIV_DB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(EQUIV_NETLIST)
