# Timing and area after global placement, slow corner first
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_design_area
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
}
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group clk -fields {fanout capacitance slew} -digits 3
