# Timing repair behind the clock tree
#
# The mode's constraints are read again once the tree stands, with clocks propagated, and only
# then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift the ring registers take clk through the ring clock mux, which reaches them up to 0.1 ns
# later than ring_clk does in the functional mode that repair works in. ring_in is held 0.15 ns
# earlier here, for the flow alone, so that its hold also stands in shift.
set_input_delay -clock ring_clk -min -0.15 [get_ports ring_in]

# Hold into the SRAMs is kept 0.1 ns in hand beyond the flow's margin, because their read and write
# pins sit at the end of long channels whose extracted wires come out faster than the estimate.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name =~ *_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins

# The scan enable tree is kept as stitched. Its nets are constant in the functional mode that
# repair works in, so repair would shrink and rebuffer it for area, and it then breaks the slew
# limits of the scan flops in shift.
set scan_enable_buffers [get_cells u_scan_enable_buf_*]
set_dont_touch $scan_enable_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $scan_enable_buffers]]

# The hold delay of the scan-in and scan enable paths is kept for the same reason
set_dont_touch [get_cells {u_scan_in_delay_* u_scan_enable_delay_*}]

# Slew and load are repaired with a fifth in hand, because the SRAM pins' limits (64 fF out,
# 0.6 ns in) are tight and extracted wires came out above the placement estimate
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement
check_placement

report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
