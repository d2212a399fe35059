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
SIGNAL_TOP_LAYER = Metal5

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

.PHONY: measure measure-dr8 measure-dr9 measure-dr9-field measure-dr9-field-case measure-utilization measure-margins check-signal-layers power-loads \
	check-topmetal2 topmetal2-case
.PHONY: power-windows power-split-case
.PHONY: measure-cases measure-dr8-case measure-dr9-case  measure-dr9-case-run measure-utilization-case
.PHONY: measure-margins-case measure-margins-gating-case signal-layers-case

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

# DR-9: the coupling by field solution (scripts/coupling.mk), delays at both corners, then
# geometry and the verdict. The flow's extraction cannot give the coupling: the kit's rules book
# every coupling between wires more than 0.42 um apart, and between layers, to ground.
disc_limits = --coupling $(DISC_COUPLING_PCT) --slew $(DISC_SLEW_NS) --drift $(DISC_DRIFT_NS)

measure-dr9:
	mkdir -p $(MEASURE_DIR)/dr9
	rm -f $(COUPLING_DIR)/coupling.json
	-$(MAKE) --no-print-directory measure-coupling
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,slow,$(MEASURE_LAYOUT),$(FINAL_SDC),$(FINAL_SPEF_SLOW),$(MEASURE_DIR)/dr9) \
		> $(MEASURE_DIR)/dr9/delay_slow.log 2>&1 || { tail -3 $(MEASURE_DIR)/dr9/delay_slow.log; exit 1; }
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,fast,$(MEASURE_LAYOUT),$(FINAL_SDC),$(FINAL_SPEF_FAST),$(MEASURE_DIR)/dr9) \
		> $(MEASURE_DIR)/dr9/delay_fast.log 2>&1 || { tail -3 $(MEASURE_DIR)/dr9/delay_fast.log; exit 1; }
	python3 scripts/measure_discriminator_nets.py --def $(FINAL_DEF) --lef $(measure_platform)/lef/sg13g2_tech.lef \
		--delays slow=$(MEASURE_DIR)/dr9/delay_slow.log --delays fast=$(MEASURE_DIR)/dr9/delay_fast.log \
		--coupling-report $(COUPLING_DIR)/coupling.json $(disc_limits) | tee $(MEASURE_DIR)/dr9/nets.txt; \
		exit $${PIPESTATUS[0]}

# DR-9's delays again with the discriminator nets at the field solution's capacitance in place of the
# extraction's, from measure-dr9's coupling report. The two disagree by up to 14% a net.
measure-dr9-field:
	mkdir -p $(MEASURE_DIR)/dr9-field
	python3 scripts/scale_spef.py --spef $(FINAL_SPEF_SLOW) --coupling-report $(COUPLING_DIR)/coupling.json \
		--output $(MEASURE_DIR)/dr9-field/slow.spef > $(MEASURE_DIR)/dr9-field/scale_slow.txt || { tail -1 $(MEASURE_DIR)/dr9-field/scale_slow.txt; exit 1; }
	python3 scripts/scale_spef.py --spef $(FINAL_SPEF_FAST) --coupling-report $(COUPLING_DIR)/coupling.json \
		--output $(MEASURE_DIR)/dr9-field/fast.spef > $(MEASURE_DIR)/dr9-field/scale_fast.txt || { tail -1 $(MEASURE_DIR)/dr9-field/scale_fast.txt; exit 1; }
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,slow,$(MEASURE_LAYOUT),$(FINAL_SDC),$(MEASURE_DIR)/dr9-field/slow.spef,$(MEASURE_DIR)/dr9-field) \
		> $(MEASURE_DIR)/dr9-field/delay_slow.log 2>&1 || { tail -3 $(MEASURE_DIR)/dr9-field/delay_slow.log; exit 1; }
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,fast,$(MEASURE_LAYOUT),$(FINAL_SDC),$(MEASURE_DIR)/dr9-field/fast.spef,$(MEASURE_DIR)/dr9-field) \
		> $(MEASURE_DIR)/dr9-field/delay_fast.log 2>&1 || { tail -3 $(MEASURE_DIR)/dr9-field/delay_fast.log; exit 1; }
	python3 scripts/measure_discriminator_nets.py --def $(FINAL_DEF) --lef $(measure_platform)/lef/sg13g2_tech.lef \
		--delays slow=$(MEASURE_DIR)/dr9-field/delay_slow.log --delays fast=$(MEASURE_DIR)/dr9-field/delay_fast.log \
		--coupling-report $(COUPLING_DIR)/coupling.json $(disc_limits) | tee $(MEASURE_DIR)/dr9-field/nets.txt; \
		exit $${PIPESTATUS[0]}

