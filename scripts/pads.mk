# Pad list from the floorplan script, its checks against the routed layout, and their bad cases

PADS_DIR ?= build/pads
PADS_NETLIST ?= $(SYNTH_NETLIST)
PADS_DEF ?= $(FINAL_DEF)
PADS_CORNER_LEF ?= corner/tdc_corner.lef
PAD_LIST_DOC ?= doc/pad_list.rst
HANDOFF_DIR ?= build/handoff

# The netlist is read as the flow left it and is not a prerequisite, so that no pad list
# target starts a synthesis run. A missing netlist or DEF fails the script.
pad_list = python3 scripts/pad_list.py --netlist $(PADS_NETLIST) --corner-lef $(PADS_CORNER_LEF) \
	--work $(PADS_DIR)/$@

.PHONY: pad-list pad-list-check pad-list-case pad-list-def-case pad-list-doc-case handoff-pads

pad-list:
	$(pad_list) --rst $(PAD_LIST_DOC)

pad-list-check:
	$(pad_list) --check-rst $(PAD_LIST_DOC) --check-def $(PADS_DEF)

# The hand-off list is written only when the routed layout places every pad as listed
handoff-pads:
	$(pad_list) --check-def $(PADS_DEF) --tsv $(HANDOFF_DIR)/pads.tsv

pad-list-case: pad-list-def-case pad-list-doc-case

# Bad case: the routed DEF with tck and tms swapped, ro_clk on the 16 mA pad, disc[0] turned
# to W and the bond pad of vdd_3 left out. The check must fail and name each fault.
pads_def_faults = /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	NR == FNR { if (inside && ($$2 == "u_pad_tck" || $$2 == "u_pad_tms")) { x[$$2] = $$7; y[$$2] = $$8 }; next } \
	inside && $$2 == "u_pad_tck" { $$7 = x["u_pad_tms"]; $$8 = y["u_pad_tms"] } \
	inside && $$2 == "u_pad_tms" { $$7 = x["u_pad_tck"]; $$8 = y["u_pad_tck"] } \
	inside && $$2 == "u_pad_ro_clk" { $$3 = "sg13g2_IOPadOut16mA" } \
	inside && $$2 == "u_pad_disc_0" { $$10 = "W" } \
	inside && $$2 == "IO_BOND_u_pad_vdd_3" { next } \
	{ print }

pad-list-def-case:
	mkdir -p $(PADS_DIR)/case
	awk '$(pads_def_faults)' $(PADS_DEF) $(PADS_DEF) > $(PADS_DIR)/case/faults.def
	$(pad_list) --check-def $(PADS_DIR)/case/faults.def > $(PADS_DIR)/case/def.txt; \
		status=$$?; grep 'FAIL' $(PADS_DIR)/case/def.txt; test $$status -ne 0
	grep -q '^pad_list: FAIL u_pad_tck origin' $(PADS_DIR)/case/def.txt
	grep -q '^pad_list: FAIL u_pad_tms origin' $(PADS_DIR)/case/def.txt
	grep -q '^pad_list: FAIL u_pad_ro_clk cell sg13g2_IOPadOut16mA, expected sg13g2_IOPadOut30mA' $(PADS_DIR)/case/def.txt
	grep -q '^pad_list: FAIL u_pad_disc_0 orientation W, expected FW' $(PADS_DIR)/case/def.txt
	grep -q '^pad_list: FAIL IO_BOND_u_pad_vdd_3 missing' $(PADS_DIR)/case/def.txt
	@echo "pad-list-def-case: the DEF check fails on each of the four faults, as it should"

# Bad case: the committed table with tdo on the plain output pad
pad-list-doc-case:
	mkdir -p $(PADS_DIR)/case
	sed '0,/sg13g2_IOPadTriOut30mA/s//sg13g2_IOPadOut30mA/' $(PAD_LIST_DOC) > $(PADS_DIR)/case/pad_list.rst
	@! cmp -s $(PAD_LIST_DOC) $(PADS_DIR)/case/pad_list.rst || { echo "pad-list-doc-case: the table was not changed"; exit 1; }
	$(pad_list) --check-rst $(PADS_DIR)/case/pad_list.rst > $(PADS_DIR)/case/doc.txt; \
		status=$$?; grep 'FAIL' $(PADS_DIR)/case/doc.txt; test $$status -ne 0
	grep -q '^    +     - ``sg13g2_IOPadTriOut30mA``' $(PADS_DIR)/case/doc.txt
	@echo "pad-list-doc-case: the table check fails on a changed pad cell, as it should"
