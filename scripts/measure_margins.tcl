# Setup, recovery, clock-gating, slew and load margins of the routed chip in one mode, at one corner, on sign-off's extraction
set measure_script measure_margins
source [file join [file dirname [info script]] read_routed_layout.tcl]
set_propagated_clock [all_clocks]

set mode [measure_env $measure_script MEASURE_MODE]
set setup_target [measure_env $measure_script MEASURE_SETUP_MARGIN_NS]
set limit_target [measure_env $measure_script MEASURE_LIMIT_MARGIN_PCT]
set excluded [measure_env $measure_script MEASURE_EXCLUDED_CELLS]
set failures {}

# Core clock, one figure a group. Unsorted, find_timing_paths lists the asynchronous group first,
# so its first path is a recovery check. The kit's clock gates are integrated cells whose enable
# checks are setup arcs in the clk group; the "gated clock" group holds only the checks that the
# timer infers on plain gates.
proc group_paths {group args} {
  if {[lsearch -exact [sta::path_group_names] $group] < 0} {
    return {}
  }
  return [find_timing_paths -path_delay max -path_group [list $group] -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc endpoint_clock {path} {
  if {[catch {get_name [get_property $path endpoint_clock]} name]} {
    return ""
  }
  return $name
}

# Slack, endpoint and role of the first path captured by clk with one of the roles, skipping the
# pins named. Each search frees the paths of the one before, so only these values are kept.
proc worst_path {paths roles {skipped {}}} {
  foreach path $paths {
    if {[endpoint_clock $path] ne "clk" || [lsearch -exact $roles [$path check_role]] < 0} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $skipped $endpoint]} {
      return [list [get_property $path slack] $endpoint [$path check_role]]
    }
  }
  return {}
}

set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] \
    -filter "lib_pin_name == GATE || lib_pin_name == SCE"]
set gate_names {}
foreach pin $gate_pins {
  dict set gate_names [get_full_name $pin] 1
}

set group_worst [dict create]
set data_count [expr {[dict size $gate_names] + [llength [all_outputs]] + 1}]
dict set group_worst "data setup" [worst_path [group_paths clk -group_path_count $data_count] {setup {latch setup}} $gate_names]
dict set group_worst "recovery" [worst_path [group_paths asynchronous -to [get_clocks clk]] recovery]

# Integrated gates, then any check that the timer infers on a plain gate
set gating {}
if {[llength $gate_pins] > 0} {
  set gating [worst_path [find_timing_paths -path_delay max -to $gate_pins -group_path_count [llength $gate_pins] \
      -endpoint_path_count 1 -sort_by_slack] setup]
}
foreach path [group_paths "gated clock" -to [get_clocks clk]] {
  if {[endpoint_clock $path] ne "clk" || ![$path is_gated_clock]} {
    continue
  }
  set slack [get_property $path slack]
  if {$gating eq "" || $slack < [lindex $gating 0]} {
    set gating [list $slack [get_full_name [get_property $path endpoint]] [$path check_role]]
  }
  break
}
dict set group_worst "clock gating" $gating

dict for {group figure} $group_worst {
  if {[llength $figure] == 0} {
    puts "$measure_script: no $group path ends on clk in $mode"
    lappend failures "no $group path on clk"
    continue
  }
  lassign $figure slack endpoint role
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "$measure_script: $group on clk in $mode has no slack that can be read ($slack)"
    lappend failures "$group slack unreadable"
    continue
  }
  puts [format "%s: %s on clk in %s at %s: worst %.3f ns at %s (%s)" \
      $measure_script $group $mode $corner $slack $endpoint $role]
  if {$slack < $setup_target} {
    lappend failures [format "%s %.3f ns, under %.3f" $group $slack $setup_target]
  }
}

# Every group on clk, ports and bounded crossings included
set short [llength [find_timing_paths -path_delay max -to [get_clocks clk] -slack_max $setup_target \
    -group_path_count 100000 -endpoint_path_count 1]]
puts [format "%s: every group on clk in %s at %s: %d endpoints under %.3f ns" \
    $measure_script $mode $corner $short $setup_target]
if {$short > 0} {
  lappend failures [format "%d endpoints on clk under %.3f ns" $short $setup_target]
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