# Bad case: a coupling report that names a net the SPEF does not hold
measure-dr9-field-case:
	mkdir -p $(MEASURE_DIR)/dr9-field-case
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["nets"]["0"]["name"] = "no_such_net"; \
		json.dump(report, open(sys.argv[2], "w"))' $(COUPLING_DIR)/coupling.json $(MEASURE_DIR)/dr9-field-case/coupling.json
	python3 scripts/scale_spef.py --spef $(FINAL_SPEF_SLOW) --coupling-report $(MEASURE_DIR)/dr9-field-case/coupling.json \
		--output $(MEASURE_DIR)/dr9-field-case/slow.spef > $(MEASURE_DIR)/dr9-field-case/scale.txt; test $$? -eq 1
	grep '^scale_spef: FAIL not in the name map of .*: no_such_net$$' $(MEASURE_DIR)/dr9-field-case/scale.txt
	@echo "measure-dr9-field-case: the scaling fails on a net that the SPEF does not hold, as it should"

# Margins at the slow corner on sign-off's own extraction, in func and bist: the worst data setup,
# recovery and clock-gating check on the core clock, and slew and load as a share of their limits.
# The output pads' board load is held by sign-off.
MARGIN_SETUP_NS = 0.05
MARGIN_LIMIT_PCT = 10
MARGIN_SPEF ?= build/signoff/katydid/parasitics/slow_1p08V_125C.spef
MARGIN_EXCLUDED = u_pad_ro_* u_pad_ring_out u_pad_tdo
measure_margins = MEASURE_BARE_PORTS=1 MEASURE_MODE=$(2) MEASURE_SETUP_MARGIN_NS=$(MARGIN_SETUP_NS) \
	MEASURE_LIMIT_MARGIN_PCT=$(MARGIN_LIMIT_PCT) MEASURE_EXCLUDED_CELLS="$(MARGIN_EXCLUDED)" \
	$(call measure_timing,scripts/measure_margins.tcl,slow,$(1),$(3),$(4),$(5))

measure-margins:
	mkdir -p $(MEASURE_DIR)/margins
	@status=0; for mode in func bist; do \
		$(call measure_margins,$(FINAL_ODB),$$mode,constraints/$$mode.sdc,$(MARGIN_SPEF),$(MEASURE_DIR)/margins) \
			> $(MEASURE_DIR)/margins/$$mode.log 2>&1 || status=1; \
		grep -h '^measure_margins: ' $(MEASURE_DIR)/margins/$$mode.log | grep -v parasitics; \
	done; exit $$status

measure-utilization:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/measure_utilization.py --def $(FINAL_DEF) $(addprefix --lef ,$(MEASURE_LEFS)) \
		--target $(UTILIZATION_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) | tee $(MEASURE_DIR)/utilization.txt; \
		exit $${PIPESTATUS[0]}

# Signal wires, vias and ports above Metal5 only between pad cells and bond pads in the pad ring
check-signal-layers:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/check_signal_layers.py --def $(FINAL_DEF) $(addprefix --lef ,$(MEASURE_LEFS)) \
		--top-layer $(SIGNAL_TOP_LAYER) | tee $(MEASURE_DIR)/signal_layers.txt; exit $${PIPESTATUS[0]}

# The PDK's recommended space beside wide TopMetal2 lines (TM2.bR), which sign-off's deck leaves out
check-topmetal2:
	mkdir -p $(MEASURE_DIR)
	python3 scripts/check_topmetal2_spacing.py --gds $(FINAL_GDS) | tee $(MEASURE_DIR)/topmetal2.txt; exit $${PIPESTATUS[0]}

# Bad case: five pairs of lines, of which the pair of 10 um lines 3 um apart over 80 um and the
# 10 um line 4 um from a 2 um line over 60 um must be flagged, and no other
topmetal2-case:
	mkdir -p $(MEASURE_DIR)/case
	python3 scripts/topmetal2_case.py $(MEASURE_DIR)/case/topmetal2.gds
	python3 scripts/check_topmetal2_spacing.py --gds $(MEASURE_DIR)/case/topmetal2.gds \
		> $(MEASURE_DIR)/case/topmetal2.txt; status=$$?; cat $(MEASURE_DIR)/case/topmetal2.txt; \
		test $$status -eq 1 && grep -q '^FAIL TM2.bR: 2 markers$$' $(MEASURE_DIR)/case/topmetal2.txt \
		&& grep -q '^  marker at (40.00, 11.50): space 3.00 um' $(MEASURE_DIR)/case/topmetal2.txt \
		&& grep -q '^  marker at (30.00, 812.00): space 4.00 um' $(MEASURE_DIR)/case/topmetal2.txt

