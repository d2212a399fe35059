# Hand-off views of the final layout, each written by laypnr from the routed database in a session
# of its own, and copies of what sign-off reads. Include after tools/tools.mk.
#   make layout-handoff  views, pad list and vectors into build/handoff (make handoff runs it on
#                        the ECO's layout)

HANDOFF_DIR ?= build/handoff
HANDOFF_ODB = $(ORFS_RESULTS)/6_final.odb
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RUN = laypnr -exit -no_init -threads 4
HANDOFF_MODES = func bist shift
HANDOFF_CORNERS = slow typ fast

# RC corner of each timing corner, as sign-off pairs them
rc_of_slow = max
rc_of_typ = nom
rc_of_fast = min
rc_factor_max = 1.12
rc_factor_nom = 1.0
rc_factor_min = 0.88

.PHONY: layout-handoff handoff-views handoff-check handoff-check-case

layout-handoff: handoff-views handoff-pads handoff-vectors
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/netlist/katydid.v
	$(MAKE) handoff-check-case

handoff-views:
	@test -s $(HANDOFF_ODB) || { echo "handoff: no routed database $(HANDOFF_ODB); run make signoff first"; exit 1; }
	rm -rf $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
		$(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/corner $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
		$(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc/constraints $(HANDOFF_DIR)/corner $(HANDOFF_LOGS)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/katydid.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/netlist/katydid.v
	cp $(SDC_FILES) $(HANDOFF_DIR)/sdc/constraints/
	cp $(CORNER_VIEWS) $(PROJECT_DIR)/corner/tdc_corner_model.sv $(HANDOFF_DIR)/corner/
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_DIR)/lef/katydid.lef \
		$(HANDOFF_RUN) scripts/handoff_abstract.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	$(foreach rc,max nom min,\
		python3 flow/rc_rules.py --rules $(RC_RULES) --factor $(rc_factor_$(rc)) \
			--output $(HANDOFF_LOGS)/$(rc).rules > /dev/null || exit 1; \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_LOGS)/$(rc).rules HANDOFF_SPEF=$(HANDOFF_DIR)/spef/katydid_$(rc).spef \
		$(HANDOFF_RUN) scripts/handoff_extract.tcl > $(HANDOFF_LOGS)/spef_$(rc).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/spef_$(rc).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/spef/katydid_$(rc_of_$(corner)).spef \
		HANDOFF_LIB=$(HANDOFF_DIR)/lib/katydid_$(mode)_$(corner).lib \
		$(HANDOFF_RUN) scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/lib_$(mode)_$(corner).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/lib_$(mode)_$(corner).log; exit 1; };))
	for log in $(HANDOFF_LOGS)/lib_*.log; do echo "$$(basename $$log .log): $$(grep '^worst slack' $$log | tr '\n' ' ')"; done
	cd $(PROJECT_DIR) && { echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)"; \
		echo "database $(HANDOFF_ODB) $$(sha256sum < $(HANDOFF_ODB) | cut -d' ' -f1)"; } > $(HANDOFF_DIR)/SOURCE.txt

# The completeness check fails on a view set with a missing Liberty and a LEF without one port
HANDOFF_CASE = build/handoff-case

handoff-check-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	cp -r $(HANDOFF_DIR)/. $(HANDOFF_CASE)/
	rm $(HANDOFF_CASE)/lib/katydid_bist_typ.lib
	python3 scripts/check_handoff.py --dir $(HANDOFF_CASE) --netlist $(HANDOFF_CASE)/netlist/katydid.v \
		> $(HANDOFF_CASE)/missing.txt; test $$? -eq 1
	grep -q "katydid_bist_typ.lib" $(HANDOFF_CASE)/missing.txt
	cp $(HANDOFF_DIR)/lib/katydid_bist_typ.lib $(HANDOFF_CASE)/lib/
	sed -i '/^  PIN ro_valid$$/,/^  END ro_valid$$/d' $(HANDOFF_CASE)/lef/katydid.lef
	python3 scripts/check_handoff.py --dir $(HANDOFF_CASE) --netlist $(HANDOFF_CASE)/netlist/katydid.v \
		> $(HANDOFF_CASE)/pin.txt; test $$? -eq 1
	grep -q "ro_valid" $(HANDOFF_CASE)/pin.txt
	@echo "handoff-check-case: the check fails on a missing Liberty and on a LEF without ro_valid, as it should"
