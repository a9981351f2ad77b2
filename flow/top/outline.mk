# OUTLINE AND LATENCY CHECKS
# Included after the lane's and the top's rules, whose folders it uses. The
# checks read the finished databases and never build them, so a missing one
# fails the check. An ECO of the top gives its own final database, netlist
# and design file in OUTLINE_TOP_FINAL, LATENCY_TOP_NETLIST and
# LATENCY_DESIGN.
.PHONY: check-outline check-outline-cases check-latency check-latency-cases

OUTLINE_DIR ?= build/outline
OUTLINE_LANE_FLOORPLAN := $(LANE_BUILD)/floorplan/edc_lane.odb
OUTLINE_LANE_FINAL := $(LANE_BUILD)/final/edc_lane.odb
OUTLINE_TOP_FLOORPLAN := $(TOP_BUILD)/1_floorplan.odb
OUTLINE_TOP_FINAL := $(TOP_BUILD)/final/lowari_edc.odb

# $(call outline_check,LEVEL,STAGE,DATABASE,LOG,LANE FIGURES)
# The layout tool reads one database a session, so each database is checked
# in a run of its own. The lane's final run writes the figures that the top's
# final run compares with the lane masters.
define outline_check
OUTLINE_LEVEL=$(1) OUTLINE_STAGE=$(2) OUTLINE_DB=$(3) \
  OUTLINE_FIGURES=$$(dirname $(4))/$$(basename $(4) .log).figures OUTLINE_LANE_FIGURES=$(5) \
  $(PNR_SCRIPT_RUN) scripts/check_outline.tcl > $(4) 2>&1
endef

OUTLINE_RUNS := lane:floorplan:$(OUTLINE_LANE_FLOORPLAN) lane:final:$(OUTLINE_LANE_FINAL) \
  top:floorplan:$(OUTLINE_TOP_FLOORPLAN) top:final:$(OUTLINE_TOP_FINAL)