# Power of the saturating burst and of the parallel March C-, each over its window in its bench
# run, through sign-off's own power check on copies of the configuration
POWER_LOADS = burst bist
power_burst = workload=test=workload from_ns=burst_start_ns to_ns=burst_end_ns
power_bist = workload=test=tap_bist from_ns=bist_start_ns to_ns=bist_end_ns
power_low = workload=+test=low_occupancy from_ns=burst_start_ns to_ns=burst_end_ns
# The idle run prints no window, so it is given in ns: 20 us from cycle 75,400, 100 cycles into the
# stretch without hits, as model/make_power_cases.py prints it
power_idle = workload=+test=idle from_ns=627122 to_ns=647122
POWER_JOBS = 4

power-loads:
	mkdir -p $(MEASURE_DIR)
	@status=0; \
	for load in $(POWER_LOADS); do \
		case $$load in burst) settings="$(power_burst)";; bist) settings="$(power_bist)";; \
			low) settings="$(power_low)";; idle) settings="$(power_idle)";; \
			*) echo "power-loads: no settings for the load $$load"; exit 1;; esac; \
		python3 scripts/power_loads.py config --base $(POWER_CONFIG) --output $(MEASURE_DIR)/power_$$load.toml \
			$$(for setting in $$settings; do echo --set $$setting; done) || exit 1; \
		signoff run $(MEASURE_DIR)/power_$$load.toml --only power -j $(POWER_JOBS) --out $(MEASURE_DIR)/power-$$load \
			> $(MEASURE_DIR)/power-$$load.log 2>&1 || status=1; \
	done; \
	python3 scripts/power_loads.py compare $(foreach load,$(POWER_LOADS),--report $(load)=$(MEASURE_DIR)/power-$(load)/report.json) \
		|| status=1; \
	exit $$status

# Power at three windows, each split by group and by unit: the saturating burst, a low-occupancy
# run and an idle chip with RUN set. A window's run is power-window-NAME, so two can run at once.
POWER_WINDOWS = burst low idle
power_window_dir = $(MEASURE_DIR)/power-window

power_split_inputs = --netlist $(FINAL_NETLIST) $(addprefix --liberty ,$(MEASURE_LIBS_slow))

power-windows: $(addprefix power-window-,$(POWER_WINDOWS))
	python3 scripts/power_loads.py compare \
		$(foreach window,$(POWER_WINDOWS),--report $(window)=$(power_window_dir)-$(window)/report.json)
	$(foreach window,$(POWER_WINDOWS),python3 scripts/power_split.py --run $(power_window_dir)-$(window) \
		$(power_split_inputs) > $(power_window_dir)-$(window).split.txt \
		|| { cat $(power_window_dir)-$(window).split.txt; exit 1; };)
	@$(foreach window,$(POWER_WINDOWS),echo "==== $(window)"; cat $(power_window_dir)-$(window).split.txt;)

# Bad case: the burst window's run with its instance table cut off inside a line, with the twelve
# SRAM macros left out of it, and without its activity. The split must fail on each.
power_split_case_run = $(power_window_dir)-burst

power-split-case:
	test -f $(power_split_case_run)/power/instances.tsv
	@status=0; \
	for fault in cut short missing; do \
		case_dir=$(MEASURE_DIR)/case/power-split-$$fault; \
		rm -rf $$case_dir; mkdir -p $$case_dir/power; \
		ln -s $(abspath $(power_split_case_run))/report.json $$case_dir/report.json; \
		table=$(power_split_case_run)/power/instances.tsv; \
		case $$fault in \
			cut) { head -n 80000 $$table; sed -n 80001p $$table | head -c 24; } > $$case_dir/power/instances.tsv; \
				expected="unparsed line";; \
			short) grep -v RM_IHPSG13_ $$table > $$case_dir/power/instances.tsv; expected="the groups add up to";; \
			missing) cp $$table $$case_dir/power/instances.tsv; expected="missing file";; \
		esac; \
		test $$fault = missing || ln -s $(abspath $(power_split_case_run))/activity $$case_dir/activity; \
		python3 scripts/power_split.py --run $$case_dir $(power_split_inputs) > $$case_dir.txt; \
		checked=$$?; grep '^power_split: FAIL' $$case_dir.txt; \
		test $$checked -eq 1 && grep -q "^power_split: FAIL.*$$expected" $$case_dir.txt \
			|| { echo "power-split-case: the $$fault table was not caught"; status=1; }; \
	done; \
	exit $$status

