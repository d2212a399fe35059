# Functional mode
set mode func
source constraints/clocks.sdc

# test_mode is tied low on the board in normal operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/bist_enable.sdc
# The BIST enable registers are cleared outside a BIST run, so the macros work on their own ports.
set_case_analysis 0 $bist_enable_outputs

source constraints/interfaces.sdc
