# Measurements of the routed chip that sign-off does not make, and the bad case each must fail

MEASURE_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/katydid/base
FINAL_DEF ?= $(MEASURE_RESULTS)/6_final.def
FINAL_SPEF ?= $(MEASURE_RESULTS)/6_final.spef
FINAL_SDC ?= $(MEASURE_RESULTS)/6_final.sdc
FINAL_ODB ?= build/flow/final/katydid.odb
FINAL_SPEF_SLOW ?= $(FINAL_SPEF)
FINAL_SPEF_FAST ?= $(FINAL_SPEF)
MEASURE_LAYOUT ?= $(FINAL_DEF)
MEASURE_DIR ?= build/measure
MEASURE_CASE = tests/cases/measure_bad
POWER_CONFIG ?= signoff/katydid.toml

# Targets of the specification
READOUT_SKEW_NS = 0.15
UTILIZATION_PCT = 52
UTILIZATION_TOLERANCE_PCT = 1
DISC_COUPLING_PCT = 5
DISC_SLEW_NS = 0.2
DISC_DRIFT_NS = 0.0325

measure_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
measure_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
measure_io = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
MEASURE_LEFS = $(measure_platform)/lef/sg13g2_tech.lef $(measure_platform)/lef/sg13g2_stdcell.lef \
	$(measure_platform)/lef/sg13g2_io.lef $(measure_platform)/lef/bondpad_70x70.lef \
	$(measure_sram)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(measure_sram)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	corner/tdc_corner.lef
MEASURE_LIBS_slow = $(measure_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(measure_io)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(measure_sram)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(measure_sram)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib corner/tdc_corner_slow.lib
MEASURE_LIBS_fast = $(measure_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(measure_io)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(measure_sram)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
	$(measure_sram)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib corner/tdc_corner_fast.lib

# One openroad session a corner: $(call measure_timing,SCRIPT,CORNER,LAYOUT,SDC,SPEF,WORK)
measure_timing = MEASURE_LAYOUT=$(3) MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_CORNER=$(2) \
	MEASURE_LIBS="$(MEASURE_LIBS_$(2))" MEASURE_SDC=$(4) MEASURE_SPEF=$(5) MEASURE_WORK=$(6) \
	MEASURE_SKEW_LIMIT_NS=$(READOUT_SKEW_NS) openroad -exit -no_init -threads 1 $(1)

.PHONY: measure measure-dr8 measure-dr9 measure-utilization power-loads
.PHONY: measure-cases measure-dr8-case measure-dr9-case measure-dr9-coupling-case measure-dr9-case-run measure-utilization-case

measure: measure-dr8 measure-dr9 measure-utilization

# DR-8: both corners are measured before the target fails
measure-dr8:
	mkdir -p $(MEASURE_DIR)/dr8
	@$(call measure_timing,scripts/measure_readout_skew.tcl,slow,$(MEASURE_LAYOUT),$(FINAL_SDC),$(FINAL_SPEF_SLOW),$(MEASURE_DIR)/dr8) \
		> $(MEASURE_DIR)/dr8/slow.log 2>&1; slow=$$?; \
	$(call measure_timing,scripts/measure_readout_skew.tcl,fast,$(MEASURE_LAYOUT),$(FINAL_SDC),$(FINAL_SPEF_FAST),$(MEASURE_DIR)/dr8) \
		> $(MEASURE_DIR)/dr8/fast.log 2>&1; fast=$$?; \
	grep -h '^measure_readout_skew: ' $(MEASURE_DIR)/dr8/slow.log $(MEASURE_DIR)/dr8/fast.log; \
	test $$slow -eq 0 -a $$fast -eq 0

# DR-9: delays at both corners, then geometry, coupling and the verdict. Coupling comes from the
# flow's extraction. OpenRCX with the kit's rules found no coupling on route-17's discriminator
# nets, where the flow's extraction gives up to 20 fF between neighbours at double spacing.
disc_limits = --coupling $(DISC_COUPLING_PCT) --slew $(DISC_SLEW_NS) --drift $(DISC_DRIFT_NS)

measure-dr9:
	mkdir -p $(MEASURE_DIR)/dr9
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,slow,$(MEASURE_LAYOUT),$(FINAL_SDC),$(FINAL_SPEF_SLOW),$(MEASURE_DIR)/dr9) \
		> $(MEASURE_DIR)/dr9/delay_slow.log 2>&1 || { tail -3 $(MEASURE_DIR)/dr9/delay_slow.log; exit 1; }
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,fast,$(MEASURE_LAYOUT),$(FINAL_SDC),$(FINAL_SPEF_FAST),$(MEASURE_DIR)/dr9) \
		> $(MEASURE_DIR)/dr9/delay_fast.log 2>&1 || { tail -3 $(MEASURE_DIR)/dr9/delay_fast.log; exit 1; }
	python3 scripts/measure_discriminator_nets.py --def $(FINAL_DEF) --lef $(measure_platform)/lef/sg13g2_tech.lef \
		--delays slow=$(MEASURE_DIR)/dr9/delay_slow.log --delays fast=$(MEASURE_DIR)/dr9/delay_fast.log \
		--spef $(FINAL_SPEF) $(disc_limits) | tee $(MEASURE_DIR)/dr9/nets.txt; exit $${PIPESTATUS[0]}

