# Slew and load once more after the last hold repair, on the global routes. Its delay cells sit
# right at the SRAM address pins, and their slow edges broke the pins' 0.6 ns limit.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
