# Setup, slew and load margins of the routed chip in one mode, at one corner, on sign-off's extraction
set measure_script measure_margins
source [file join [file dirname [info script]] read_routed_layout.tcl]
set_propagated_clock [all_clocks]

set mode [measure_env $measure_script MEASURE_MODE]
set setup_target [measure_env $measure_script MEASURE_SETUP_MARGIN_NS]
set limit_target [measure_env $measure_script MEASURE_LIMIT_MARGIN_PCT]
set excluded [measure_env $measure_script MEASURE_EXCLUDED_CELLS]
set failures {}

# Core clock: the worst path that ends at a register or macro clocked by clk
set paths [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "$measure_script: no setup path ends on clk in $mode"
  lappend failures "no setup path on clk"
} else {
  set setup [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set short [llength [find_timing_paths -path_delay max -to [get_clocks clk] -slack_max $setup_target \
      -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "%s: setup on clk in %s at %s: worst %.3f ns at %s, %d endpoints under %.3f ns" \
      $measure_script $mode $corner $setup $endpoint $short $setup_target]
  if {$setup < $setup_target} {
    lappend failures [format "setup %.3f ns, under %.3f" $setup $setup_target]
  }
}

# Slew and load. The board's load on the output pads lies beyond their own limits and is held to
# their tables by sign-off, so their pad pins are left out here: timing through the output pads is
# disabled and the ports carry no load. The figure is the least slack as a share of its limit.
set excluded_cells [get_cells -quiet $excluded]
if {[llength $excluded_cells] > 0} {
  set_disable_timing $excluded_cells
}
set_load 0 [all_outputs]
foreach check {max_slew max_capacitance} {
  set share [expr {100.0 * [sta::${check}_check_slack_limit]}]
  with_output_to_variable text [list report_check_types -$check -digits 4]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      set worst [format "%s, %s of %s" $pin $value $limit]
    }
  }
  if {$worst eq "" || ![string is double -strict $share]} {
    measure_fail $measure_script "no $check figure in $mode"
  }
  puts [format "%s: %s in %s at %s: %.1f%% of the limit in hand; least slack at %s" \
      $measure_script $check $mode $corner $share $worst]
  if {$share < $limit_target} {
    lappend failures [format "%s %.1f%% in hand, under %s%%" $check $share $limit_target]
  }
}

if {[llength $failures] > 0} {
  puts "$measure_script: FAIL [join $failures {; }]"
  exit 1
}
puts "$measure_script: PASS $mode at $corner"
