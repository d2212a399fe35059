# Readout registers on a clock branch of their own, ahead of the tree
#
# The phase register and the 17 readout output registers must see the clock within 0.15 ns of
# each other (DR-8). Left to the tree builder they fall on leaves of different branches, and one
# placement put 0.27 ns between them. One buffer beside them drives all 18. The tree builder then
# takes that buffer for one sink of the main tree and builds a balanced tree of its own below it;
# three buffers of six registers each were each treated as a tree apart, 0.23 ns from each other.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

set readout {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_formatter[./](ro_data_q|ro_valid_q|ro_phase)\M} [$inst getName]]} {
    lappend readout $inst
  }
}
if {[llength $readout] != 18} {
  utl::error FLW 720 "readout_clock: found [llength $readout] readout registers, expected 18"
}

set clock_net [[[lindex $readout 0] findITerm CLK] getNet]
set buffer [odb::dbInst_create $block $buffer_master u_readout_clock_buf]
set net [odb::dbNet_create $block readout_clock]
$net setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm X] connect $net

set sum_x 0
set sum_y 0
foreach inst $readout {
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    utl::error FLW 721 "readout_clock: [$inst getName] is not on the clock net [$clock_net getName]"
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
$buffer setLocation [expr {$sum_x / 18}] [expr {$sum_y / 18}]
$buffer setPlacementStatus PLACED
puts "readout_clock: u_readout_clock_buf drives [llength $readout] readout registers"

global_connect
detailed_placement
check_placement
