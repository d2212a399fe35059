# laypnr repair on the routed wires: 5_3_fillcell.odb in, 5_route.odb out
#
# The repairs before routing work on estimated wires. On the extracted ones a few SRAM address
# pins behind hold delay cells broke their slew limit, and a few clock leaves placed away from
# their registers broke the clock-pin slew. This stage evens the tree out and repairs limits and
# timing on extracted parasitics, routing again after each change and undoing rounds that lose.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]

remove_fillers

# Clock-pin slew is held to 0.15 ns at the typical corner by sign-off; the slow corner is aimed at 0.2.
repair_clock_tree -max_slew 0.2 -rounds 2 -route_args $route_args -extract_args $extract_args

# Sign-off reads the slow corner with the maximum RC, about 11% above the nominal that this
# extraction gives, so limits keep a fifth in hand and setup 0.05 ns. One round only: a third
# round stopped with an internal error of the repair (log excerpt in tools/README.rst).
repair_routed_timing -rounds 1 -setup_margin 0.05 -hold_margin 0.03 -extract_args $extract_args \
    -route_args $route_args -design_args {-slew_margin 20 -cap_margin 20}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
