# Core power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
# The two ring lines are 10 um wide, so the kit's recommended rule TM2.bR asks 5 um between them
add_pdn_ring -grid core -layers {TopMetal2 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The rails run parallel to the Metal5 straps, so thin Metal4 straps join them; without these the grid
# builder takes every row between two Metal5 straps for an open channel and stops.
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -pitch 75.6 -offset 51.4 -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: the core's Metal5 straps run over them and drop vias onto their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# Corner block: the core's TopMetal1 straps run over it and land on its Metal5 supply stripes
define_pdn_grid -name corner -macro -cells tdc_corner -voltage_domains CORE
add_pdn_connect -grid corner -layers {Metal5 TopMetal1}
