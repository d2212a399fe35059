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

# The TCK pad drives the TDO inverter and one small buffer, which drives the TAP tree's root. The
# pad's falling delay grows by 1.8 ns/pF at the slow corner's input slew, and the root that the tree
# builder chooses can be an sg13g2_inv_8 of 21 fF. With the buffer the pad's load does not follow the
# tree. The TAP's flops see tck about 0.1 ns later, which only their hold on tdi and tms feels, and
# the hold repair below looks after that.
set tree_loads {}
foreach iterm [[$tck_pin getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_tdo_clock_inv"} {
    lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $tree_loads] == 0} {
  utl::error FLW 733 "cts_repair: the TCK pad drives no tree root"
}
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $tree_loads \
    -location [list [expr {double([lindex [$tdo_inverter getLocation] 0]) / $dbu}] \
        [expr {double([lindex [$tdo_inverter getLocation] 1]) / $dbu}]] \
    -buffer_name tck_tree_buf -net_name tck_tree
set pad_loads {}
foreach iterm [[$tck_pin getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pad_loads [$iterm getInst]
  }
}
set tree_buffer [lsearch -inline -not -exact $pad_loads $tdo_inverter]
if {[llength $pad_loads] != 2 || [[$tree_buffer getMaster] getName] ne "sg13g2_buf_2"} {
  utl::error FLW 734 "cts_repair: the TCK pad drives [llength $pad_loads] cells, not the TDO inverter and one buffer"
}
set_dont_touch [get_cells [$tree_buffer getName]]
[[$tree_buffer findITerm X] getNet] setSigType CLOCK
puts "cts_repair: [$tree_buffer getName] at the TCK pad drives [llength $tree_loads] root pins of the TAP tree"

# Each TDO flop is put just inside the core beside the TDO pad pin that it drives, the data flop in
# the outermost row and the enable flop one row in, so that the inverter's net and the nets into the
# pad, which the floorplan's hook keeps as synthesized, stay short whatever the placer did. Slice 5's
# region fences the rows under the pad, so legalizing moves both flops into the nearest slot.
proc place_beside_pin {inst iterm rows_in} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set inset [expr {$rows_in * $height}]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $inset), [$core xMax] - $width - $inset)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $inset), [$core yMax] - $height - $inset)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set tdo_pad [$block findInst u_pad_tdo]
foreach flop $tdo_flops {
  if {[string match {*tdo_en$*} [$flop getName]]} {
    place_beside_pin $flop [$tdo_pad findITerm c2p_en] 1
  } else {
    place_beside_pin $flop [$tdo_pad findITerm c2p] 0
  }
}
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

# SRAM outputs with loads beyond 80 um get a buffer in the first free row past the halo, below the
# pin, in the strip along the macro's pin edge that the floorplan keeps out of the slice's region.
# Their limit of 64 fF is reached by about 150 um of extracted wire at the slow corner's maximum RC,
# and repair put its buffers for load where the wire ended, up to 250 um along the macro from the pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffers 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set box [[sta::sta_to_db_inst $macro] getBBox]
  # The nearest row edge below and above the macro, within its width: the halo's far side
  set row_below ""
  set row_above ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$row_box yMax] <= [$box yMin] && ($row_below eq "" || [$row_box yMax] > $row_below)} {
      set row_below [$row_box yMax]
    }
    if {[$row_box yMin] >= [$box yMax] && ($row_above eq "" || [$row_box yMin] < $row_above)} {
      set row_above [$row_box yMin]
    }
  }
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
      set row_edge $row_below
      set offset -2.0
    } else {
      set row_edge $row_above
      set offset 2.0
    }
    if {$row_edge eq ""} {
      utl::error FLW 732 "cts_repair: no row beside the pin edge of [get_full_name $macro]"
    }
    set buffer_y [expr {double($row_edge) / $dbu + $offset}]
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
