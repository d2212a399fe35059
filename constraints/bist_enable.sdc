# Output pins of the registers that drive the macros' BIST enable pins, one in each slice
set bist_enable_registers {}
foreach cell [get_cells -hierarchical *test_enable*] {
    if {[regexp {u_slice_bist[./]test_enable} [get_full_name $cell]]} {
        lappend bist_enable_registers $cell
    }
}
set bist_enable_outputs [get_pins -of_objects $bist_enable_registers -filter "direction == output"]
