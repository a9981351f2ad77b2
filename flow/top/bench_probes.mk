# BENCH ASSERTIONS
# Two checkers bound into the lanes assert, in every run of the top
# testbench's run list, what no port shows:
# - bit 10 of the clamp's prefix is 1 at positions 5 to 7, as the code ranges
#   of those positions give (tb/top/clamp_bit_check.sv)
# - the running read side of each FIFO never counts 16 words, the one count
#   at which an empty test on the low four bits would differ
#   (tb/top/fifo_count_check.sv)
# Each checker must fail once on a case that holds it to a rule that the
# design does not keep: position 4, whose range crosses 1024, and a count
# below 6, the priming level.
.PHONY: check-bench-assertions

ASSERT_DIR ?= build/bench_assertions

# An ECO gives the design file and bench folder of its patched copy
ASSERT_DESIGN := designs/lowari_edc.json
ASSERT_BENCH_DIR := tb/top
ASSERT_CHECKERS := $(ASSERT_BENCH_DIR)/clamp_bit_check.sv $(ASSERT_BENCH_DIR)/fifo_count_check.sv
ASSERT_BINDS := $(ASSERT_BENCH_DIR)/clamp_bit_bind.sv $(ASSERT_BENCH_DIR)/fifo_count_bind.sv
ASSERT_CASE_SOURCE := tests/cases/assertions
ASSERT_CASE_RUN := +test=workload +seed=1
ASSERT_BENCH = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ASSERT_DESIGN))

# $(call assert_case,CASE BIND,OTHER BIND,MESSAGE)
define assert_case
{ cat $(ASSERT_DIR)/sources.txt; printf '%s\n' $(ASSERT_CHECKERS) $(1) $(2); } > $(ASSERT_DIR)/$(notdir $(1)).f; \
$(call bench_simulate,$(ASSERT_DIR)/$(notdir $(1)).f,$(ASSERT_BENCH),$(ASSERT_CASE_RUN),$(ASSERT_DIR)/$(notdir $(1)).log); \
if [ $$simulator_status -ne 0 ] && grep -q "$(3)" $(ASSERT_DIR)/$(notdir $(1)).log; then \
  echo "PASS case $(notdir $(1)): the checker fails, as it must"; \
else \
  echo "FAIL case $(notdir $(1)): no '$(3)' (exit code $$simulator_status), see $(ASSERT_DIR)/$(notdir $(1)).log"; status=1; \
fi
endef

check-bench-assertions:
	rm -rf $(ASSERT_DIR) && mkdir -p $(ASSERT_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  $(ASSERT_DESIGN) > $(ASSERT_DIR)/sources.txt
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ASSERT_DESIGN) > $(ASSERT_DIR)/runs.txt
	{ cat $(ASSERT_DIR)/sources.txt; printf '%s\n' $(ASSERT_CHECKERS) $(ASSERT_BINDS); } > $(ASSERT_DIR)/lowari_edc.f
	@test -s $(ASSERT_DIR)/runs.txt || { echo "FAIL runs: no run in $(ASSERT_DESIGN)"; exit 1; }
	@status=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); log=$(ASSERT_DIR)/run$$index.log; \
	  $(call bench_simulate,$(ASSERT_DIR)/lowari_edc.f,$(ASSERT_BENCH),$$run,$$log); \
	  figures=$$(grep -cE "^FIGURE (clamp_prefix_bit10_lane[0-3]_position[4-7]|fifo_read_count_lane[0-3]) " $$log); \
	  if [ $$simulator_status -eq 0 ] && grep -q "^BENCH PASS" $$log && [ $$figures -eq 20 ]; then \
	    echo "PASS $$run: lane 0 $$(grep -E '^FIGURE clamp_prefix_bit10_lane0_position7 ' $$log | cut -d' ' -f3-6) at position 7, FIFO count $$(grep -E '^FIGURE fifo_read_count_lane0 ' $$log | cut -d' ' -f3-)"; \
	  else \
	    echo "FAIL $$run: exit code $$simulator_status, $$figures of 20 figures, see $$log"; grep -m 5 "ERROR" $$log; status=1; \
	  fi; \
	done < $(ASSERT_DIR)/runs.txt; \
	$(call assert_case,$(ASSERT_CASE_SOURCE)/position4_bind.sv,$(ASSERT_BENCH_DIR)/fifo_count_bind.sv,bit 10 of the clamp prefix at position 4 is 0); \
	$(call assert_case,$(ASSERT_CASE_SOURCE)/count6_bind.sv,$(ASSERT_BENCH_DIR)/clamp_bit_bind.sv,the running read side counts 6 words); \
	exit $$status
