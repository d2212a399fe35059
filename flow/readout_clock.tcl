# Readout registers on a clock branch of their own, ahead of the tree
#
# The phase register and the 17 readout output registers must see the clock within 0.15 ns of
# each other (DR-8). Left to the tree builder they fall on leaves of different branches, and one
# placement put 0.27 ns between them. Three buffers beside them, six registers each, make them
# sinks of one small branch; the tree builder balances the branch as a whole against the rest.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

set readout {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_formatter[./](ro_data_q|ro_valid_q|ro_phase)\M} [$inst getName]]} {
    lappend readout $inst
  }
}
if {[llength $readout] != 18} {
  utl::error FLW 720 "readout_clock: found [llength $readout] readout registers, expected 18"
}

# Groups of six along the pad edge, so that each buffer serves neighbours
set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $readout]

set clock_net [[[lindex $ordered 0] findITerm CLK] getNet]
for {set group 0} {$group < 3} {incr group} {
  set members [lrange $ordered [expr {6 * $group}] [expr {6 * $group + 5}]]
  set buffer [odb::dbInst_create $block $buffer_master u_readout_clock_buf_$group]
  set net [odb::dbNet_create $block readout_clock_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net

  set sum_x 0
  set sum_y 0
  foreach inst $members {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      utl::error FLW 721 "readout_clock: [$inst getName] is not on the clock net [$clock_net getName]"
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / 6}] [expr {$sum_y / 6}]
  $buffer setPlacementStatus PLACED
  puts "readout_clock: u_readout_clock_buf_$group drives [join [lmap inst $members {$inst getName}] {, }]"
}

global_connect
detailed_placement
check_placement
