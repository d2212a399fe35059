# Layout picture of a stage's DEF: cells and macros, with the grid and wires hidden
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef corner/tdc_corner.lef
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false

# Routed layouts show their signal wires, without the grid and the filler cells
if {[info exists ::env(PICTURE_WIRES)]} {
    set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {Metal2 Metal3 Metal4 Metal5}}]
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    # supply wires too, where the window is small enough to tell them apart
    if {[info exists ::env(PICTURE_SUPPLY)]} {
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
# A window in um (PICTURE_AREA "x1 y1 x2 y2") and the width in pixels may be given
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -area $area -width $width $::env(PICTURE_PNG)
exit
