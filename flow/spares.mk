# SPARE CELLS
# Every group of each level's spare plan must be in its final layout: the
# planned instances and masters and nothing more, placed within reach of the
# grid point, every input on the group's own tie net, driven by its own tie
# cell, and every output open. The check also counts the spares, and no
# placed logic cell may be farther than the plan's limit from a spare of
# each kind.
.PHONY: check-spares-lane check-spares-top check-spares-cases

SPARES_DIR := build/spares
SPARES_LANE_DEF ?= $(LANE_BUILD)/final/edc_lane.def
SPARES_TOP_DEF ?= $(TOP_BUILD)/final/lowari_edc.def

# The LEF files are the ones that the level's settings read.
SPARES_LANE_LEFS = $(shell printf 'source %s\nputs [concat $$cell_lefs $$macro_lefs]\n' $(LANE_SETTINGS) | \
  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) tclsh)
SPARES_TOP_LEFS = $(shell printf 'source %s\nputs [concat $$cell_lefs $$macro_lefs]\n' $(TOP_SETTINGS) | \
  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) \
  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) tclsh)

# $(call spares_check,DEF,PLAN,LEFS,LOG)
spares_check = python3 scripts/check_spares.py --def $(1) --plan $(2) $(addprefix --lef ,$(3)) > $(4) 2>&1

check-spares-lane:
	mkdir -p $(SPARES_DIR)
	@$(call spares_check,$(SPARES_LANE_DEF),flow/lane/spare_plan.txt,$(SPARES_LANE_LEFS),$(SPARES_DIR)/lane.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(SPARES_DIR)/lane.log || tail -n 5 $(SPARES_DIR)/lane.log; \
	exit $$status

check-spares-top:
	mkdir -p $(SPARES_DIR)
	@$(call spares_check,$(SPARES_TOP_DEF),flow/top/spare_plan.txt,$(SPARES_TOP_LEFS),$(SPARES_DIR)/top.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(SPARES_DIR)/top.log || tail -n 5 $(SPARES_DIR)/top.log; \
	exit $$status

# Each case that tests/cases/spares/make_cases.py writes from the lane's
# final DEF breaks the rules that cases.txt names. The check must fail every
# case on each of those rules, and the unbroken DEF must pass it.
SPARES_CASE_SOURCE := tests/cases/spares
SPARES_CASE_DIR := $(SPARES_DIR)/cases
SPARES_CASE_DEF ?= $(SPARES_LANE_DEF)
SPARES_CASE_PLAN ?= flow/lane/spare_plan.txt
SPARES_CASE_LEFS ?= $(SPARES_LANE_LEFS)

check-spares-cases:
	rm -rf $(SPARES_CASE_DIR) && mkdir -p $(SPARES_CASE_DIR)
	python3 $(SPARES_CASE_SOURCE)/make_cases.py $(SPARES_CASE_DEF) $(SPARES_CASE_DIR)
	@$(call spares_check,$(SPARES_CASE_DEF),$(SPARES_CASE_PLAN),$(SPARES_CASE_LEFS),$(SPARES_CASE_DIR)/base.log) || \
	  { echo "check_spares fails the unbroken DEF"; grep "^FAIL" $(SPARES_CASE_DIR)/base.log; exit 1; }; \
	echo "check_spares passes the unbroken DEF"; \
	while read case rules; do \
	  log=$(SPARES_CASE_DIR)/$$case.log; \
	  if $(call spares_check,$(SPARES_CASE_DIR)/$$case.def,$(SPARES_CASE_PLAN),$(SPARES_CASE_LEFS),$$log); then \
	    echo "check_spares passed the broken case $$case"; exit 1; fi; \
	  for rule in $$rules; do \
	    grep -q "^FAIL $$rule:" $$log || \
	      { echo "check_spares failed $$case without failing $$rule"; grep "^FAIL" $$log; exit 1; }; \
	    grep -q "^PASS $$rule:" $(SPARES_CASE_DIR)/base.log || \
	      { echo "the unbroken DEF does not pass $$rule, so $$case shows nothing"; exit 1; }; \
	  done; \
	  echo "check_spares failed $$case on $$rules, as it must"; \
	done < $(SPARES_CASE_SOURCE)/cases.txt
