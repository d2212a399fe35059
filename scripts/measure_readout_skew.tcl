# Clock skew among the readout phase register and the 17 readout registers (DR-8)
set measure_script measure_readout_skew
source [file join [file dirname [info script]] read_routed_layout.tcl]

set limit [measure_env $measure_script MEASURE_SKEW_LIMIT_NS]
set block [ord::get_db_block]

# The 18 launching registers
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[regexp {^u_core\.u_formatter\.(ro_phase|ro_valid_q|ro_data_q\[\d+\])(\$.*)?$} $plain]} {
    lappend registers $plain
    set inst_of($plain) $inst
  }
}
set registers [lsort -dictionary $registers]
if {[llength $registers] != 18} {
  measure_fail $measure_script "found [llength $registers] readout registers, expected 18: $registers"
}

set clock_pins {}
foreach name $registers {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} {
    measure_fail $measure_script "$name has no CLK pin"
  }
  lappend clock_pins $pin
}

# Spread of the rising clk edge's arrival at the clock pins. The budget of the specification
# carries OCV on the pads alone, so the judged figure is taken without the derates of the
# constraints; the late arrivals with OCV are printed beside it.
proc arrival_spread {pins property} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival]} {
      measure_fail measure_readout_skew "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set sorted [lsort -real $arrivals]
  return [list [expr {[lindex $sorted end] - [lindex $sorted 0]}] $arrivals]
}

report_worst_slack -max > /dev/null
lassign [arrival_spread $clock_pins arrival_max_rise] derated_skew derated

unset_timing_derate
report_worst_slack -max > /dev/null
lassign [arrival_spread $clock_pins arrival_max_rise] skew arrivals

puts [format "%-50s %10s %10s  %s" "register" "arrival ns" "with OCV" "clock net"]
foreach name $registers arrival $arrivals late $derated {
  set net [[$inst_of($name) findITerm CLK] getNet]
  puts [format "%-50s %10.4f %10.4f  %s" $name $arrival $late [$net getName]]
}
puts [format "%s: late arrivals with OCV spread by %.4f ns" $measure_script $derated_skew]
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: %s skew at the %s corner %.4f ns, limit %s ns" $measure_script $verdict $corner $skew $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