measure-utilization:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/measure_utilization.py --def $(FINAL_DEF) $(addprefix --lef ,$(MEASURE_LEFS)) \
		--target $(UTILIZATION_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) | tee $(MEASURE_DIR)/utilization.txt; \
		exit $${PIPESTATUS[0]}

# Power of the saturating burst and of the parallel March C-, each over its window in its bench
# run, through sign-off's own power check on copies of the configuration
POWER_LOADS = burst bist
power_burst = workload=test=workload from_ns=burst_start_ns to_ns=burst_end_ns
power_bist = workload=test=tap_bist from_ns=bist_start_ns to_ns=bist_end_ns
POWER_JOBS = 4

power-loads:
	mkdir -p $(MEASURE_DIR)
	@status=0; \
	for load in $(POWER_LOADS); do \
		case $$load in burst) settings="$(power_burst)";; bist) settings="$(power_bist)";; esac; \
		python3 scripts/power_loads.py config --base $(POWER_CONFIG) --output $(MEASURE_DIR)/power_$$load.toml \
			$$(for setting in $$settings; do echo --set $$setting; done) || exit 1; \
		signoff run $(MEASURE_DIR)/power_$$load.toml --only power -j $(POWER_JOBS) --out $(MEASURE_DIR)/power-$$load \
			> $(MEASURE_DIR)/power-$$load.log 2>&1 || status=1; \
	done; \
	python3 scripts/power_loads.py compare $(foreach load,$(POWER_LOADS),--report $(load)=$(MEASURE_DIR)/power-$(load)/report.json) \
		|| status=1; \
	exit $$status

# Bad case: a late-clocked readout register, a wire at single spacing beside disc[12], a coupling
# capacitance from disc[12] to that wire, pad loads of 10 to 80 fF and a nearly empty core. Each
# target passes only when its check fails as it should.
measure-cases: measure-dr8-case measure-dr9-case measure-dr9-coupling-case measure-utilization-case

measure-dr8-case:
	mkdir -p $(MEASURE_DIR)/case
	$(call measure_timing,scripts/measure_readout_skew.tcl,slow,$(MEASURE_CASE)/layout.def,$(MEASURE_CASE)/layout.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/dr8.log 2>&1; \
		status=$$?; grep '^measure_readout_skew: ' $(MEASURE_DIR)/case/dr8.log; \
		test $$status -ne 0 && grep -q '^measure_readout_skew: FAIL skew' $(MEASURE_DIR)/case/dr8.log

measure-dr9-case-run:
	mkdir -p $(MEASURE_DIR)/case
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,slow,$(MEASURE_CASE)/layout.def,$(MEASURE_CASE)/layout.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/delay_slow.log 2>&1
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,fast,$(MEASURE_CASE)/layout.def,$(MEASURE_CASE)/layout.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/delay_fast.log 2>&1
	python3 scripts/measure_discriminator_nets.py --def $(MEASURE_CASE)/layout.def --lef $(measure_platform)/lef/sg13g2_tech.lef \
		--delays slow=$(MEASURE_DIR)/case/delay_slow.log --delays fast=$(MEASURE_DIR)/case/delay_fast.log \
		--spef $(MEASURE_CASE)/layout.spef $(disc_limits) > $(MEASURE_DIR)/case/dr9.txt; \
		status=$$?; grep 'FAIL' $(MEASURE_DIR)/case/dr9.txt; test $$status -ne 0

measure-dr9-case: measure-dr9-case-run
	grep -q 'FAIL disc\[12\] lies 0.210 um from aggressor' $(MEASURE_DIR)/case/dr9.txt \
		&& grep -q 'FAIL the rise delays change' $(MEASURE_DIR)/case/dr9.txt

measure-dr9-coupling-case: measure-dr9-case-run
	grep -q 'FAIL disc\[12\] couples .* the largest aggressor' $(MEASURE_DIR)/case/dr9.txt

measure-utilization-case:
	mkdir -p $(MEASURE_DIR)/case
	python3 scripts/measure_utilization.py --def $(MEASURE_CASE)/layout.def $(addprefix --lef ,$(MEASURE_LEFS)) \
		--target $(UTILIZATION_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) > $(MEASURE_DIR)/case/utilization.txt; \
		status=$$?; grep 'FAIL' $(MEASURE_DIR)/case/utilization.txt; \
		test $$status -ne 0 && grep -q 'FAIL utilization' $(MEASURE_DIR)/case/utilization.txt
