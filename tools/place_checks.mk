# Checks of the placed design in laypnr, and of the bad case that each of them must fail

PLACE_CHECK_DIR = $(PROJECT_DIR)/build/place_checks
PLACE_CHECK_MODES = func bist shift
PLACE_CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PLACE_CHECK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLACE_CHECK_CASE = $(PROJECT_DIR)/tests/cases/place_bad

place_check_lefs = $(PLACE_CHECK_PLATFORM)/lef/sg13g2_tech.lef $(PLACE_CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PLACE_CHECK_SRAM)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
place_check_libs = $(PLACE_CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLACE_CHECK_SRAM)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

PLACE_CHECK_LEFS = $(place_check_lefs) \
	$(PLACE_CHECK_PLATFORM)/lef/sg13g2_io.lef $(PLACE_CHECK_PLATFORM)/lef/bondpad_70x70.lef \
	$(PLACE_CHECK_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PROJECT_DIR)/corner/tdc_corner.lef
PLACE_CHECK_LIBS = $(place_check_libs) \
	$(PLACE_CHECK_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PLACE_CHECK_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PROJECT_DIR)/corner/tdc_corner_slow.lib

.PHONY: place-check place-check-case

# Every mode is checked before the target fails
place-check:
	@test -n "$(PLACED_DEF)" || { echo "place-check: the flow names no PLACED_DEF"; exit 1; }
	mkdir -p $(PLACE_CHECK_DIR)
	@status=0; \
	for mode in $(PLACE_CHECK_MODES); do \
		echo "== placed design, mode $$mode"; \
		(cd $(PROJECT_DIR) && PLACE_CHECK_DEF=$(PLACED_DEF) PLACE_CHECK_SDC=constraints/$$mode.sdc \
			PLACE_CHECK_LEFS="$(PLACE_CHECK_LEFS)" PLACE_CHECK_LIBS="$(PLACE_CHECK_LIBS)" \
			laypnr -threads 4 -exit scripts/place_checks.tcl) > $(PLACE_CHECK_DIR)/$$mode.log 2>&1; \
		python3 scripts/check_place_log.py $(PLACE_CHECK_DIR)/$$mode.log || status=1; \
	done; \
	exit $$status

place-check-case:
	mkdir -p $(PLACE_CHECK_DIR)
	cd $(PROJECT_DIR) && PLACE_CHECK_DEF=$(PLACE_CHECK_CASE)/placed.def PLACE_CHECK_SDC=$(PLACE_CHECK_CASE)/place_bad.sdc \
		PLACE_CHECK_LEFS="$(place_check_lefs)" PLACE_CHECK_LIBS="$(place_check_libs)" \
		laypnr -threads 4 -exit scripts/place_checks.tcl > $(PLACE_CHECK_DIR)/bad_case.log 2>&1 || true
	python3 scripts/check_place_log.py $(PLACE_CHECK_DIR)/bad_case.log --expect constraint,unconstrained,macro,supply
