# Scan shift simulation of a stitched netlist: gatesyn writes delay-free models of
# the kit's cells from Liberty, and Verilator runs tests/scan/scan_shift_tb.sv on them.
# make -f tools/scan_sim.mk scan-sim SCAN_NETLIST=... SCAN_CHAINS=...

SCAN_SIM_DIR ?= build/dft/sim
SCAN_NETLIST ?= build/dft/stitched.v
SCAN_CHAINS ?= build/dft/scan_chains.tsv
SCAN_SEED ?= 1
SCAN_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SCAN_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

$(SCAN_SIM_DIR)/cells.v:
	mkdir -p $(@D)
	gatesyn models \
	  --lib $(SCAN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(SCAN_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  -o $@

.PHONY: scan-sim
scan-sim: $(SCAN_SIM_DIR)/cells.v
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cells $(SCAN_SIM_DIR)/cells.v --seed $(SCAN_SEED) --threads 4 --build $(SCAN_SIM_DIR) \
	  --lef $(SCAN_PLATFORM)/lef/sg13g2_io.lef $(SCAN_PLATFORM)/lef/bondpad_70x70.lef \
	        $(SCAN_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	        $(SCAN_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	        corner/tdc_corner.lef
