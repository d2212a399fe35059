# laypnr settings for global placement, sourced by the flow before it starts
# Left free, placement and repair drop inverters of the netlist and rebuild logic from nets nearby,
# so that one slice's inverter serves the watermark compare of others across the die. Logic is
# kept as synthesized.
set_opt_config -keep_logic 1
