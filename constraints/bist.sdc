# Memory BIST mode
set mode bist
source constraints/clocks.sdc

# test_mode is low during a BIST run, which is started through the TAP.
set_case_analysis 0 [get_ports test_mode]

source constraints/bist_enable.sdc
# During a run the BIST enable registers are set, so the macros take the BIST ports.
set_case_analysis 1 $bist_enable_outputs

source constraints/interfaces.sdc
