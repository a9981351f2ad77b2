# CLAMP RANGE PROOF
# Bit 13 of the clamp's level-2 prefix is 0 at positions 4 to 7, proved by
# k-induction on the sum and clamp stages. The broken copy widens the
# level-2 shift, and the proof must fail on it.
CLAMP_RANGE_DIR ?= build/clamp_range
CLAMP_RANGE_BAD_PATCH = tests/cases/clamp_range_wide_shift.patch

.PHONY: check-clamp-range check-clamp-range-bad

check-clamp-range: tb/lane/clamp_range.sby tb/lane/clamp_range.sv rtl/lane/edge_sum.sv rtl/lane/edge_clamp.sv
	mkdir -p $(CLAMP_RANGE_DIR)
	sby -f -d $(CLAMP_RANGE_DIR)/proof tb/lane/clamp_range.sby > $(CLAMP_RANGE_DIR)/proof.log 2>&1 || \
	  { tail -n 20 $(CLAMP_RANGE_DIR)/proof.log; exit 1; }
	grep -q 'DONE (PASS' $(CLAMP_RANGE_DIR)/proof.log

check-clamp-range-bad: tb/lane/clamp_range.sby tb/lane/clamp_range.sv $(CLAMP_RANGE_BAD_PATCH)
	rm -rf $(CLAMP_RANGE_DIR)/wide_shift
	mkdir -p $(CLAMP_RANGE_DIR)/wide_shift
	cp -R rtl tb $(CLAMP_RANGE_DIR)/wide_shift/
	patch -s -p1 -d $(CLAMP_RANGE_DIR)/wide_shift < $(CLAMP_RANGE_BAD_PATCH)
	cd $(CLAMP_RANGE_DIR)/wide_shift && sby -f -d proof tb/lane/clamp_range.sby > proof.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q 'failed assertion .*clamp_range.sv' proof.log; then \
	    echo "clamp range: the proof did not fail on the widened shift (exit $$status), see $(CLAMP_RANGE_DIR)/wide_shift/proof.log"; \
	    exit 1; \
	  fi
	@echo "clamp range: the proof failed on the widened shift, as it must"
