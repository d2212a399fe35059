# Katydid layout settings for the ORFS flow on ihp-sg13g2
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = katydid_top
export DESIGN_NICKNAME = katydid

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOOR_DIR ?= $(PROJECT_DIR)/build/flow/floorplan
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export DONT_USE_CELLS += sg13g2_IOPad*

# Views of the macros and the corner block at each corner
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                         $(PROJECT_DIR)/corner/tdc_corner.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(PROJECT_DIR)/corner/tdc_corner_slow.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(PROJECT_DIR)/corner/tdc_corner_typ.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(PROJECT_DIR)/corner/tdc_corner_fast.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# Floorplan, derived from the netlist by flow/floorplan.py
-include $(FLOOR_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOOR_DIR)/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(FLOOR_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export DONT_BUFFER_PORTS = 1
# Synthesis buffers are dropped before placement, without the pre-placement timing repair,
# which shares equal gates between slices and so ties their logic together across the die
export REMOVE_ABC_BUFFERS = 1

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# The TDO flops keep their direct nets to the TDO pad
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/tdo_nets.tcl

# Scan flops swapped before the grid is built, chains stitched by location after global placement
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/join_regions.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/write_placed.tcl

# Routing, signals on Metal1 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The readout registers get a branch of their own before the tree is built (DR-8)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/readout_clock.tcl

# Clock tree. The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks
# at most. Skew is bounded so that the tree is not spent on data paths, and the clock-pin slew is
# aimed at the sign-off limit at the slow corner.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -max_sink_slew 0.15 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export TIMING_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Timing repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03
export SKIP_PIN_SWAP = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/sram_inputs.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS. The corner block has no layout view yet, so its cell stays empty in the merged GDS;
# the platform's list of the SRAMs' empty bit-cell views is kept.
override export GDS_ALLOW_EMPTY = tdc_corner|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
