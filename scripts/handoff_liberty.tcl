# Liberty of the chip's pins at one corner and in one mode, from the routed database and its SPEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Library names of each corner
array set cells {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m40C
}
array set pads {
    slow slow_1p08V_3p0V_125C
    typ typ_1p2V_3p3V_25C
    fast fast_1p32V_3p6V_m40C
}
array set memories {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m55C
}

read_db $::env(HANDOFF_ODB)
read_liberty $platform/sg13g2_stdcell_$cells($corner).lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads($corner).lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memories($corner).lib
}
read_liberty corner/tdc_corner_$corner.lib

# The board's driver is left out of the model: write_timing_model would add its delay to every
# arc from an input, and the user's own driver stands in its place.
rename set_driving_cell set_driving_cell_board
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name katydid_${mode}_$corner -cell_name katydid_top $::env(HANDOFF_LIB)
