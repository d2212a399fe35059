# Buffers that drive SRAM inputs
# The hold repair after global routing drives some SRAM inputs from the smallest buffer, and on
# the extracted wire its slew can pass the pins' 0.6 ns limit, which no later repair looks at.
# Each such buffer takes the next size, with the same function and hardly less delay.
set resized 0
global_route -start_incremental
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell ref_name] eq "sg13g2_buf_1"} {
        replace_cell $cell sg13g2_buf_2
        incr resized
      }
    }
  }
}
detailed_placement
global_route -end_incremental
puts "sram_inputs: $resized buffers that drive SRAM inputs resized"
