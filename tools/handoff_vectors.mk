# Scan and BIST vectors for the test floor, made and played back on the final netlist in Poppy
#   make -f tools/handoff_vectors.mk handoff-vectors HANDOFF_DIR=build/handoff

FINAL_NETLIST ?= build/flow/orfs/results/ihp-sg13g2/katydid/base/6_final.v
SCAN_CHAINS ?= build/flow/orfs/results/ihp-sg13g2/katydid/base/scan_chains.tsv
VECTORS_NETLIST ?= $(FINAL_NETLIST)
VECTORS_DIR ?= build/vectors
HANDOFF_DIR ?= build/handoff
HANDOFF_VECTORS = $(HANDOFF_DIR)/vectors
VECTORS_SEED ?= 1
VECTORS_THREADS ?= 4

VECTORS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VECTORS_CELLS = corner/tdc_corner_model.sv tests/bist/bondpad_cell.sv \
	$(VECTORS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(VECTORS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(VECTORS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VECTORS_SIM = poppy sim -nospecify -DFUNCTIONAL --threads $(VECTORS_THREADS) --build-threads $(VECTORS_THREADS)

.PHONY: handoff-vectors scan-vectors scan-vectors-bad bist-vectors bist-vectors-bad

handoff-vectors: scan-vectors scan-vectors-bad bist-vectors bist-vectors-bad
	@echo "handoff-vectors: $$(ls $(HANDOFF_VECTORS)/*.vec | tr '\n' ' ')from $(VECTORS_NETLIST)"

# Scan chains

SCAN_VECTORS_BUILD = $(VECTORS_DIR)/scan
SCAN_VECTORS_SOURCES = tests/scan/scan_vectors_tb.sv $(VECTORS_CELLS) \
	$(VECTORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(VECTORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(VECTORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(VECTORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(VECTORS_NETLIST)
SCAN_VECTORS_RUN = $(VECTORS_SIM) -f $(SCAN_VECTORS_BUILD)/files.f --top scan_vectors_tb --cache $(SCAN_VECTORS_BUILD)/cache
SCAN_VECTORS_FROM = --chains $(SCAN_CHAINS) --netlist $(VECTORS_NETLIST) --seed $(VECTORS_SEED)

# The recording run sees every scan-out level, and the expected outputs are taken from it
# only where the chains shift as the table says.
scan-vectors:
	mkdir -p $(SCAN_VECTORS_BUILD) $(HANDOFF_VECTORS)
	rm -f $(HANDOFF_VECTORS)/scan_chains.vec $(SCAN_VECTORS_BUILD)/*.vec $(SCAN_VECTORS_BUILD)/observed.txt
	printf '%s\n' $(SCAN_VECTORS_SOURCES) > $(SCAN_VECTORS_BUILD)/files.f
	python3 scripts/write_scan_vectors.py stimulus $(SCAN_VECTORS_FROM) --out $(SCAN_VECTORS_BUILD)/stimulus.vec
	$(SCAN_VECTORS_RUN) +vectors=$(SCAN_VECTORS_BUILD)/stimulus.vec +record=$(SCAN_VECTORS_BUILD)/observed.txt \
	  > $(SCAN_VECTORS_BUILD)/record.log 2>&1 \
	  && grep -q '^SCAN VECTORS RECORDED' $(SCAN_VECTORS_BUILD)/record.log \
	  || { echo "scan-vectors FAIL: recording run, see $(SCAN_VECTORS_BUILD)/record.log"; exit 1; }
	python3 scripts/write_scan_vectors.py expect $(SCAN_VECTORS_FROM) --stimulus $(SCAN_VECTORS_BUILD)/stimulus.vec \
	  --observed $(SCAN_VECTORS_BUILD)/observed.txt --out $(SCAN_VECTORS_BUILD)/scan_chains.vec \
	  > $(SCAN_VECTORS_BUILD)/expect.log 2>&1; status=$$?; cat $(SCAN_VECTORS_BUILD)/expect.log; \
	  test $$status -eq 0 || { echo "scan-vectors FAIL: the recorded outputs do not follow the chain table"; exit 1; }
	$(SCAN_VECTORS_RUN) +vectors=$(SCAN_VECTORS_BUILD)/scan_chains.vec > $(SCAN_VECTORS_BUILD)/play.log 2>&1; \
	grep -E '^row ' $(SCAN_VECTORS_BUILD)/play.log; \
	if grep -q '^SCAN VECTORS PASS' $(SCAN_VECTORS_BUILD)/play.log; then \
	  cp $(SCAN_VECTORS_BUILD)/scan_chains.vec $(HANDOFF_VECTORS)/scan_chains.vec; \
	  echo "scan-vectors PASS: $(VECTORS_NETLIST), $$(sed -n 's/^SCAN VECTORS PASS: //p' $(SCAN_VECTORS_BUILD)/play.log), in $(HANDOFF_VECTORS)/scan_chains.vec"; \
	else \
	  echo "scan-vectors FAIL: playback, see $(SCAN_VECTORS_BUILD)/play.log"; exit 1; \
	fi

# Bad cases: one expected bit inverted must fail the playback at that row alone, and a chain
# table one flop short must stop the expected outputs from being written
SCAN_BAD_BUILD = $(VECTORS_DIR)/scan_bad
SCAN_BAD_CHAIN ?= 3

scan-vectors-bad: scan-vectors
	mkdir -p $(SCAN_BAD_BUILD)
	rm -f $(SCAN_BAD_BUILD)/*.vec
	python3 scripts/write_scan_vectors.py flip --vectors $(SCAN_VECTORS_BUILD)/scan_chains.vec --chain $(SCAN_BAD_CHAIN) \
	  --out $(SCAN_BAD_BUILD)/flipped.vec > $(SCAN_BAD_BUILD)/flipped.txt
	$(SCAN_VECTORS_RUN) +vectors=$(SCAN_BAD_BUILD)/flipped.vec > $(SCAN_BAD_BUILD)/flipped.log 2>&1; \
	row=$$(cut -d: -f1 $(SCAN_BAD_BUILD)/flipped.txt); \
	if grep -q '^SCAN VECTORS PASS' $(SCAN_BAD_BUILD)/flipped.log \
	   || ! grep -q "^$$row (load): scan-out $(SCAN_BAD_CHAIN) is" $(SCAN_BAD_BUILD)/flipped.log \
	   || ! grep -q '^[0-9]* rows, [0-9]* bits compared, 1 mismatches' $(SCAN_BAD_BUILD)/flipped.log; then \
	  echo "scan-vectors-bad FAIL: the playback did not fail on $$row alone, see $(SCAN_BAD_BUILD)/flipped.log"; exit 1; \
	fi; \
	echo "scan-vectors-bad: $$(cat $(SCAN_BAD_BUILD)/flipped.txt), and the playback fails there alone, as it should"
	awk -F'\t' '!(dropped == 0 && $$1 == "$(SCAN_BAD_CHAIN)" && $$3 == "flop") { print; next } { dropped = 1 }' \
	  $(SCAN_CHAINS) > $(SCAN_BAD_BUILD)/short_chains.tsv
	python3 scripts/write_scan_vectors.py expect --chains $(SCAN_BAD_BUILD)/short_chains.tsv --netlist $(VECTORS_NETLIST) \
	  --seed $(VECTORS_SEED) --stimulus $(SCAN_VECTORS_BUILD)/stimulus.vec --observed $(SCAN_VECTORS_BUILD)/observed.txt \
	  --out $(SCAN_BAD_BUILD)/short.vec > $(SCAN_BAD_BUILD)/short.log 2>&1; \
	if [ $$? -ne 1 ] || [ -e $(SCAN_BAD_BUILD)/short.vec ] || ! grep -q '^SCAN VECTORS FAIL' $(SCAN_BAD_BUILD)/short.log; then \
	  echo "scan-vectors-bad FAIL: a table one flop short of chain $(SCAN_BAD_CHAIN) was taken, see $(SCAN_BAD_BUILD)/short.log"; exit 1; \
	fi; \
	echo "scan-vectors-bad: a table one flop short of chain $(SCAN_BAD_CHAIN) gives no vectors ($$(grep '^SCAN VECTORS FAIL' $(SCAN_BAD_BUILD)/short.log | sed 's/^SCAN VECTORS FAIL: //')), as it should"

# Memory BIST

# The fault case holds one stuck bit in the array of slice 3's queue macro (macro 7), which
# the March finds first through port A at address 0x5a. Both files must equal the committed ones.
BIST_VECTORS_BUILD = $(VECTORS_DIR)/bist
BIST_VECTORS_SOURCES = tests/bist/bist_tb.sv tests/bist/sram_fault_models.sv $(VECTORS_CELLS) \
	$(VECTORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(VECTORS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(VECTORS_NETLIST)
BIST_VECTORS_RUN = $(VECTORS_SIM) -f $(BIST_VECTORS_BUILD)/files.f --top bist_tb --cache $(BIST_VECTORS_BUILD)/cache
BIST_FAULT_MACRO = 7
BIST_FAULT_ADDRESS = 90
BIST_FAULT = +fault_instance=u_core.u_slice_3.u_sram_queue.u_macro +fault_address=$(BIST_FAULT_ADDRESS) \
	+fault_bit=13 +fault_value=1 +fault_ports=AB
BIST_FAULT_EXPECT = +expect_macro=$(BIST_FAULT_MACRO) +expect_port=0 +expect_address=$(BIST_FAULT_ADDRESS)

bist-vectors:
	mkdir -p $(BIST_VECTORS_BUILD) $(HANDOFF_VECTORS)
	rm -f $(HANDOFF_VECTORS)/bist_tap.vec $(HANDOFF_VECTORS)/bist_tap_fault.vec
	printf '%s\n' $(BIST_VECTORS_SOURCES) > $(BIST_VECTORS_BUILD)/files.f
	python3 tests/bist/make_bist_vectors.py --out $(BIST_VECTORS_BUILD)/bist_tap.vec
	python3 tests/bist/make_bist_vectors.py --out $(BIST_VECTORS_BUILD)/bist_tap_fault.vec \
	  --fault-macro $(BIST_FAULT_MACRO) --fault-port 0 --fault-address $(BIST_FAULT_ADDRESS) --fault-bit 13 --fault-value 1
	cmp $(BIST_VECTORS_BUILD)/bist_tap.vec tests/cases/bist_tap.vec \
	  && cmp $(BIST_VECTORS_BUILD)/bist_tap_fault.vec tests/cases/bist_tap_fault.vec \
	  || { echo "bist-vectors FAIL: the generator no longer writes the committed vectors"; exit 1; }
	$(BIST_VECTORS_RUN) +vectors=tests/cases/bist_tap.vec > $(BIST_VECTORS_BUILD)/good.log 2>&1; \
	grep -E '^(MISS|row) ' $(BIST_VECTORS_BUILD)/good.log; \
	grep -q '^BIST PASS' $(BIST_VECTORS_BUILD)/good.log \
	  || { echo "bist-vectors FAIL: bist_tap.vec on a good chip, see $(BIST_VECTORS_BUILD)/good.log"; exit 1; }
	$(BIST_VECTORS_RUN) +vectors=tests/cases/bist_tap_fault.vec $(BIST_FAULT) $(BIST_FAULT_EXPECT) \
	  > $(BIST_VECTORS_BUILD)/fault.log 2>&1; \
	grep -E '^(MISS|row) ' $(BIST_VECTORS_BUILD)/fault.log; \
	grep -q '^fault: ' $(BIST_VECTORS_BUILD)/fault.log && grep -q '^BIST PASS' $(BIST_VECTORS_BUILD)/fault.log \
	  || { echo "bist-vectors FAIL: bist_tap_fault.vec with the fault, see $(BIST_VECTORS_BUILD)/fault.log"; exit 1; }
	cp tests/cases/bist_tap.vec tests/cases/bist_tap_fault.vec $(HANDOFF_VECTORS)/
	@echo "bist-vectors PASS: $(VECTORS_NETLIST), bist_tap.vec on a good chip ($$(grep -o '[0-9]* tdo bits compared' $(BIST_VECTORS_BUILD)/good.log)), bist_tap_fault.vec with the fault ($$(grep -o '[0-9]* tdo bits compared' $(BIST_VECTORS_BUILD)/fault.log), $$(grep '^ok .* fails first' $(BIST_VECTORS_BUILD)/fault.log | sed 's/^ok *//;s/ (expected.*//'))"

# Bad cases: the good chip's vectors on the faulty chip, and the fault vectors on a good chip,
# must both fail on tdo
bist-vectors-bad: bist-vectors
	$(BIST_VECTORS_RUN) +vectors=tests/cases/bist_tap.vec $(BIST_FAULT) > $(BIST_VECTORS_BUILD)/good_on_fault.log 2>&1; \
	if grep -q '^BIST PASS' $(BIST_VECTORS_BUILD)/good_on_fault.log || ! grep -q '^fault: ' $(BIST_VECTORS_BUILD)/good_on_fault.log \
	   || ! grep -q '^MISS  tdo matches' $(BIST_VECTORS_BUILD)/good_on_fault.log; then \
	  echo "bist-vectors-bad FAIL: bist_tap.vec was not refused on the faulty chip, see $(BIST_VECTORS_BUILD)/good_on_fault.log"; exit 1; \
	fi; \
	echo "bist-vectors-bad: bist_tap.vec on the faulty chip fails, $$(grep -o '[0-9]* mismatches' $(BIST_VECTORS_BUILD)/good_on_fault.log) on tdo, as it should"
	$(BIST_VECTORS_RUN) +vectors=tests/cases/bist_tap_fault.vec $(BIST_FAULT_EXPECT) > $(BIST_VECTORS_BUILD)/fault_on_good.log 2>&1; \
	if grep -q '^BIST PASS' $(BIST_VECTORS_BUILD)/fault_on_good.log || ! grep -q '^MISS  tdo matches' $(BIST_VECTORS_BUILD)/fault_on_good.log; then \
	  echo "bist-vectors-bad FAIL: bist_tap_fault.vec was not refused on a good chip, see $(BIST_VECTORS_BUILD)/fault_on_good.log"; exit 1; \
	fi; \
	echo "bist-vectors-bad: bist_tap_fault.vec on a good chip fails, $$(grep -o '[0-9]* mismatches' $(BIST_VECTORS_BUILD)/fault_on_good.log) on tdo, as it should"
