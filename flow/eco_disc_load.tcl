# Discriminator load ECO on the routed database: the 36 discriminator nets get the routing that
# flow/disc_load.py plans (their runs along the gap and the combs that load the short nets), and
# nothing else changes. Environment:
#   ECO_START    routed database to start from
#   ECO_ROUTING  routing file of flow/disc_load.py plan
#   ECO_RULES    extraction rules
#   ECO_WORK     folder for the extracted discriminator nets (routed.spef without combs, loaded.spef with)
#   ECO_ODB      database to write (optional)

proc eco_fail {message} {
  puts "eco_disc_load: FAIL $message"
  exit 1
}

foreach name {ECO_START ECO_ROUTING ECO_RULES ECO_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
foreach name {ECO_START ECO_ROUTING ECO_RULES} {
  if {![file exists $::env($name)]} {
    eco_fail "$name names $::env($name), which does not exist"
  }
}
file mkdir $::env(ECO_WORK)

read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The routing file: "NET name ..." opens a net, "COMB" starts its load wires, and each other line
# is a DEF routing statement. "SHIELD net" starts the shield walls of that supply net, as boxes
# (SWIRE layer x1 y1 x2 y2) and vias (SVIA name x y).
set routing [dict create]
set order {}
set shield_net ""
set shields {}
set handle [open $::env(ECO_ROUTING)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "NET"} {
    set net_name [lindex $words 1]
    lappend order $net_name
    dict set routing $net_name,route {}
    dict set routing $net_name,comb {}
    set part route
  } elseif {[lindex $words 0] eq "COMB"} {
    set part comb
  } elseif {[lindex $words 0] eq "SHIELD"} {
    set shield_net [lindex $words 1]
    set part shield
  } elseif {[lindex $words 0] in {SWIRE SVIA} && $part eq "shield"} {
    lappend shields $words
  } elseif {[lindex $words 0] eq "NEW" && $part ne "shield"} {
    dict lappend routing $net_name,$part $words
  } else {
    eco_fail "unread line in $::env(ECO_ROUTING): $line"
  }
}
close $handle
if {[llength $order] != 36} {
  eco_fail "$::env(ECO_ROUTING) holds [llength $order] nets, not 36"
}

# One DEF statement into the wire encoder: a path of points, a via at one point, or a rectangle
proc encode_statement {encoder words} {
  set layer_name [lindex $words 1]
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL" || $layer eq ""} {
    eco_fail "no layer $layer_name"
  }
  $encoder newPath $layer ROUTED
  set x 0
  set y 0
  set index 2
  set count [llength $words]
  while {$index < $count} {
    set word [lindex $words $index]
    if {$word eq "TAPER"} {
      incr index
    } elseif {$word eq "("} {
      set px [lindex $words [expr {$index + 1}]]
      set py [lindex $words [expr {$index + 2}]]
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      $encoder addPoint $x $y
      incr index 4
    } elseif {$word eq "RECT"} {
      $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } else {
      set via [$::tech findVia $word]
      if {$via eq "NULL" || $via eq ""} {
        eco_fail "no via $word"
      }
      $encoder addTechVia $via
      incr index
    }
  }
}

proc write_routing {parts} {
  foreach net_name $::order {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
      eco_fail "no net $net_name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach part $parts {
      foreach words [dict get $::routing $net_name,$part] {
        encode_statement $encoder $words
      }
    }
    $encoder end
  }
}

proc extract_discriminators {file} {
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set nets {}
  foreach net_name $::order {
    lappend nets [get_nets $net_name]
  }
  write_spef -nets $nets $file
}

# Shield walls go in first, so that both extractions see them
if {$shield_net ne ""} {
  set net [$block findNet $shield_net]
  if {$net eq "NULL" || $net eq ""} {
    eco_fail "no supply net $shield_net"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach words $shields {
    if {[lindex $words 0] eq "SWIRE"} {
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL" || $layer eq ""} {
        eco_fail "no layer [lindex $words 1]"
      }
      odb::dbSBox_create $swire $layer {*}[lrange $words 2 5] STRIPE
    } else {
      set via [$tech findVia [lindex $words 1]]
      if {$via eq "NULL" || $via eq ""} {
        eco_fail "no via [lindex $words 1]"
      }
      odb::dbSBox_create $swire $via {*}[lrange $words 2 3] STRIPE
    }
  }
  puts "eco_disc_load: [llength $shields] shield shapes on $shield_net"
}

# The runs alone, then with the combs, each extracted
write_routing {route}
extract_discriminators [file join $::env(ECO_WORK) routed.spef]
write_routing {route comb}
extract_discriminators [file join $::env(ECO_WORK) loaded.spef]

set added 0
foreach net_name $order {
  incr added [llength [dict get $routing $net_name,comb]]
}
puts "eco_disc_load: [llength $order] nets rerouted, $added comb wires"
if {[info exists ::env(ECO_ODB)] && $::env(ECO_ODB) ne ""} {
  write_db $::env(ECO_ODB)
  puts "eco_disc_load: wrote $::env(ECO_ODB)"
}