power-window-%: $(FINAL_ODB)
	mkdir -p $(MEASURE_DIR)
	python3 scripts/power_loads.py config --base $(POWER_CONFIG) --output $(MEASURE_DIR)/power_window_$*.toml \
		$(addprefix --set ,$(power_$*))
	signoff run $(MEASURE_DIR)/power_window_$*.toml --only power -j $(POWER_JOBS) --out $(power_window_dir)-$* \
		> $(power_window_dir)-$*.log 2>&1 || { tail -n 5 $(power_window_dir)-$*.log; exit 1; }

# Bad case: a late-clocked readout register, a wire at single spacing beside disc[12], a coupling
# capacitance from disc[12] to that wire, pad loads of 10 to 80 fF and a nearly empty core. Each
# target passes only when its check fails as it should, as do the signal layer and margin cases below.
measure-cases: measure-dr8-case measure-dr9-case measure-coupling-case measure-utilization-case \
	signal-layers-case measure-margins-case

# The bad case's wires against a load limit that no pin meets. Its registers have neither data nor
# reset connected and it has no clock gate, so each of the three groups on clk must be missed too.
measure-margins-case:
	mkdir -p $(MEASURE_DIR)/case
	cat $(MEASURE_CASE)/layout.sdc > $(MEASURE_DIR)/case/margins.sdc
	echo 'set_max_capacitance 0.0001 [current_design]' >> $(MEASURE_DIR)/case/margins.sdc
	$(call measure_margins,$(MEASURE_CASE)/layout.def,func,$(MEASURE_DIR)/case/margins.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/margins.log 2>&1; \
		status=$$?; grep '^measure_margins: ' $(MEASURE_DIR)/case/margins.log; \
		test $$status -ne 0 && grep -q '^measure_margins: FAIL .*max_capacitance' $(MEASURE_DIR)/case/margins.log \
		&& grep -q '^measure_margins: FAIL no data setup path on clk; no recovery path on clk; no clock gating path on clk;' \
			$(MEASURE_DIR)/case/margins.log

# Bad case on the routed chip: func with every clock gate's enable cut by a false path. The data
# setup and recovery figures must still be printed and the missing gating group must fail the run.
margins_gating_cut = set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"] \
	-filter "lib_pin_name == GATE || lib_pin_name == SCE"]

measure-margins-gating-case:
	mkdir -p $(MEASURE_DIR)/case
	cat constraints/func.sdc > $(MEASURE_DIR)/case/margins_gating.sdc
	echo '$(margins_gating_cut)' >> $(MEASURE_DIR)/case/margins_gating.sdc
	$(call measure_margins,$(FINAL_ODB),func,$(MEASURE_DIR)/case/margins_gating.sdc,$(MARGIN_SPEF),$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/margins_gating.log 2>&1; \
		status=$$?; grep '^measure_margins: ' $(MEASURE_DIR)/case/margins_gating.log | grep -v parasitics; \
		test $$status -ne 0 && grep -q '^measure_margins: FAIL no clock gating path on clk$$' $(MEASURE_DIR)/case/margins_gating.log \
		&& grep -q '^measure_margins: data setup on clk in func at slow: worst [0-9]' $(MEASURE_DIR)/case/margins_gating.log \
		&& grep -q '^measure_margins: recovery on clk in func at slow: worst [0-9]' $(MEASURE_DIR)/case/margins_gating.log

measure-dr8-case:
	mkdir -p $(MEASURE_DIR)/case
	$(call measure_timing,scripts/measure_readout_skew.tcl,slow,$(MEASURE_CASE)/layout.def,$(MEASURE_CASE)/layout.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/dr8.log 2>&1; \
		status=$$?; grep '^measure_readout_skew: ' $(MEASURE_DIR)/case/dr8.log; \
		test $$status -ne 0 && grep -q '^measure_readout_skew: FAIL skew' $(MEASURE_DIR)/case/dr8.log

measure-dr9-case-run:
	mkdir -p $(MEASURE_DIR)/case
	-$(measure_coupling) --def $(MEASURE_CASE)/layout.def --report $(MEASURE_DIR)/case/dr9_coupling.json \
		> $(MEASURE_DIR)/case/dr9_coupling.txt
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,slow,$(MEASURE_CASE)/layout.def,$(MEASURE_CASE)/layout.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/delay_slow.log 2>&1
	$(call measure_timing,scripts/measure_discriminator_delay.tcl,fast,$(MEASURE_CASE)/layout.def,$(MEASURE_CASE)/layout.sdc,$(MEASURE_CASE)/layout.spef,$(MEASURE_DIR)/case) \
		> $(MEASURE_DIR)/case/delay_fast.log 2>&1
	python3 scripts/measure_discriminator_nets.py --def $(MEASURE_CASE)/layout.def --lef $(measure_platform)/lef/sg13g2_tech.lef \
		--delays slow=$(MEASURE_DIR)/case/delay_slow.log --delays fast=$(MEASURE_DIR)/case/delay_fast.log \
		--coupling-report $(MEASURE_DIR)/case/dr9_coupling.json $(disc_limits) > $(MEASURE_DIR)/case/dr9.txt; \
		status=$$?; grep 'FAIL' $(MEASURE_DIR)/case/dr9.txt; test $$status -ne 0

measure-dr9-case: measure-dr9-case-run
	grep -q 'FAIL disc\[12\] lies 0.210 um from aggressor' $(MEASURE_DIR)/case/dr9.txt \
		&& grep -q 'FAIL the rise delays change' $(MEASURE_DIR)/case/dr9.txt

measure-utilization-case:
	mkdir -p $(MEASURE_DIR)/case
	python3 scripts/measure_utilization.py --def $(MEASURE_CASE)/layout.def $(addprefix --lef ,$(MEASURE_LEFS)) \
		--target $(UTILIZATION_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT) > $(MEASURE_DIR)/case/utilization.txt; \
		status=$$?; grep 'FAIL' $(MEASURE_DIR)/case/utilization.txt; \
		test $$status -ne 0 && grep -q 'FAIL utilization' $(MEASURE_DIR)/case/utilization.txt

# Two copies of the routed DEF, each with one fault inside the core: a core net that climbs from
# Metal5 to TopMetal1 and runs 20 um there, and a pad net given a TopMetal2 wire of 50 um.
# The net is the first that fits, so its name is kept for the expected message.
signal_core_fault = /^DIEAREA/ { width = $$7; height = $$8 } /^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	inside && $$1 == "-" { net = $$2 } \
	inside && !done && $$1 == "NEW" && $$2 == "Metal5" && $$3 == "(" && $$NF != ";" && $$4 > width / 4 && $$4 < 3 * width / 4 \
		&& $$5 > height / 4 && $$5 < 3 * height / 4 { \
		print; print "      NEW Metal5 ( " $$4 " " $$5 " ) TopVia1EWNS"; \
		print "      NEW TopMetal1 ( " $$4 " " $$5 " ) ( " $$4 + 20000 " * )"; \
		print net > net_file; done = 1; next } { print }
signal_pad_fault = /^DIEAREA/ { x = int($$7 / 2); y = int($$8 / 2) } /^SPECIALNETS / { inside = 1 } \
	/^END SPECIALNETS/ { inside = 0 } \
	inside && !done && $$1 == "-" && /\( PIN / && / \+ USE (SIGNAL|CLOCK) ;$$/ { \
		sub(/ \+ USE /, " + ROUTED TopMetal2 2000 ( " x " " y " ) ( " x + 50000 " * ) + USE "); \
		print $$2 > net_file; done = 1 } { print }

signal-layers-case:
	mkdir -p $(MEASURE_DIR)/case
	@status=0; \
	for fault in core pad; do \
		case $$fault in core) program='$(signal_core_fault)';; pad) program='$(signal_pad_fault)';; esac; \
		rm -f $(MEASURE_DIR)/case/$${fault}_net.txt; \
		awk -v net_file=$(MEASURE_DIR)/case/$${fault}_net.txt "$$program" $(FINAL_DEF) \
			> $(MEASURE_DIR)/case/signal_layers_$$fault.def || exit 1; \
		python3 scripts/check_signal_layers.py --def $(MEASURE_DIR)/case/signal_layers_$$fault.def \
			$(addprefix --lef ,$(MEASURE_LEFS)) --top-layer $(SIGNAL_TOP_LAYER) \
			> $(MEASURE_DIR)/case/signal_layers_$$fault.txt; \
		checked=$$?; net=$$(cat $(MEASURE_DIR)/case/$${fault}_net.txt); \
		grep '^FAIL\|^check_signal_layers:' $(MEASURE_DIR)/case/signal_layers_$$fault.txt; \
		case $$fault in core) expected=2;; pad) expected=1;; esac; \
		found=$$(grep -F "FAIL $$net " $(MEASURE_DIR)/case/signal_layers_$$fault.txt | grep -c 'inside the core'); \
		test $$checked -ne 0 -a "$$found" -eq $$expected || { echo "signal-layers-case: $$fault fault not caught"; status=1; }; \
	done; \
	exit $$status
