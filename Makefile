# Katydid-TDC build: RTL checks, layout flow, sign-off and hand-off views
SHELL := /bin/bash
CONFIG := signoff/katydid.toml
JOBS ?= 8

include tools/models.mk
include tools/tools.mk
include tools/equiv.mk
include tools/place_checks.mk
include tools/netlist_sims.mk
include tools/scan_sim.mk
include scripts/measure.mk
include scripts/coupling.mk
include scripts/pads.mk
include scripts/mutants.mk
include tools/handoff_vectors.mk
include tools/handoff.mk
include tools/eco.mk

PLACED_DB = $(ORFS_RESULTS)/3_place.odb
SIGNOFF_OUT = build/signoff

.PHONY: FORCE route release-2.3 handoff readme-pictures final-checks ci bench unit place early floorcheck floorcheck-case signoff signoff-run lock clean

# Every landing, on a clean clone. Each step runs and is timed even when an earlier one failed.
CI_STEPS = bench unit place place-check-case place-check equiv-place early floorcheck floorcheck-case bist-sim bist-sim-fault xcheck

ci:
	@bash .ci/steps $(CI_STEPS)

lock:
	signoff lock

# The lock, design.json, the testbench, its line and branch coverage, and its mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/bench

# Unit testbenches of the slice and the core, and the chip bench at ORDER_DEPTH 2 and 8 with and
# without the mutant of the round's forced sample
unit: models
	bash tests/unit/run_slice.sh
	bash tests/unit/run_core.sh
	bash tests/unit/run_order.sh
	bash tests/unit/run_order.sh --mutant

# Synthesis, floorplan, scan swap, power grid, placement and scan stitching.
# One flow call makes the whole placed database, so the later targets read it rather than
# calling the flow again.
place: $(PLACED_DB)

# The placement is redone when the content of its inputs changes, not their dates. The stamp
# holds their checksums and is rewritten only when one differs; the layout stages follow only
# the netlist, so a change clears them before the flow runs again.
PLACE_SCRIPTS = config.mk floorplan.py rows.tcl tracks.tcl fastroute.tcl pdn.tcl scan_replace.tcl \
                scan_stitch.tcl join_regions.tcl write_placed.tcl tdo_nets.tcl
