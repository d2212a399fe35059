# Delay of each discriminator edge from the pad's input to the corner block's pin (DR-9)
set measure_script measure_discriminator_delay
source [file join [file dirname [info script]] read_routed_layout.tcl]

# Arrivals need a start at every discriminator port; the delays are the layout's own, without OCV
set_input_delay 0 -clock clk [get_ports {disc[*]}]
unset_timing_derate
report_worst_slack -max > /dev/null

# The pad's delay grows with the load that its net puts on it, so the edge is measured from the
# pad's input. The wire alone and the slew at the corner block's pin are printed beside it.
puts "# disc net pad_to_pin_rise_ns pad_to_pin_fall_ns wire_rise_ns wire_fall_ns slew_rise_ns slew_fall_ns at the $corner corner"
for {set disc 0} {$disc < 36} {incr disc} {
  set pad_in [get_pins -quiet u_pad_disc_$disc/pad]
  set pad_out [get_pins -quiet u_pad_disc_$disc/p2c]
  set corner_pin [get_pins -quiet "u_corner/disc\[$disc\]"]
  if {$pad_in eq "" || $pad_out eq "" || $corner_pin eq ""} {
    measure_fail $measure_script "no pin u_pad_disc_$disc/pad, u_pad_disc_$disc/p2c or u_corner/disc\[$disc\]"
  }
  set totals {}
  set wires {}
  set slews {}
  foreach edge {rise fall} {
    set values {}
    foreach {pin property} [list $pad_in arrival_max_$edge $pad_out arrival_max_$edge \
                                 $corner_pin arrival_max_$edge $corner_pin slew_max_$edge] {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        measure_fail $measure_script "no $property at [get_full_name $pin]"
      }
      lappend values $value
    }
    lassign $values start pad_end end slew
    lappend totals [expr {$end - $start}]
    lappend wires [expr {$end - $pad_end}]
    lappend slews $slew
  }
  set net [[[[ord::get_db_block] findInst u_pad_disc_$disc] findITerm p2c] getNet]
  puts [format "delay %d %s %.5f %.5f %.5f %.5f %.5f %.5f" $disc [$net getName] {*}$totals {*}$wires {*}$slews]
}
