# Scan flops in place of the plain ones, after the floorplan and before the power grid
set block [ord::get_db_block]
set db [ord::get_db]

# Plain flop to scan flop of the same drive
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Flops kept out of the chains: the TAP runs on tck in every mode, and the
# readout output registers sit on one clock leaf beside their pads.
set excluded_patterns {
  tap      {u_core[./]u_tap_(ctrl|regs)[./]}
  readout  {u_core[./]u_formatter[./](ro_data_q|ro_valid_q|ro_phase)\M}
}

# Candidates
set candidates {}
set excluded [dict create tap 0 readout 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  set name [$inst getName]
  set reason ""
  foreach {key pattern} $excluded_patterns {
    if {[regexp $pattern $name]} {
      set reason $key
      break
    }
  }
  if {$reason ne ""} {
    dict incr excluded $reason
    continue
  }
  lappend candidates $inst
}

# Shared low ties for SCE and SCD, a few flops each, so that the design keeps its
# function and no net gets a fanout the placer must spread. Stitching removes them.
set tie_master [$db findMaster sg13g2_tielo]
set flops_per_tie 4
set tie_count 0
set tie_net NULL
set swap_count 0

# Swap, keeping name, connections, place and placement group
set swapped [dict create]
foreach inst $candidates {
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  set group [$inst getGroup]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  if {$module ne "NULL"} {
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_inst [odb::dbInst_create $block $scan_master $name]
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  if {$swap_count % $flops_per_tie == 0} {
    set tie [odb::dbInst_create $block $tie_master u_scan_tie_$tie_count]
    set tie_net [odb::dbNet_create $block scan_tie_$tie_count]
    [$tie findITerm L_LO] connect $tie_net
    if {$group ne "NULL"} {
      $group addInst $tie
    }
    incr tie_count
  }
  [$scan_inst findITerm SCE] connect $tie_net
  [$scan_inst findITerm SCD] connect $tie_net
  dict lappend swapped [$scan_master getName] $name
  incr swap_count
}

# Report
puts "scan_replace: $swap_count flops swapped, $tie_count tie cells"
dict for {master names} $swapped {
  puts [format "scan_replace:   %-18s %6d" $master [llength $names]]
}
dict for {reason count} $excluded {
  puts [format "scan_replace:   excluded %-9s %6d" $reason $count]
}
if {$swap_count == 0} {
  utl::error FLW 701 "scan_replace: no flop was swapped"
}
