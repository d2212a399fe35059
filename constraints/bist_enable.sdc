# Output pins of the registers that drive the macros' BIST enable pins, one in each slice
set bist_enable_registers [get_cells -hierarchical *u_slice_bist?test_enable*]
set bist_enable_outputs [get_pins -of_objects $bist_enable_registers -filter "direction == output"]
