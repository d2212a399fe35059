# Memory BIST and reset X check on a chip netlist, in Poppy, in four states from X, on the
# kit's cell and pad models without their specify blocks.
#   make -f tools/netlist_sims.mk bist-sim NETLIST=build/flow/synth/katydid.v

NETLIST ?= $(or $(PLACED_NETLIST),build/flow/orfs/results/ihp-sg13g2/katydid/base/3_place.v)
NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 4
NETSIM_NAME = $(basename $(notdir $(NETLIST)))
NETSIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_KIT_CELLS = $(NETSIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

NETSIM_RTL = $(filter-out rtl/tdc_corner.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: bist-sim bist-sim-rtl bist-sim-fault xcheck xcheck-rtl xcheck-bad-netlist

# Memory BIST

BIST_NAME = $(NETSIM_NAME)
BIST_DESIGN = tests/bist/bondpad_cell.sv $(NETLIST)
BIST_LABEL = $(NETLIST)
BIST_BUILD = $(NETSIM_DIR)/bist_$(BIST_NAME)
BIST_VECTORS = tests/cases/bist_tap.vec
BIST_SOURCES = tests/bist/bist_tb.sv tests/bist/sram_fault_models.sv corner/tdc_corner_model.sv $(NETSIM_KIT_CELLS) \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BIST_RUN = poppy sim -f $(BIST_BUILD)/files.f --top bist_tb -nospecify -DFUNCTIONAL \
	--threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --cache $(BIST_BUILD)/cache

BIST_FILES = mkdir -p $(BIST_BUILD) && printf '%s\n' $(BIST_SOURCES) $(BIST_DESIGN) > $(BIST_BUILD)/files.f

# BIST_PLUSARGS can inject a fault into this run, which must then fail
BIST_PLUSARGS ?=

bist-sim-rtl: BIST_NAME = rtl
bist-sim-rtl: BIST_DESIGN = $(NETSIM_RTL)
bist-sim-rtl: BIST_LABEL = RTL

bist-sim bist-sim-rtl:
	$(BIST_FILES)
	$(BIST_RUN) +vectors=$(BIST_VECTORS) $(BIST_PLUSARGS) > $(BIST_BUILD)/pass.log 2>&1; \
	grep -E '^(MISS|row) ' $(BIST_BUILD)/pass.log; \
	if grep -q '^BIST PASS' $(BIST_BUILD)/pass.log; then \
	  echo "$@ PASS: $(BIST_LABEL), every macro passes, $$(grep -o '[0-9]* tdo bits compared' $(BIST_BUILD)/pass.log)"; \
	else \
	  echo "$@ FAIL: $(BIST_LABEL), see $(BIST_BUILD)/pass.log"; exit 1; \
	fi

# A stuck-at bit in one macro. FAULT_PORTS=AB puts it in the array, which the March finds
# through port A first; FAULT_PORTS=B puts it on port B's read path alone.
FAULT_SLICE ?= 3
FAULT_MEMORY ?= queue
FAULT_ADDRESS ?= 90
FAULT_BIT ?= 13
FAULT_VALUE ?= 1
FAULT_PORTS ?= AB
FAULT_MACRO = $(shell echo $$((2 * $(FAULT_SLICE) + $(if $(filter queue,$(FAULT_MEMORY)),1,0))))
FAULT_EXPECT_PORT = $(if $(filter B,$(FAULT_PORTS)),1,0)
FAULT_VECTORS = $(BIST_BUILD)/bist_tap_fault.vec

bist-sim-fault:
	$(BIST_FILES)
	python3 tests/bist/make_bist_vectors.py --out $(FAULT_VECTORS) --fault-macro $(FAULT_MACRO) \
	  --fault-port $(FAULT_EXPECT_PORT) --fault-address $(FAULT_ADDRESS) \
	  || (echo "bist-sim-fault FAIL: no vectors for macro $(FAULT_MACRO)"; exit 1)
	$(BIST_RUN) +vectors=$(FAULT_VECTORS) \
	  +fault_instance=u_core.u_slice_$(FAULT_SLICE).u_sram_$(FAULT_MEMORY).u_macro \
	  +fault_address=$(FAULT_ADDRESS) +fault_bit=$(FAULT_BIT) +fault_value=$(FAULT_VALUE) +fault_ports=$(FAULT_PORTS) \
	  +expect_macro=$(FAULT_MACRO) +expect_port=$(FAULT_EXPECT_PORT) +expect_address=$(FAULT_ADDRESS) \
	  > $(BIST_BUILD)/fault.log 2>&1; \
	grep -E '^(MISS|row) ' $(BIST_BUILD)/fault.log; \
	if grep -q '^BIST PASS' $(BIST_BUILD)/fault.log && grep -q '^fault: ' $(BIST_BUILD)/fault.log; then \
	  echo "bist-sim-fault PASS: $(NETLIST), $$(grep '^ok .* fails first' $(BIST_BUILD)/fault.log | sed 's/^ok *//;s/ (expected.*//'), every other macro passes"; \
	else \
	  echo "bist-sim-fault FAIL: $(NETLIST), see $(BIST_BUILD)/fault.log"; exit 1; \
	fi

# Reset X check

XCHECK_KIT_MODELS = $(NETSIM_KIT_CELLS) \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_SOURCES = tests/xcheck/reset_xcheck_tb.sv corner/tdc_corner_model.sv $(XCHECK_KIT_MODELS)

xcheck: XCHECK_NAME = $(NETSIM_NAME)
xcheck: XCHECK_DESIGN = tests/bist/bondpad_cell.sv $(NETLIST)
xcheck-rtl: XCHECK_NAME = rtl
xcheck-rtl: XCHECK_DESIGN = $(NETSIM_RTL)

xcheck xcheck-rtl:
	mkdir -p $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)
	printf '%s\n' $(XCHECK_SOURCES) $(XCHECK_DESIGN) > $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/files.f
	poppy sim -f $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/files.f --top reset_xcheck_tb \
	  -nospecify -DFUNCTIONAL --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	  --cache $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/cache > $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/run.log 2>&1; \
	grep '^unknown ' $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/run.log; \
	if grep -q '^XCHECK PASS' $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/run.log; then \
	  echo "$@ PASS: $(if $(filter rtl,$(XCHECK_NAME)),RTL,$(NETLIST)), $$(sed -n 's/^XCHECK PASS: //p' $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/run.log)"; \
	else \
	  echo "$@ FAIL: $(if $(filter rtl,$(XCHECK_NAME)),RTL,$(NETLIST)), see $(NETSIM_DIR)/xcheck_$(XCHECK_NAME)/run.log"; exit 1; \
	fi

# Bad case: the readout phase register without its reset, so ro_clk never becomes known.
# make -f tools/netlist_sims.mk xcheck NETLIST=build/netsim/bad/katydid_no_reset.v must fail.
XCHECK_BAD_REGISTER ?= u_core.u_formatter.ro_phase

xcheck-bad-netlist:
	mkdir -p $(NETSIM_DIR)/bad
	python3 tests/xcheck/drop_reset.py $(NETLIST) --register $(XCHECK_BAD_REGISTER) \
	  -o $(NETSIM_DIR)/bad/katydid_no_reset.v
