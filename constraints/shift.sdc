# Scan shift mode
set mode shift
source constraints/clocks.sdc

# test_mode is high while the tester shifts; the ring clock mux then selects clk.
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
