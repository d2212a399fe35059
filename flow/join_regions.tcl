# Repair buffers into the regions of the cells they serve, before legalization
#
# Buffers that timing-driven placement and repair add belong to no region, so the regions' fences
# keep them out and legalization pushes them into the slots between region pieces. A net inside a
# slice then detours through the slots. A buffer or inverter whose every neighbour lies in one
# region, not counting other free buffers, joins that region; repeated passes take whole trees.
set block [ord::get_db_block]

proc region_neighbours {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set group [$other_inst getGroup]
      if {$group eq "NULL"} {
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$other_inst getMaster] getName]]} {
          return {}
        }
        continue
      }
      lappend groups [$group getName]
    }
  }
  return [lsort -unique $groups]
}

set free {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    lappend free $inst
  }
}

set joined 0
set pass 0
set changed 1
while {$changed && $pass < 20} {
  set changed 0
  incr pass
  set still_free {}
  foreach inst $free {
    set groups [region_neighbours $inst]
    if {[llength $groups] == 1} {
      [$block findGroup [lindex $groups 0]] addInst $inst
      incr joined
      set changed 1
    } else {
      lappend still_free $inst
    }
  }
  set free $still_free
}
puts "join_regions: $joined buffers joined regions in $pass passes, [llength $free] stay free"
