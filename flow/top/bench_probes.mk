# CLAMP PREFIX BIT
# Bit 10 of the clamp's prefix is 1 at positions 5 to 7 in every lane, as
# the code ranges of those positions give. A checker bound into every lane's
# clamp asserts it in every run of the top testbench's run list. The check
# must fail once where the checker holds position 4 to the same rule, since
# position 4's range crosses 1024.
.PHONY: check-clamp-bit

CLAMP_DIR ?= build/clamp_bit
CLAMP_DESIGN := designs/lowari_edc.json
CLAMP_CHECKER := tb/top/clamp_bit_check.sv
CLAMP_BIND := tb/top/clamp_bit_bind.sv
CLAMP_CASE_BIND := tests/cases/clamp/position4_bind.sv
CLAMP_CASE_RUN := +test=workload +seed=1
CLAMP_BENCH = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(CLAMP_DESIGN))

check-clamp-bit:
	rm -rf $(CLAMP_DIR) && mkdir -p $(CLAMP_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  $(CLAMP_DESIGN) > $(CLAMP_DIR)/sources.txt
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(CLAMP_DESIGN) > $(CLAMP_DIR)/runs.txt
	{ cat $(CLAMP_DIR)/sources.txt; echo $(CLAMP_CHECKER); echo $(CLAMP_BIND); } > $(CLAMP_DIR)/lowari_edc.f
	{ cat $(CLAMP_DIR)/sources.txt; echo $(CLAMP_CHECKER); echo $(CLAMP_CASE_BIND); } > $(CLAMP_DIR)/position4.f
	@test -s $(CLAMP_DIR)/runs.txt || { echo "FAIL runs: no run in $(CLAMP_DESIGN)"; exit 1; }
	@status=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); log=$(CLAMP_DIR)/run$$index.log; \
	  $(call bench_simulate,$(CLAMP_DIR)/lowari_edc.f,$(CLAMP_BENCH),$$run,$$log); \
	  figures=$$(grep -cE "^FIGURE clamp_prefix_bit10_lane[0-3]_position[4-7] " $$log); \
	  if [ $$simulator_status -eq 0 ] && grep -q "^BENCH PASS" $$log && [ $$figures -eq 16 ]; then \
	    echo "PASS $$run: $$(grep -E '^FIGURE clamp_prefix_bit10_lane0_position7 ' $$log | cut -d' ' -f3-) in lane 0 at position 7"; \
	  else \
	    echo "FAIL $$run: exit code $$simulator_status, $$figures of 16 figures, see $$log"; grep -m 5 "ERROR" $$log; status=1; \
	  fi; \
	done < $(CLAMP_DIR)/runs.txt; \
	$(call bench_simulate,$(CLAMP_DIR)/position4.f,$(CLAMP_BENCH),$(CLAMP_CASE_RUN),$(CLAMP_DIR)/position4.log); \
	if [ $$simulator_status -ne 0 ] && grep -q "bit 10 of the clamp prefix at position 4 is 0" $(CLAMP_DIR)/position4.log; then \
	  echo "PASS case: the checker fails with position 4 held to the rule, as it must"; \
	else \
	  echo "FAIL case: the checker did not fail on position 4 (exit code $$simulator_status), see $(CLAMP_DIR)/position4.log"; status=1; \
	fi; \
	exit $$status
