# Wire delay of each discriminator net from the pad's p2c pin to the corner block's pin (DR-9)
set measure_script measure_discriminator_delay
source [file join [file dirname [info script]] read_routed_layout.tcl]

# Arrivals need a start at every discriminator port; the delays are the layout's own, without OCV
set_input_delay 0 -clock clk [get_ports {disc[*]}]
unset_timing_derate
report_worst_slack -max > /dev/null

puts "# disc net rise_ns fall_ns at the $corner corner"
for {set disc 0} {$disc < 36} {incr disc} {
  set pad_pin [get_pins -quiet u_pad_disc_$disc/p2c]
  set corner_pin [get_pins -quiet "u_corner/disc\[$disc\]"]
  if {$pad_pin eq "" || $corner_pin eq ""} {
    measure_fail $measure_script "no pin u_pad_disc_$disc/p2c or u_corner/disc\[$disc\]"
  }
  set delays {}
  foreach edge {rise fall} {
    set from [get_property $pad_pin arrival_max_$edge]
    set to [get_property $corner_pin arrival_max_$edge]
    if {![string is double -strict $from] || ![string is double -strict $to]} {
      measure_fail $measure_script "no arrival on disc\[$disc\]"
    }
    lappend delays [expr {$to - $from}]
  }
  set net [[[[ord::get_db_block] findInst u_pad_disc_$disc] findITerm p2c] getNet]
  puts [format "delay %d %s %.5f %.5f" $disc [$net getName] {*}$delays]
}
