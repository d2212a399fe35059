# TDO pad drivers, before the floorplan
#
# The TDO flops drive the TDO pad's data and enable pins directly, as synthesized, and both nets are
# kept from every repair (DR-1). Left free, the timing-driven placement buffers the data net with two
# inverters, which its estimate favours by about 8 ps, while on the extracted wires they make the
# output about 19 ps later at the slow corner.
set block [ord::get_db_block]
set tdo_pad [$block findInst u_pad_tdo]
if {$tdo_pad eq "NULL"} {
  utl::error FLW 740 "tdo_nets: no instance u_pad_tdo"
}
foreach pin {c2p c2p_en} {
  set net [[$tdo_pad findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 741 "tdo_nets: u_pad_tdo/$pin is not connected"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {[llength $drivers] != 1 || ![regexp {^u_core[./]u_tap_ctrl[./]tdo(_en)?\$} [lindex $drivers 0]]} {
    utl::error FLW 742 "tdo_nets: u_pad_tdo/$pin is driven by {$drivers}, not by a TDO flop"
  }
  set_dont_touch [get_nets [$net getName]]
  puts "tdo_nets: [lindex $drivers 0] drives u_pad_tdo/$pin directly, kept from repair"
}
