# The discriminator wiring change stage on a routed database. Include after tools/tools.mk.
#
#   make eco            the stage's routed database, DEF, netlist, SPEF and GDS with seal ring and fill
#   make shield         the same with release 2.0's shield walls and guarded combs
#
# flow/disc_load.py plans the discriminator nets' new routing and load combs from the base layout's
# DEF, GDS and SPEF; flow/eco_disc_load.tcl runs in laypnr, writes that routing into a copy of the
# routed database and extracts the 36 nets with and without the combs. A first pass measures what
# a micrometre of comb adds to each net; the second places the combs by that figure and writes the
# database as 6_1_fill.odb of the flow variant, whose final report (laypnr) and GDS merge
# (KLayout) the flow then runs. The seal ring and the fill follow as for the base layout.
# The stage is redone when the content of its inputs changes, not their dates. Releases 1.1 to 1.3
# ran it on release 1.0's layout, at their own commits.

ECO_VARIANT = eco
ECO_DIR = $(PROJECT_DIR)/build/$(ECO_VARIANT)
ECO_PLAN_OPTIONS =
ECO_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/katydid/$(ECO_VARIANT)
ECO_GDS_DIR = $(ECO_DIR)/gds
ECO_GDS = $(ECO_GDS_DIR)/katydid.gds
ECO_ODB = $(ECO_DIR)/final/katydid.odb
ECO_PICTURE = $(ECO_DIR)/katydid_routed.png
ECO_TARGET_FF = 80
ECO_THREADS = 4
ECO_RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_START = $(ORFS_RESULTS)/6_final
ECO_INPUTS = $(ECO_START).def $(ECO_START).gds $(ECO_START).spef $(ECO_START).odb $(ECO_START).sdc \
	$(PROJECT_DIR)/flow/disc_load.py $(PROJECT_DIR)/flow/eco_disc_load.tcl $(PROJECT_DIR)/tools/eco.mk \
	$(PROJECT_DIR)/scripts/def_to_odb.tcl $(PROJECT_DIR)/flow/fill.py
ECO_STAMP = $(ECO_DIR)/inputs.sha
# No metal fill within the field solver's 25 um window around the stage's routing and walls
ECO_NO_FILL_MARGIN = 25

eco_plan = $(PYTHON_EXE) $(PROJECT_DIR)/flow/disc_load.py plan --def $(ECO_START).def --gds $(ECO_START).gds \
	--spef $(ECO_START).spef --target $(ECO_TARGET_FF) $(ECO_PLAN_OPTIONS)
eco_apply = ECO_START=$(ECO_START).odb ECO_RULES=$(ECO_RC_RULES) laypnr -exit -threads $(ECO_THREADS) \
	$(PROJECT_DIR)/flow/eco_disc_load.tcl

.PHONY: eco eco-build

eco:
	@for file in $(ECO_INPUTS); do test -s $$file || { echo "eco: $$file is missing; run make route first"; exit 1; }; done
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_INPUTS); echo "plan: --target $(ECO_TARGET_FF) $(ECO_PLAN_OPTIONS)"; \
		echo "no fill margin: $(ECO_NO_FILL_MARGIN)"; } > $(ECO_STAMP).new
	@if cmp -s $(ECO_STAMP).new $(ECO_STAMP) && test -s $(ECO_ODB) -a -s $(ECO_GDS); then \
		rm $(ECO_STAMP).new; echo "eco: inputs unchanged, $(ECO_ODB) stands"; \
	else \
		rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory eco-build && mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