PLACE_INPUTS = $(RTL_FILES) $(SDC_FILES) $(CORNER_VIEWS) $(addprefix flow/,$(PLACE_SCRIPTS)) \
               $(wildcard tools/*.tcl)
PLACE_STAMP = build/flow/place_inputs.sha

$(PLACE_STAMP): FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "placement inputs changed"; fi

$(PLACED_DB): $(PLACE_STAMP)
	$(MAKE) flow-clean
	$(MAKE) flow-place

FORCE:

place-check equiv-place: $(PLACED_DB)

# Constraints and taps on the placed design, in every mode
early: $(PLACED_DB)
	@test -n "$(PLACED_DEF)" || { echo "early: the flow names no PLACED_DEF"; exit 1; }
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed design
floorcheck: $(PLACED_DB)
	@test -n "$(PLACED_DEF)" || { echo "floorcheck: the flow names no PLACED_DEF"; exit 1; }
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --chains $(SCAN_CHAINS)

# Bad case: the keep-out pulled back by one site leaves a one-site stretch in the rows beside it,
# and the check passes here only when it fails on that
FLOORCHECK_CASE = build/floorcheck-case

floorcheck-case: $(PLACED_DB)
	@mkdir -p $(FLOORCHECK_CASE)
	awk 'NR == FNR { if (/PLACEMENT RECT/ && ($$9 - $$5) * ($$10 - $$6) > best) { best = ($$9 - $$5) * ($$10 - $$6); line = FNR }; next } \
		FNR == line { $$9 -= 480 } { print }' $(PLACED_DEF) $(PLACED_DEF) > $(FLOORCHECK_CASE)/narrow.def
	@! cmp -s $(PLACED_DEF) $(FLOORCHECK_CASE)/narrow.def || { echo "floorcheck-case: the keep-out was not moved"; exit 1; }
	python3 scripts/check_floorplan.py --def $(FLOORCHECK_CASE)/narrow.def --config flow/config.mk \
		> $(FLOORCHECK_CASE)/narrow.txt; test $$? -eq 1
	grep -q '^FAIL row stretches' $(FLOORCHECK_CASE)/narrow.txt
	@echo "floorcheck-case: the check fails on a one-site stretch beside the keep-out, as it should"

# Everything from a clean checkout: placement and its checks, the routed chip and its GDS, the
# discriminator wiring of release 2.3, the project's own checks on the routed netlist and the pad
# list, the TopMetal2 space check, the measurements of the routed chip with their bad cases, the power
# of both heavy loads and of the three windows, the whole sign-off run, the hand-off views and the
# proof that mutant 96 changes no output of its module. Releases 1.0 to 2.2 are built by make signoff
# in a clean clone of their own commits (doc/releases.rst).
signoff:
	@bash .ci/steps place place-check equiv-place floorcheck floorcheck-case route coupling-validate \
		release-2.3 shield-final-checks shield-pad-list-check shield-pad-list-case shield-check-topmetal2 \
		topmetal2-case shield-measure-dr8 \
		shield-measure-dr9 shield-measure-dr9-field shield-measure-dr9-field-case shield-measure-utilization \
		shield-check-signal-layers shield-measure-cases shield-power-loads shield-power-windows \
		shield-power-split-case shield-signoff-run shield-measure-margins handoff mutant-proofs

# Release 2.3's layout: the base flow's routed chip with the discriminator wiring of the change stage.
# The base layout's database as sign-off reads it is where the change stage's frozen check starts.
# runs/release-2.3.sha256 holds the checksums of the DEF, netlist, SPEF and database that the change
# stage wrote in the worktree (written by sha256sum); a build that differs fails here.
release-2.3: $(FINAL_ODB)
	$(MAKE) --no-print-directory shield
	cd $(SHIELD_RESULTS) && sha256sum -c $(PROJECT_DIR)/runs/release-2.3.sha256

# The layout checks, measurements, sign-off run and hand-off on the release's layout: shield-STEP runs
# STEP with the change stage's files in place of the base flow's
SHIELD_LAYOUT = ORFS_RESULTS=$(SHIELD_RESULTS) FINAL_DEF=$(SHIELD_RESULTS)/6_final.def FINAL_GDS=$(SHIELD_GDS) \
	FINAL_ODB=$(SHIELD_ODB) FINAL_NETLIST=$(SHIELD_RESULTS)/6_final.v MEASURE_RESULTS=$(SHIELD_RESULTS) \
	CONFIG=signoff/katydid_shield.toml POWER_CONFIG=signoff/katydid_shield.toml MEASURE_DIR=build/measure-shield \
	MARGIN_SPEF=$(SIGNOFF_OUT)/katydid_shield/parasitics/slow_1p08V_125C.spef SCAN_SIM_DIR=build/scan-shield

shield-%:
	$(MAKE) --no-print-directory $* $(SHIELD_LAYOUT)

# The hand-off views are written from the release's database
handoff:
	$(MAKE) --no-print-directory layout-handoff $(SHIELD_LAYOUT)

# Clock tree, routing and the GDS with seal ring and fill, from the placed database
route: $(PLACED_DB)
	$(MAKE) flow-cts flow-grt flow-route flow-finish flow-gds flow-route-picture

# The project's own checks on the routed netlist: scan shift through every chain, March C-
# through the TAP with and without a faulty macro, and the four-state reset check
FINAL_NETLIST = $(ORFS_RESULTS)/6_final.v

SCAN_SIM_DIR ?= build/scan-final

final-checks:
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(ORFS_RESULTS)/scan_chains.tsv SCAN_SIM_DIR=$(SCAN_SIM_DIR)
	$(MAKE) bist-sim bist-sim-fault xcheck NETLIST=$(FINAL_NETLIST)

# The routed DEF read back into an OpenROAD database with the bond pads' view, which
# sign-off does not add when it reads a DEF
FINAL_ODB = build/flow/final/katydid.odb

$(FINAL_ODB): $(FINAL_DEF) scripts/def_to_odb.tcl
	mkdir -p $(dir $@)
	SIGNOFF_DEF=$(FINAL_DEF) SIGNOFF_ODB=$@ openroad -exit -no_init -threads 4 scripts/def_to_odb.tcl

# Sign-off's power check in power-loads reads the same database
power-loads: $(FINAL_ODB)

signoff-run: $(FINAL_ODB)
	signoff run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(CONFIG)))

# The README's pictures of the current release's routed layout: the whole chip, the discriminator wiring in
# the gap at the corner block with its walls and corner, and the core ring's two TopMetal2 lines on the
# west side, drawn from the DEF by flow/picture.tcl
README_PICTURES = doc/images/routed.png doc/images/discriminator_gap.png doc/images/discriminator_walls.png \
	doc/images/discriminator_corner.png doc/images/core_ring.png
picture_routed = 
picture_discriminator_gap = PICTURE_AREA="310 310 1010 1010" PICTURE_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5"
picture_discriminator_walls = PICTURE_AREA="318 900 372 940" PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5" PICTURE_SUPPLY=1
picture_discriminator_corner = PICTURE_AREA="318 398 378 478" PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5" PICTURE_SUPPLY=1
picture_core_ring = PICTURE_AREA="320 1300 390 1350" PICTURE_LAYERS="TopMetal1 TopMetal2" PICTURE_SUPPLY=1

readme-pictures:
	$(foreach picture,routed discriminator_gap discriminator_walls discriminator_corner core_ring,cd $(PROJECT_DIR) && PICTURE_WIRES=1 \
		PICTURE_DEF=$(SHIELD_RESULTS)/6_final.def PICTURE_PNG=doc/images/$(picture).png PICTURE_WIDTH=800 \
		$(picture_$(picture)) QT_QPA_PLATFORM=offscreen openroad -threads 2 -gui flow/picture.tcl \
		> build/picture_$(picture).log 2>&1 || exit 1;)

clean:
	rm -rf build/flow build/signoff build/models build/equiv build/place_checks
