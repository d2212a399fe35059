# DR-9 coupling of the discriminator nets from field solutions of sections across their wiring

COUPLING_DIR = $(MEASURE_DIR)/coupling
COUPLING_STACK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
COUPLING_CASE = tests/cases/coupling_bad
COUPLING_JOBS = 8

# Solved sections cover the whole routed centre line, so only a failed section leaves a gap
COUPLING_LENGTH_TOLERANCE_PCT = 0.5

measure_coupling = $(PYTHON_EXE) scripts/measure_coupling.py $(addprefix --lef ,$(MEASURE_LEFS)) \
	--stack $(COUPLING_STACK) --limit $(DISC_COUPLING_PCT) --length-tolerance $(COUPLING_LENGTH_TOLERANCE_PCT) \
	--jobs $(COUPLING_JOBS)

.PHONY: measure-coupling measure-coupling-fill measure-coupling-case

# The metal fill of the GDS floats between the wires, and the routine run reads it from the layout's
# GDS. Release 2.0's change stage keeps fill out of the solver's window around the walled runs, so it
# adds no time there; on a layout with fill beside the runs (the base layout) it takes some hundred
# times longer. COUPLING_GDS= leaves the fill out, which the report then says.
COUPLING_GDS ?= $(FINAL_GDS)

measure-coupling:
	mkdir -p $(COUPLING_DIR)
	$(measure_coupling) --def $(FINAL_DEF) $(if $(COUPLING_GDS),--gds $(COUPLING_GDS)) --report $(COUPLING_DIR)/coupling.json \
		| tee $(COUPLING_DIR)/nets.txt; exit $${PIPESTATUS[0]}

measure-coupling-fill:
	$(MAKE) --no-print-directory measure-coupling COUPLING_GDS=$(FINAL_GDS) COUPLING_DIR=$(MEASURE_DIR)/coupling-fill

# Bad case: disc[0] and disc[1] run side by side on Metal2 at 1 um, a wire on GatPoly lies beside
# disc[2], and a Metal2 wire stands 0.15 um from disc[3], closer than the solver takes
measure-coupling-case:
	mkdir -p $(MEASURE_DIR)/case
	$(measure_coupling) --def $(COUPLING_CASE)/layout.def --discriminators 0,1,2,3 \
		--report $(MEASURE_DIR)/case/coupling.json > $(MEASURE_DIR)/case/coupling.txt; \
		status=$$?; grep 'FAIL' $(MEASURE_DIR)/case/coupling.txt; \
		test $$status -ne 0 \
		&& grep -q '^FAIL disc\[0\] couples .* of its C to other signal nets, limit' $(MEASURE_DIR)/case/coupling.txt \
		&& grep -q '^FAIL disc\[1\] couples .* of its C to other signal nets, limit' $(MEASURE_DIR)/case/coupling.txt \
		&& grep -q '^FAIL disc\[2\] cannot be measured: a shape on GatPoly' $(MEASURE_DIR)/case/coupling.txt \
		&& grep -q '^FAIL disc\[3\] cannot be measured: stray_metal .* closer' $(MEASURE_DIR)/case/coupling.txt \
		&& ! grep -Eq '^ *[23] .* 0\.00%' $(MEASURE_DIR)/case/coupling.txt

# The solver against the kit's extraction rules, the flow's own extraction of small layouts,
# exact formulas and its own convergence; runs/coupling-validation.txt is this target's output
.PHONY: coupling-validate
coupling-validate:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/validate_field_solver.py --output $(MEASURE_DIR)/coupling-validation.txt