check-outline:
	rm -rf $(OUTLINE_DIR)/check && mkdir -p $(OUTLINE_DIR)/check
	@status=0; \
	for run in $(OUTLINE_RUNS); do \
	  level=$${run%%:*}; rest=$${run#*:}; stage=$${rest%%:*}; database=$${rest#*:}; \
	  log=$(OUTLINE_DIR)/check/$$level.$$stage.log; \
	  $(call outline_check,$$level,$$stage,$$database,$$log,$(OUTLINE_DIR)/check/lane.final.figures) || status=1; \
	  grep -E "^(PASS|FAIL|INFO) " $$log || { echo "FAIL $$level/$$stage: no verdict, see $$log"; tail -n 5 $$log; status=1; }; \
	done; \
	exit $$status

# BROKEN OUTLINES
# tests/cases/outline/make_cases.tcl writes each case of cases.txt from a
# copy of a real database. The check must fail without its database and on
# every case, naming the rule that the case breaks, and the real databases
# must pass that rule.
OUTLINE_CASE_SOURCE := tests/cases/outline
OUTLINE_CASE_DIR := $(OUTLINE_DIR)/cases

check-outline-cases:
	rm -rf $(OUTLINE_CASE_DIR) && mkdir -p $(OUTLINE_CASE_DIR)
	@for run in lane:final:$(OUTLINE_LANE_FINAL) lane:floorplan:$(OUTLINE_LANE_FLOORPLAN) top:final:$(OUTLINE_TOP_FINAL); do \
	  level=$${run%%:*}; rest=$${run#*:}; stage=$${rest%%:*}; database=$${rest#*:}; \
	  $(call outline_check,$$level,$$stage,$$database,$(OUTLINE_CASE_DIR)/base.$$level.$$stage.log,$(OUTLINE_CASE_DIR)/base.lane.final.figures) || true; \
	done
	@for run in lane:floorplan:$(OUTLINE_LANE_FLOORPLAN) top:final:$(OUTLINE_TOP_FINAL); do \
	  level=$${run%%:*}; rest=$${run#*:}; stage=$${rest%%:*}; database=$${rest#*:}; \
	  OUTLINE_CASE_LEVEL=$$level OUTLINE_CASE_DB=$$database OUTLINE_CASE_OUT=$(OUTLINE_CASE_DIR) \
	    $(PNR_SCRIPT_RUN) $(OUTLINE_CASE_SOURCE)/make_cases.tcl > $(OUTLINE_CASE_DIR)/make_cases.$$level.log 2>&1 || \
	    { echo "the cases from $$database were not written, see $(OUTLINE_CASE_DIR)/make_cases.$$level.log"; exit 1; }; \
	done
	@if $(call outline_check,top,final,$(OUTLINE_CASE_DIR)/missing.odb,$(OUTLINE_CASE_DIR)/missing.log,$(OUTLINE_CASE_DIR)/base.lane.final.figures); then \
	  echo "check_outline passed without its database"; exit 1; fi
	@grep -q "^FAIL inputs:" $(OUTLINE_CASE_DIR)/missing.log || \
	  { echo "check_outline failed without its database, but not on its inputs"; exit 1; }
	@echo "check_outline failed without its database, as it must"
	@while read case level stage rule; do \
	  case $$case in ''|'#'*) continue;; esac; \
	  log=$(OUTLINE_CASE_DIR)/$$case.log; \
	  if $(call outline_check,$$level,$$stage,$(OUTLINE_CASE_DIR)/$$case.odb,$$log,$(OUTLINE_CASE_DIR)/base.lane.final.figures); then \
	    echo "check_outline passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "check_outline failed $$case without failing $$rule"; tail -n 5 $$log; exit 1; }; \
	  if [ "$$rule" != inputs ] && ! grep -q "^PASS $$rule:" $(OUTLINE_CASE_DIR)/base.$$level.$$stage.log; then \
	    echo "the real database fails $$rule too, so $$case shows nothing"; exit 1; fi; \
	  echo "check_outline failed $$case on $$rule, as it must"; \
	done < $(OUTLINE_CASE_SOURCE)/cases.txt

# PER-LANE LATENCY
# The top testbench's latency run with the FIFO read probe bound into every
# lane, once on the RTL and once on the routed top netlist with the routed
# lane netlist in each lane. Each lane's latency from FIFO read to ser_data
# must be the interface specification's (10 lane cycles), within the limit of
# 14, and the same in every lane, and every later word must follow its read at
# that distance. At least one play of the run's 20-word segment is compared.
.PHONY: latency-report

LATENCY_DIR ?= $(OUTLINE_DIR)/latency
LATENCY_EXPECTED ?= 10
LATENCY_LIMIT := 14
LATENCY_MIN_WORDS := 20
LATENCY_DESIGN := designs/lowari_edc.json
LATENCY_TOP_NETLIST ?= $(TOP_BUILD)/final/lowari_edc.v
LATENCY_LANE_NETLIST ?= $(LANE_BUILD)/final/edc_lane.v
LATENCY_REPORT := runs/latency.rst
LATENCY_BENCH = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(LATENCY_DESIGN))
latency_limits = --expected $(LATENCY_EXPECTED) --limit $(LATENCY_LIMIT) --min-words $(LATENCY_MIN_WORDS)

check-latency: $(SCAN_CELLS_COPIED)
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)/rtl $(LATENCY_DIR)/netlist
	python3 scripts/lane_latency.py plusargs $(LATENCY_DESIGN) > $(LATENCY_DIR)/plusargs.txt
	python3 scripts/lane_latency.py sources $(LATENCY_DESIGN) > $(LATENCY_DIR)/rtl/lowari_edc.f
	python3 scripts/lane_latency.py netlist-sources $(LATENCY_DESIGN) --top $(LATENCY_TOP_NETLIST) \
	  --lane $(LATENCY_LANE_NETLIST) > $(LATENCY_DIR)/netlist/lowari_edc.f
	@status=0; \
	$(call bench_simulate,$(LATENCY_DIR)/rtl/lowari_edc.f,$(LATENCY_BENCH),$$(cat $(LATENCY_DIR)/plusargs.txt),$(LATENCY_DIR)/rtl/latency.log); \
	echo $$simulator_status > $(LATENCY_DIR)/rtl/status; \
	python3 scripts/lane_latency.py judge $(LATENCY_DIR)/rtl/latency.log --view rtl --status $$simulator_status \
	  $(latency_limits) || status=1; \
	$(call bench_simulate_netlist,$(LATENCY_DIR)/netlist/lowari_edc.f,$(LATENCY_BENCH),$$(cat $(LATENCY_DIR)/plusargs.txt),$(LATENCY_DIR)/netlist/latency.log); \
	echo $$simulator_status > $(LATENCY_DIR)/netlist/status; \
	python3 scripts/lane_latency.py judge $(LATENCY_DIR)/netlist/latency.log --view netlist --status $$simulator_status \
	  $(latency_limits) || status=1; \
	exit $$status

# The table of both runs, written only where both pass. It names the commit,
# with -dirty where tracked files differ from it.
latency-report: check-latency
	python3 scripts/lane_latency.py report $(latency_limits) \
	  --rtl-log $(LATENCY_DIR)/rtl/latency.log --rtl-status $$(cat $(LATENCY_DIR)/rtl/status) \
	  --netlist-log $(LATENCY_DIR)/netlist/latency.log --netlist-status $$(cat $(LATENCY_DIR)/netlist/status) \
	  --top-netlist $(LATENCY_TOP_NETLIST) --lane-netlist $(LATENCY_LANE_NETLIST) \
	  --plusargs "$$(cat $(LATENCY_DIR)/plusargs.txt)" \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo -dirty)" --out $(LATENCY_REPORT)

