# Equivalence of the synthesized and placed netlists with the RTL, by eqcheck

EQUIV_DIR = $(PROJECT_DIR)/build/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_CORNER = $(PROJECT_DIR)/corner/tdc_corner_slow.lib
EQUIV_PLACED_DB ?= $(FLOW_BUILD)/orfs/results/ihp-sg13g2/katydid/base/3_place.odb
EQUIV_COMMON = $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/input_pad.v $(EQUIV_INPUTS)/io_without_input_pad.lib \
	$(PROJECT_DIR)/tools/equiv_job.yaml

.PHONY: equiv-synth equiv-place equiv-reference

# Reference: the RTL as word-level cells, pads and macros kept as library cells
equiv-reference: $(EQUIV_INPUTS)/ref.v

$(EQUIV_INPUTS)/ref.v: $(RTL_FILES) $(EQUIV_CORNER)
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && gatesyn ref --top katydid_top \
		--lib $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lib $(EQUIV_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
		--lib $(EQUIV_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
		--lib $(EQUIV_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
		--lib $(EQUIV_CORNER) \
		--blackbox tdc_corner --ignore-assertions \
		--findings $(EQUIV_INPUTS)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

# eqcheck boxes every Liberty pad cell, which would cut test_mode off at its pad. The input
# pad is therefore read as its model (p2c = pad) and taken out of the pad Liberty.
$(EQUIV_INPUTS)/input_pad.v: $(PAD_MODELS)
	mkdir -p $(@D)
	awk '/^module sg13g2_IOPadIn\(/,/^endmodule/' $< > $@
	grep -q '^endmodule' $@

$(EQUIV_INPUTS)/io_without_input_pad.lib: $(EQUIV_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
	mkdir -p $(@D)
	python3 $(PROJECT_DIR)/scripts/liberty_without_cells.py $< --drop sg13g2_IOPadIn -o $@

# Netlists under test
$(EQUIV_INPUTS)/synth.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(EQUIV_INPUTS)/placed.v: $(EQUIV_PLACED_DB)
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && EQUIV_DB=$< EQUIV_NETLIST=$@ laypnr -threads 4 -exit tools/equiv_netlist.tcl \
		> $(EQUIV_DIR)/placed_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/placed_netlist.log; exit 1)

# eqcheck refuses a path through a link and inputs in its own folder: it runs in the real
# build folder, with every input one folder below. Only exit 0 passes.
define equiv_run
	sed -e 's|@NETLIST@|$(1).v|g' -e 's|@NAME@|$(1)|g' -e 's|@PLATFORM@|$(EQUIV_PLATFORM)|g' \
		-e 's|@SRAM@|$(EQUIV_SRAM)|g' -e 's|@CORNER@|$(realpath $(EQUIV_CORNER))|g' \
		$(PROJECT_DIR)/tools/equiv_job.yaml > $(EQUIV_DIR)/$(1)_job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && eqcheck --config $(1)_job.yaml > $(1).out 2>&1; \
		status=$$?; grep -h 'Verdict\|diagnosis' $(1).out; exit $$status
endef

equiv-synth: $(EQUIV_COMMON) $(EQUIV_INPUTS)/synth.v
	$(call equiv_run,synth)

equiv-place: $(EQUIV_COMMON) $(EQUIV_INPUTS)/placed.v
	$(call equiv_run,placed)