eco-build:
	rm -rf $(ECO_DIR)/pass1 $(ECO_DIR)/pass2 $(ECO_GDS_DIR) $(ECO_DIR)/final $(ECO_RESULTS) \
		$(FLOW_BUILD)/orfs/logs/ihp-sg13g2/katydid/$(ECO_VARIANT) $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/katydid/$(ECO_VARIANT)
	mkdir -p $(ECO_DIR)/pass1 $(ECO_DIR)/pass2 $(ECO_RESULTS)
	$(eco_plan) --output $(ECO_DIR)/pass1/routing.txt --report $(ECO_DIR)/pass1/plan.txt
	ECO_ROUTING=$(ECO_DIR)/pass1/routing.txt ECO_WORK=$(ECO_DIR)/pass1 $(eco_apply) \
		> $(ECO_DIR)/pass1/apply.log 2>&1 || { tail -20 $(ECO_DIR)/pass1/apply.log; exit 1; }
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/disc_load.py calibrate --report $(ECO_DIR)/pass1/plan.txt \
		--before $(ECO_DIR)/pass1/routed.spef --after $(ECO_DIR)/pass1/loaded.spef \
		--output $(ECO_DIR)/pass2/calibration.txt
	$(eco_plan) --calibration $(ECO_DIR)/pass2/calibration.txt \
		--output $(ECO_DIR)/pass2/routing.txt --report $(ECO_DIR)/pass2/plan.txt
	ECO_ROUTING=$(ECO_DIR)/pass2/routing.txt ECO_WORK=$(ECO_DIR)/pass2 ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
		$(eco_apply) > $(ECO_DIR)/pass2/apply.log 2>&1 || { tail -20 $(ECO_DIR)/pass2/apply.log; exit 1; }
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START).sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ORFS_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	cd $(PROJECT_DIR) && $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report \
		> $(ECO_DIR)/report.log 2>&1 || { tail -30 $(ECO_DIR)/report.log; exit 1; }
	cd $(PROJECT_DIR) && $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_DIR)/gds.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/gds.log; exit 1; }
	mkdir -p $(ECO_GDS_DIR)
	read width height < <(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(ECO_RESULTS)/6_final.def) && \
		PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz \
		-r $(IHP_KLAYOUT)/tech/scripts/sealring.py -rd width=$$height -rd height=$$width \
		-rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_GDS_DIR)/katydid_sealed.gds
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/fill.py --input $(ECO_GDS_DIR)/katydid_sealed.gds --output $(ECO_GDS) \
		--keep-out-def $(ECO_RESULTS)/6_final.def --no-fill-routing $(ECO_DIR)/pass2/routing.txt \
		--no-fill-margin $(ECO_NO_FILL_MARGIN) > $(ECO_GDS_DIR)/fill.log
	mkdir -p $(dir $(ECO_ODB))
	SIGNOFF_DEF=$(ECO_RESULTS)/6_final.def SIGNOFF_ODB=$(ECO_ODB) openroad -exit -no_init -threads 4 \
		$(PROJECT_DIR)/scripts/def_to_odb.tcl > $(ECO_DIR)/final/def_to_odb.log 2>&1
	cd $(PROJECT_DIR) && PICTURE_WIRES=1 PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(ECO_PICTURE) \
		QT_QPA_PLATFORM=offscreen openroad -threads 2 -gui flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1

# Release 2.0's discriminator wiring: the same change path on the base layout's routed database, with
# every run on the pad's layer between VSS shield walls (flow/disc_load.py --walls), guarded combs that
# may use the free side of a neighbour's pin site, and the wall on the core's side of the innermost run
# 2 um off, which lowers the longest runs' capacitance (disc[17] without a comb).
SHIELD_VARIANT = shield
SHIELD_PLAN_OPTIONS = --runs single --walls --track-pitch 2960 --free-pin-sites 1 --core-wall-offset 2000
SHIELD_TARGET_FF = 88
SHIELD_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/katydid/$(SHIELD_VARIANT)
SHIELD_GDS = $(PROJECT_DIR)/build/$(SHIELD_VARIANT)/gds/katydid.gds
SHIELD_ODB = $(PROJECT_DIR)/build/$(SHIELD_VARIANT)/final/katydid.odb

.PHONY: shield

shield:
	$(MAKE) --no-print-directory eco ECO_VARIANT=$(SHIELD_VARIANT) ECO_TARGET_FF=$(SHIELD_TARGET_FF) \
		ECO_PLAN_OPTIONS="$(SHIELD_PLAN_OPTIONS)"
