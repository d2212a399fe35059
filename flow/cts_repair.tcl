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

# TDO flops on a branch of their own from the TCK pad
#
# TDO is launched on the falling edge of TCK and its budget counts from the TCK pad (DR-1). Through
# the balanced TAP tree the two flops see the edge about 0.7 ns after the pad, so one inverter
# beside the TCK pad's core pin clocks both of them, and the inverters that the tree fed are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tck_pin [[$block findInst u_pad_tck] findITerm p2c]
set tdo_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_tap_ctrl[./]tdo(_en)?\$} [$inst getName]]} {
    lappend tdo_flops $inst
  }
}
if {[llength $tdo_flops] != 2} {
  utl::error FLW 730 "cts_repair: found [llength $tdo_flops] TDO flops, expected 2"
}
set tdo_inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] u_tdo_clock_inv]
set tdo_clock [odb::dbNet_create $block tdo_clock]
$tdo_clock setSigType CLOCK
[$tdo_inverter findITerm A] connect [$tck_pin getNet]
[$tdo_inverter findITerm Y] connect $tdo_clock
foreach flop $tdo_flops {
  set old_net [[$flop findITerm CLK] getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  if {[[$old_driver getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}} {
    utl::error FLW 731 "cts_repair: [$flop getName] is clocked by [[$old_driver getMaster] getName], not an inverter"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $tdo_clock
  # Drop the inverter and any tree buffers left without loads above it
  while {[llength [$old_net getITerms]] == 1 && [$old_net getBTerms] eq ""} {
    set input [$old_driver findITerm A]
    set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} {
      break
    }
    set old_net $upper
    set old_driver [[$old_net getFirstOutput] getInst]
    if {![string match clkbuf* [$old_driver getName]]} {
      break
    }
  }
}
lassign [$tck_pin getAvgXY] ok pin_x pin_y
set core [$block getCoreArea]
set margin [expr {5 * $dbu}]
$tdo_inverter setLocation [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
$tdo_inverter setPlacementStatus PLACED
set_dont_touch [get_cells u_tdo_clock_inv]
puts "cts_repair: u_tdo_clock_inv at the TCK pad clocks [llength $tdo_flops] TDO flops"
estimate_parasitics -placement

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

# SRAM outputs with loads beyond 80 um get a buffer in the free rows along the macro's pin edge. Their
# limit of 64 fF is reached by about 150 um of extracted wire at the slow corner's maximum RC, and
# repair put its buffers for load where the wire ended, up to 250 um along the macro from the pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffers 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set box [[sta::sta_to_db_inst $macro] getBBox]
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set reach 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
      set reach [expr {max($reach, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
    }
    if {$reach < 80 * $dbu} {
      continue
    }
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set buffer_y [expr {double([$box yMin]) / $dbu - 7.5}]
    } else {
      set buffer_y [expr {double([$box yMax]) / $dbu + 7.5}]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double($pin_x) / $dbu}] $buffer_y] -buffer_name sram_out_buf -net_name sram_out]
    set_dont_touch $buffer
    incr sram_buffers
  }
}
puts "cts_repair: $sram_buffers SRAM outputs buffered beside their pins"
detailed_placement

# Slew and load are repaired with a fifth in hand, because the SRAM pins' limits (64 fF out,
# 0.6 ns in) are tight and extracted wires came out above the placement estimate
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement
check_placement

report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
