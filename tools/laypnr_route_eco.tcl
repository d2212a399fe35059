# laypnr repair on the routed wires: 5_3_fillcell.odb in, 5_route.odb out
#
# The repairs before routing work on estimated wires. This stage repairs limits and timing on
# extracted parasitics, routing again after each change and undoing rounds that lose. Sign-off reads
# the slow corner with 12% more capacitance than the kit's rules give and the fast corner with 12%
# less, so the stage extracts with run-time copies of the rules scaled the same way (flow/rc_rules.py):
# the larger for the tree, setup, slew and load, the smaller for hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
set max_rc [list -ext_model_file $::env(RCX_RULES_MAX)]
set min_rc [list -ext_model_file $::env(RCX_RULES_MIN)]

remove_fillers

# Clock-pin slew is held to 0.15 ns at the typical corner by sign-off; the slow corner is aimed at 0.2.
repair_clock_tree -max_slew 0.2 -rounds 2 -route_args $route_args -extract_args $max_rc

# Slew and load keep 12% in hand and setup 0.07 ns, so that 10% and 0.05 ns stand at sign-off after
# the last routing. One round each: a third round in one call stopped with an internal error of the
# repair (log excerpt in tools/README.rst).
repair_routed_timing -rounds 1 -skip_hold -setup_margin 0.07 -extract_args $max_rc \
    -route_args $route_args -design_args {-slew_margin 12 -cap_margin 12}
repair_routed_timing -rounds 1 -skip_design -hold_margin 0.03 -extract_args $min_rc -route_args $route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

# Figures on the larger rules, for the run record
extract_parasitics {*}$max_rc
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