# WRONG EXPECTATIONS AND BROKEN LOGS
# The judgement must fail on a latency that the specification does not give,
# without the routed netlist, on a simulator that stops with an error,
# without a log, and on each case that tests/cases/latency/make_cases.py
# writes from the real RTL log. The real log must pass each rule that a case
# breaks.
LATENCY_CASE_SOURCE := tests/cases/latency
LATENCY_CASE_DIR := $(OUTLINE_DIR)/latency_cases
latency_judge = python3 scripts/lane_latency.py judge $(1) --view rtl --status 0 $(latency_limits) > $(2) 2>&1

check-latency-cases:
	rm -rf $(LATENCY_CASE_DIR) && mkdir -p $(LATENCY_CASE_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-latency LATENCY_DIR=$(LATENCY_CASE_DIR)/base > $(LATENCY_CASE_DIR)/base.log 2>&1 || \
	  { echo "the latency runs fail as they stand, so the cases show nothing, see $(LATENCY_CASE_DIR)/base.log"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-latency LATENCY_DIR=$(LATENCY_CASE_DIR)/expected_11 LATENCY_EXPECTED=11 \
	    > $(LATENCY_CASE_DIR)/expected_11.log 2>&1; then \
	  echo "check-latency passed with an expected latency of 11"; exit 1; fi
	@test $$(grep -c "^FAIL latency/lane0:" $(LATENCY_CASE_DIR)/expected_11.log) -eq 2 || \
	  { echo "check-latency failed with an expected latency of 11, but not on both views' latency"; exit 1; }
	@echo "check-latency failed with an expected latency of 11, as it must"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-latency LATENCY_DIR=$(LATENCY_CASE_DIR)/no_netlist \
	    LATENCY_TOP_NETLIST=$(LATENCY_CASE_DIR)/missing.v > $(LATENCY_CASE_DIR)/no_netlist.log 2>&1; then \
	  echo "check-latency passed without the routed top netlist"; exit 1; fi
	@echo "check-latency failed without the routed top netlist, as it must"
	@$(call bench_simulate,$(LATENCY_CASE_DIR)/base/rtl/lowari_edc.f,no_such_bench,$$(cat $(LATENCY_CASE_DIR)/base/plusargs.txt),$(LATENCY_CASE_DIR)/no_bench.sim.log); \
	if python3 scripts/lane_latency.py judge $(LATENCY_CASE_DIR)/no_bench.sim.log --view rtl --status $$simulator_status \
	    $(latency_limits) > $(LATENCY_CASE_DIR)/no_bench.log 2>&1; then \
	  echo "the judgement passed a simulator that stopped with exit code $$simulator_status"; exit 1; fi; \
	grep -q "^FAIL simulation:" $(LATENCY_CASE_DIR)/no_bench.log || \
	  { echo "the judgement failed a stopped simulator, but not on the simulation"; exit 1; }
	@echo "the judgement failed a simulator that stopped with an error, as it must"
	@if $(call latency_judge,$(LATENCY_CASE_DIR)/missing.sim.log,$(LATENCY_CASE_DIR)/missing.log); then \
	  echo "the judgement passed without a log"; exit 1; fi
	@echo "the judgement failed without a log, as it must"
	python3 $(LATENCY_CASE_SOURCE)/make_cases.py $(LATENCY_CASE_DIR)/base/rtl/latency.log $(LATENCY_CASE_DIR)
	@$(call latency_judge,$(LATENCY_CASE_DIR)/base/rtl/latency.log,$(LATENCY_CASE_DIR)/base.judge.log) || true
	@while read case rule; do \
	  case $$case in ''|'#'*) continue;; esac; \
	  if $(call latency_judge,$(LATENCY_CASE_DIR)/$$case.log,$(LATENCY_CASE_DIR)/$$case.judge.log); then \
	    echo "the judgement passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $(LATENCY_CASE_DIR)/$$case.judge.log || \
	    { echo "the judgement failed $$case without failing $$rule"; exit 1; }; \
	  grep -q "^PASS $$rule:" $(LATENCY_CASE_DIR)/base.judge.log || \
	    { echo "the real log fails $$rule too, so $$case shows nothing"; exit 1; }; \
	  echo "the judgement failed $$case on $$rule, as it must"; \
	done < $(LATENCY_CASE_SOURCE)/cases.txt
