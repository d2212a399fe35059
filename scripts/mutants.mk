# Proof for mutant 96, the always-open gate of slice 4's calibration access stage

MUTANT_PROOF_DIR ?= build/mutant-proofs

.PHONY: mutant-proofs

# The open task must be proved. The closed task puts a visible mutant on the same pin and
# open_test_mode frees test_mode, and both must end with a trace, or the proof is not trusted.
mutant-proofs:
	rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)
	cd formal && TMPDIR=/tmp sby -f --prefix $(abspath $(MUTANT_PROOF_DIR))/mutant_96 mutant_96.sby \
	  open closed open_test_mode > $(abspath $(MUTANT_PROOF_DIR))/mutant_96.log 2>&1; true
	@for task in open:PASS closed:FAIL open_test_mode:FAIL; do \
	  name=$${task%%:*}; want=$${task##*:}; \
	  got=$$(cut -d' ' -f1 $(MUTANT_PROOF_DIR)/mutant_96_$$name/status 2>/dev/null); \
	  echo "mutant 96 $$name: $${got:-no result}, expected $$want"; \
	  [ "$$got" = "$$want" ] || fail=1; \
	done; \
	if [ -n "$$fail" ]; then echo "mutant-proofs FAIL"; exit 1; fi; \
	echo "mutant-proofs PASS"
