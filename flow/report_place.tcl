# Timing and area after placement in one mode (MODE, func unless set), slow corner first
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode $mode"
report_design_area
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
}
report_tns -max -digits 3

# Worst endpoint of each group, then the worst endpoints and paths of the core clock and the reset
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group clk -group_path_count 15 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3
report_checks -path_delay max -corner slow -path_group asynchronous -fields {fanout capacitance slew} -digits 3
