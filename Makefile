THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

# GRADES
# One layout serves both grades. It is built with the 9 GBd grade's
# constraints, and GRADE=8gbd signs the same layout off at 1.0 ns with the
# 8 GBd grade's sign-off configurations, functional constraints and share
# of the core_clk interface (make signoff GRADE=8gbd, make views
# GRADE=8gbd). The checks that read the period then write to folders of
# their own; the others read the layout alone and run the same in both.
GRADE ?= 9gbd
ifeq ($(GRADE),9gbd)
GRADE_SUFFIX :=
GRADE_FEED_SHARE :=
else ifeq ($(GRADE),8gbd)
GRADE_SUFFIX := _8gbd
# The top's share of the core_clk interface at 1.0 ns (specification,
# Interface budgets); the top's settings give the 9 GBd grade's.
GRADE_FEED_SHARE := 550
else
$(error GRADE is 9gbd or 8gbd, not $(GRADE))
endif
GRADE_LANE_FUNC_SDC := constraints/edc_lane$(GRADE_SUFFIX).func.sdc
GRADE_TOP_FUNC_SDC := constraints/lowari_edc$(GRADE_SUFFIX).func.sdc
# In a recipe, the grade's constraints of level $(1) in mode $(2), which may
# be a shell variable: shift mode runs on scan_clk alone, the same in both
# grades.
grade_sdc = constraints/$(1)$$(test $(2) = func && echo '$(GRADE_SUFFIX)').$(2).sdc

include tools/tools.mk
include tools/fourstate.mk
include tools/latency.mk
include tb/lane/clamp_range.mk
include tb/lane/fifo_restart.mk

.PHONY: all synth-lane floorplan-lane place-lane picture-lane \
  check-lane-place check-lane-place-cases check-floorplan check-floorplan-cases \
  equiv-lane-synth equiv-lane-place early-lane ci

all: place-lane

# LANE (edc_lane)
LANE_BUILD ?= build/edc_lane
LANE_FLOW := flow/lane
LANE_SETTINGS := $(LANE_FLOW)/settings.tcl
LANE_FUNC_SDC := constraints/edc_lane.func.sdc
LANE_DESIGN := designs/edc_lane.json
LANE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN))
LANE_PARAMS :=
LANE_PICTURE := runs/img/edc_lane_place.png
export LANE_BUILD

ifeq ($(strip $(LANE_RTL)),)
$(error no RTL files for edc_lane: $(LANE_DESIGN) is missing or lists none)
endif

# CONTENT STAMPS
# A stage reruns when the content of its own inputs changes, not their
# dates. Each stamp holds a hash of those files and of the settings that
# make names, and it is rewritten only when the hash differs.
define lane_stamp
$(shell mkdir -p $(LANE_BUILD)/stamps && \
  hash=$$( { echo '$(3)'; cat $(2); } | sha256sum) && \
  if [ "$$hash" != "$$(cat $(LANE_BUILD)/stamps/$(1) 2>/dev/null)" ]; then echo "$$hash" > $(LANE_BUILD)/stamps/$(1); fi)$(LANE_BUILD)/stamps/$(1)
endef

LANE_SYNTH_STAMP := $(call lane_stamp,synth,$(LANE_RTL) $(LANE_FUNC_SDC) $(LANE_SETTINGS) tools/synth.tcl,$(LANE_RTL) $(LANE_PARAMS))
LANE_FLOORPLAN_STAMP := $(call lane_stamp,floorplan,$(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/scan_swap.tcl $(LANE_SETTINGS),$(THREADS))
LANE_PLACE_STAMP := $(call lane_stamp,place,$(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl flow/spares.tcl $(LANE_FLOW)/spare_plan.txt $(LANE_SETTINGS) $(LANE_FUNC_SDC),$(THREADS))
LANE_PICTURE_STAMP := $(call lane_stamp,picture,$(LANE_FLOW)/picture.tcl $(LANE_SETTINGS),)

synth-lane: $(LANE_BUILD)/synth/edc_lane.v
floorplan-lane: $(LANE_BUILD)/floorplan/edc_lane.odb
place-lane: $(LANE_BUILD)/place/edc_lane.odb
picture-lane: $(LANE_PICTURE)

# SYNTHESIS
$(LANE_BUILD)/synth/edc_lane.v: $(LANE_SYNTH_STAMP)
	rm -rf $(LANE_BUILD)/synth
	$(call synthesize,$(LANE_SETTINGS),$(LANE_FUNC_SDC),$(LANE_BUILD)/synth,$(LANE_RTL),$(LANE_PARAMS))

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(LANE_BUILD)/floorplan/edc_lane.odb: $(LANE_FLOORPLAN_STAMP) $(LANE_BUILD)/synth/edc_lane.v
	rm -rf $(LANE_BUILD)/floorplan
	$(call layout,$(LANE_FLOW)/floorplan.tcl,$(LANE_BUILD)/floorplan/floorplan.log)
	cat $(LANE_BUILD)/floorplan/summary.txt

# GLOBAL AND DETAILED PLACEMENT
$(LANE_BUILD)/place/edc_lane.odb: $(LANE_PLACE_STAMP) $(LANE_BUILD)/floorplan/edc_lane.odb
	rm -rf $(LANE_BUILD)/place
	$(call layout,$(LANE_FLOW)/place.tcl,$(LANE_BUILD)/place/place.log)
	cat $(LANE_BUILD)/place/summary.txt

# PICTURE
# The layout tool draws no pictures, so OpenROAD draws the placed DEF.
$(LANE_PICTURE): $(LANE_PICTURE_STAMP) $(LANE_BUILD)/place/edc_lane.odb
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_BUILD)/place/edc_lane.def PICTURE_PNG=$@ \
	  timeout 600 openroad -no_splash -gui $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/picture.log 2>&1 || \
	  { tail -n 20 $(LANE_BUILD)/picture.log; exit 1; }
	test -s $@

# FLOORPLAN CHECK
# The placed lane against the floorplan targets of its settings.
check-floorplan: $(LANE_BUILD)/place/edc_lane.odb
	FLOORPLAN_DEF=$(LANE_BUILD)/place/edc_lane.def FLOORPLAN_SETTINGS=$(LANE_SETTINGS) \
	  $(PNR_SCRIPT_RUN) scripts/check_floorplan.tcl

# The check must fail on a missing input, and on each case that
# tests/cases/floorplan/make_cases.py wrote, naming the rule that the case
# breaks, a rule that the unbroken base case passes.
CASE_SOURCE := tests/cases/floorplan
CASE_DIR := $(LANE_BUILD)/cases
check_case = FLOORPLAN_DEF=$(1) FLOORPLAN_SETTINGS=$(LANE_SETTINGS) \
  $(PNR_SCRIPT_RUN) scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan-cases:
	rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)
	@if $(call check_case,$(CASE_DIR)/missing.def,$(CASE_DIR)/missing.log); then \
	  echo "check_floorplan passed without its input"; exit 1; fi
	@echo "check_floorplan failed without its input, as it must"
	@$(call check_case,$(CASE_SOURCE)/base.def,$(CASE_DIR)/base.log) || true
	@while read case rule; do \
	  if $(call check_case,$(CASE_SOURCE)/$$case.def,$(CASE_DIR)/$$case.log); then \
	    echo "check_floorplan passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $(CASE_DIR)/$$case.log || \
	    { echo "check_floorplan failed $$case without failing $$rule"; exit 1; }; \
	  if [ $$case != base ] && ! grep -q "^PASS $$rule:" $(CASE_DIR)/base.log; then \
	    echo "the base case fails $$rule too, so $$case shows nothing"; exit 1; fi; \
	  echo "check_floorplan failed $$case on $$rule, as it must"; \
	done < $(CASE_SOURCE)/cases.txt

# PLACEMENT CHECK
# The placed lane must have every endpoint and input constrained in func
# mode, no constraint query that matches nothing in either mode, legal
# macros and cells, and every supply pin on a joined grid.
LANE_SHIFT_SDC := constraints/edc_lane.shift.sdc
PLACED_DIR := $(LANE_BUILD)/check_placed
placed_check = PLACED_DEF=$(1) PLACED_SETTINGS=$(LANE_SETTINGS) PLACED_SDC=$(2) PLACED_MODE=$(3) \
  $(PNR_SCRIPT_RUN) scripts/check_placed.tcl > $(4) 2>&1

check-lane-place: $(LANE_BUILD)/place/edc_lane.odb
	mkdir -p $(PLACED_DIR)
	@status=0; \
	$(call placed_check,$(LANE_BUILD)/place/edc_lane.def,$(LANE_FUNC_SDC),func,$(PLACED_DIR)/func.log) || status=1; \
	$(call placed_check,$(LANE_BUILD)/place/edc_lane.def,$(LANE_SHIFT_SDC),shift,$(PLACED_DIR)/shift.log) || status=1; \
	grep -hE "^(PASS|FAIL|NOT RUN)" $(PLACED_DIR)/func.log $(PLACED_DIR)/shift.log; \
	exit $$status

# Each case that tests/cases/placed/make_cases.py writes from the placed
# lane breaks one rule, which cases.txt names. The check must fail on a
# missing input and on every case, naming that rule, and the unbroken
# inputs must pass it.
PLACED_CASE_SOURCE := tests/cases/placed
PLACED_CASE_DIR := $(LANE_BUILD)/placed_cases

check-lane-place-cases: $(LANE_BUILD)/place/edc_lane.odb
	rm -rf $(PLACED_CASE_DIR) && mkdir -p $(PLACED_CASE_DIR)
	python3 $(PLACED_CASE_SOURCE)/make_cases.py $(LANE_BUILD)/place/edc_lane.def \
	  $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $(PLACED_CASE_DIR)
	@if $(call placed_check,$(PLACED_CASE_DIR)/missing.def,$(LANE_FUNC_SDC),func,$(PLACED_CASE_DIR)/missing.log); then \
	  echo "check_placed passed without its input"; exit 1; fi
	@echo "check_placed failed without its input, as it must"
	@$(call placed_check,$(LANE_BUILD)/place/edc_lane.def,$(LANE_FUNC_SDC),func,$(PLACED_CASE_DIR)/base.func.log) || true
	@$(call placed_check,$(LANE_BUILD)/place/edc_lane.def,$(LANE_SHIFT_SDC),shift,$(PLACED_CASE_DIR)/base.shift.log) || true
	@while read case rule; do \
	  def=$(LANE_BUILD)/place/edc_lane.def; sdc=$(LANE_FUNC_SDC); mode=func; \
	  case $$case in \
	    *.shift.sdc) sdc=$(PLACED_CASE_DIR)/$$case; mode=shift;; \
	    *.sdc) sdc=$(PLACED_CASE_DIR)/$$case;; \
	    *.def) def=$(PLACED_CASE_DIR)/$$case;; \
	  esac; \
	  log=$(PLACED_CASE_DIR)/$$case.log; \
	  if $(call placed_check,$$def,$$sdc,$$mode,$$log); then \
	    echo "check_placed passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "check_placed failed $$case without failing $$rule"; tail -n 5 $$log; exit 1; }; \
	  grep -q "^PASS $$rule:" $(PLACED_CASE_DIR)/base.$$mode.log || \
	    { echo "the unbroken inputs fail $$rule too, so $$case shows nothing"; exit 1; }; \
	  echo "check_placed failed $$case on $$rule, as it must"; \
	done < $(PLACED_CASE_SOURCE)/cases.txt

# EQUIVALENCE
LANE_EQUIV_LIBS = $(shell printf 'source %s\nputs [concat $$lib_files(SS) $$macro_lib_files]\n' $(LANE_SETTINGS) | tclsh)
LANE_CLOCKS := core_clk lane_clk scan_clk

equiv-lane-synth: $(LANE_BUILD)/synth/edc_lane.v
	$(call prove_equal,edc_lane,$(LANE_EQUIV_LIBS),$(LANE_RTL),$(LANE_BUILD)/synth/edc_lane.v,$(LANE_BUILD)/synth/stages,$(LANE_CLOCKS),$(LANE_BUILD)/equiv_synth)

equiv-lane-place: $(LANE_BUILD)/place/edc_lane.odb
	$(call prove_equal,edc_lane,$(LANE_EQUIV_LIBS),$(LANE_RTL),$(LANE_BUILD)/place/edc_lane.v,$(LANE_BUILD)/synth/stages,$(LANE_CLOCKS),$(LANE_BUILD)/equiv_place)

# SIGN-OFF RUNS
# $(call signoff_run,ARGUMENTS,OUT FOLDER)
# A run passes here only with a verdict of SIGNOFF PARTIAL or SIGNOFF OPEN,
# since every run made here leaves checks out.
define signoff_run
mkdir -p $(dir $(2))
signoff run $(1) --out $(2) > $(2).log 2>&1; status=$$?; \
  verdict=$$(tail -n 1 $(2).log); echo "$$verdict"; \
  if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PARTIAL|OPEN)'; then \
    grep -E "^ *(FAIL|ERROR)|fail" $(2).log | head -n 30; echo "see $(2).log"; exit 1; fi
endef

# EARLY SIGN-OFF
# Constraints and taps of the placed lane, in every mode and corner.
EARLY_LANE_OUT ?= build/signoff/edc_lane$(GRADE_SUFFIX).early
early-lane: $(LANE_BUILD)/place/edc_lane.odb
	$(call signoff_run,signoff/edc_lane$(GRADE_SUFFIX).toml --early $(LANE_BUILD)/place/edc_lane.def,$(EARLY_LANE_OUT))

# LANE CLOCK TREE, ROUTING AND FINAL VIEWS
include flow/lane/route.mk

# TOP (lowari_edc)
include flow/top/top.mk
include flow/top/route.mk

# SCAN SHIFT SIMULATION
include tools/scan.mk

# FLAT TIMING ACROSS THE HIERARCHY
include flow/flat/flat.mk

# OUTLINE, UTILIZATION, CHANNELS AND PER-LANE LATENCY
include flow/top/outline.mk

# SKEW SCHEDULE REPORT
# Every scheduled sink of both levels against its written offset, measured
# on the final layouts at SS and at FF, one corner a session, together with
# the clock reports' figures at both corners. SS is judged. The report names
# each input by its SHA-256 and is written under build/, so that a release
# run leaves the checkout as it is. make schedule-report-copy makes it again
# and copies it to runs/, where it is committed.
SCHEDULE_DIR := build/schedule$(GRADE_SUFFIX)
SCHEDULE_REPORT := $(SCHEDULE_DIR)/schedule-report.rst
SCHEDULE_RECORD := runs/schedule-report$(GRADE_SUFFIX).rst
SCHEDULE_SOURCES := $(LANE_SCHEDULE) $(TOP_SCHEDULE) scripts/schedule_report.tcl scripts/schedule_document.py \
  scripts/clock_report.tcl scripts/clock_report_top.tcl tools/layout_hooks.tcl flow/openrcx.tcl flow/rcx.tcl $(LANE_SETTINGS) $(TOP_SETTINGS) \
  $(GRADE_LANE_FUNC_SDC) $(GRADE_TOP_FUNC_SDC)

# $(call schedule_session,LEVEL,CORNER,DEF,SCHEDULE,TABLE,LOG)
schedule_session = SCHEDULE_LEVEL=$(1) SCHEDULE_CORNER=$(2) SCHEDULE_DEF=$(3) SCHEDULE_CSV=$(4) SCHEDULE_OUT=$(5) \
  SCHEDULE_SDC=$(if $(filter lane,$(1)),$(GRADE_LANE_FUNC_SDC),$(GRADE_TOP_FUNC_SDC)) \
  SCHEDULE_SETTINGS=$(if $(filter lane,$(1)),$(LANE_SETTINGS),$(TOP_SETTINGS)) \
  SCHEDULE_LANE_ARRIVALS=$(LANE_BUILD)/views/edc_lane_clocks_$$(echo $(2) | tr A-Z a-z).txt \
  THREADS=$(THREADS) TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
  $(PNR_SCRIPT_RUN) scripts/schedule_report.tcl > $(6) 2>&1

SCHEDULE_LANE_DEF := $(LANE_BUILD)/final/edc_lane.def
SCHEDULE_TOP_DEF := $(TOP_BUILD)/final/lowari_edc.def
SCHEDULE_DOCUMENT = python3 scripts/schedule_document.py \
  --lane $(SCHEDULE_DIR)/lane_ss.tsv $(SCHEDULE_DIR)/lane_ff.tsv \
  --top $(SCHEDULE_DIR)/top_ss.tsv $(SCHEDULE_DIR)/top_ff.tsv \
  --lane-schedule $(LANE_SCHEDULE) --top-schedule $(TOP_SCHEDULE) \
  --lane-clock-reports $(SCHEDULE_DIR)/clock_lane_ss.txt $(SCHEDULE_DIR)/clock_lane_ff.txt \
  --top-clock-reports $(SCHEDULE_DIR)/clock_top_ss.txt $(1) \
  --lane-arrivals $(LANE_BUILD)/views/edc_lane_clocks_ss.txt $(LANE_BUILD)/views/edc_lane_clocks_ff.txt \
  --source $(SCHEDULE_DIR)/source.txt --out $(2)

.PHONY: schedule-report schedule-report-copy schedule-report-cases
schedule-report: $(LANE_BUILD)/final/edc_lane.gds $(TOP_BUILD)/final/lowari_edc.gds $(LANE_VIEWS_SOURCE)
	rm -rf $(SCHEDULE_DIR) && mkdir -p $(SCHEDULE_DIR)
	{ echo "the routed lane \`\`$(SCHEDULE_LANE_DEF)\`\`, SHA-256 $$(sha256sum $(SCHEDULE_LANE_DEF) | cut -c1-16), whose GDS has SHA-256 $$(sha256sum $(LANE_BUILD)/final/edc_lane.gds | cut -c1-16)"; \
	  echo "the routed top \`\`$(SCHEDULE_TOP_DEF)\`\`, SHA-256 $$(sha256sum $(SCHEDULE_TOP_DEF) | cut -c1-16), whose GDS has SHA-256 $$(sha256sum $(TOP_BUILD)/final/lowari_edc.gds | cut -c1-16)"; \
	  echo "the lane's tables of arrivals in \`\`$(LANE_BUILD)/views\`\`, SHA-256 $$(cat $(LANE_BUILD)/views/edc_lane_clocks_ss.txt $(LANE_BUILD)/views/edc_lane_clocks_ff.txt | sha256sum | cut -c1-16)"; \
	  for file in $(SCHEDULE_SOURCES); do echo "\`\`$$file\`\`, SHA-256 $$(sha256sum $$file | cut -c1-16)"; done; } > $(SCHEDULE_DIR)/source.txt
	@status=0; \
	for corner in SS FF; do \
	  suffix=$$(echo $$corner | tr A-Z a-z); \
	  $(call schedule_session,lane,$$corner,$(SCHEDULE_LANE_DEF),$(LANE_SCHEDULE),$(SCHEDULE_DIR)/lane_$$suffix.tsv,$(SCHEDULE_DIR)/lane_$$suffix.log) || status=1; \
	  $(call schedule_session,top,$$corner,$(SCHEDULE_TOP_DEF),$(TOP_SCHEDULE),$(SCHEDULE_DIR)/top_$$suffix.tsv,$(SCHEDULE_DIR)/top_$$suffix.log) || status=1; \
	  $(call lane_clock_report,$(SCHEDULE_LANE_DEF),$(LANE_SCHEDULE),$$corner,$(SCHEDULE_DIR)/clock_lane_$$suffix.txt) || true; \
	  $(call top_clock_report,$(SCHEDULE_TOP_DEF),$(TOP_SCHEDULE),$$corner,$(SCHEDULE_DIR)/clock_top_$$suffix.txt,$(LANE_BUILD)/views/edc_lane_clocks_$$suffix.txt) || true; \
	done; \
	grep -hE "^(FAIL|schedule report)" $(SCHEDULE_DIR)/*.log; \
	$(call SCHEDULE_DOCUMENT,$(SCHEDULE_DIR)/clock_top_ff.txt,$(SCHEDULE_REPORT)) || status=1; \
	exit $$status

# Only a report that has just passed is copied.
schedule-report-copy: schedule-report
	cp $(SCHEDULE_REPORT) $(SCHEDULE_RECORD)

# The lane's SS session must fail without its layout and on each schedule
# in tests/cases/schedule, naming the rule that cases.txt gives, while the
# written schedule passes. The report must also fail when a clock report
# disagrees with a session by 1 ps at one sink.
SCHEDULE_CASE_SOURCE := tests/cases/schedule
SCHEDULE_CASE_DIR := $(SCHEDULE_DIR)/cases

schedule-report-cases: schedule-report
	rm -rf $(SCHEDULE_CASE_DIR) && mkdir -p $(SCHEDULE_CASE_DIR)
	@if $(call schedule_session,lane,SS,$(SCHEDULE_CASE_DIR)/missing.def,$(LANE_SCHEDULE),$(SCHEDULE_CASE_DIR)/missing.tsv,$(SCHEDULE_CASE_DIR)/missing.log); then \
	  echo "schedule_report passed without its layout"; exit 1; fi
	@grep -q "^FAIL inputs:" $(SCHEDULE_CASE_DIR)/missing.log || \
	  { echo "schedule_report failed without its layout but not on its inputs"; exit 1; }
	@echo "schedule_report failed without its layout, as it must"
	@grep -q "^schedule report: every scheduled sink measured at SS" $(SCHEDULE_DIR)/lane_ss.log || \
	  { echo "the written schedule fails too, so the cases show nothing"; exit 1; }
	@while read case rule; do \
	  log=$(SCHEDULE_CASE_DIR)/$$case.log; \
	  if $(call schedule_session,lane,SS,$(SCHEDULE_LANE_DEF),$(SCHEDULE_CASE_SOURCE)/$$case.csv,$(SCHEDULE_CASE_DIR)/$$case.tsv,$$log); then \
	    echo "schedule_report passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "schedule_report failed $$case without failing $$rule"; tail -n 5 $$log; exit 1; }; \
	  grep "^FAIL $$rule:" $$log | head -n 1; \
	  echo "schedule_report failed $$case on $$rule, as it must"; \
	done < $(SCHEDULE_CASE_SOURCE)/cases.txt
	awk '/^(INFO|PASS|FAIL) schedule:/ && !done { match($$0, /offset -?[0-9.]+ ps/); \
	  value = substr($$0, RSTART + 7, RLENGTH - 10) + 1.0; \
	  $$0 = substr($$0, 1, RSTART - 1) sprintf("offset %.1f ps", value) substr($$0, RSTART + RLENGTH); done = 1 } {print}' \
	  $(SCHEDULE_DIR)/clock_top_ff.txt > $(SCHEDULE_CASE_DIR)/clock_top_ff.txt
	@if $(call SCHEDULE_DOCUMENT,$(SCHEDULE_CASE_DIR)/clock_top_ff.txt,$(SCHEDULE_CASE_DIR)/report.rst) \
	  > $(SCHEDULE_CASE_DIR)/document.log 2>&1; then \
	  echo "schedule_document passed a clock report that disagrees with it"; exit 1; fi
	@grep -q "in the clock report" $(SCHEDULE_CASE_DIR)/document.log || \
	  { echo "schedule_document failed the disagreeing clock report for another reason"; cat $(SCHEDULE_CASE_DIR)/document.log; exit 1; }
	@cat $(SCHEDULE_CASE_DIR)/document.log
	@echo "schedule_document failed a clock report that disagrees with it, as it must"

# ASSERTIONS BOUND INTO THE LANES
include flow/top/bench_probes.mk

# SPARE CELLS
include flow/spares.mk

# HAND-MADE MUTANTS OF SEQ_DONE
include flow/seq_done_mutants.mk

# THE TOP BENCH ON THE TOP BEFORE ITS RELEASE 3.1 MENDS
include tb/top/top_mends.mk

# METAL-ONLY CHANGE OF THE ROUTED TOP
include flow/metal_eco/metal_eco.mk

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and stand-alone constraints of both
# levels, from their final layouts (make views, views-lane, views-top).
include flow/views/views.mk

# DRC MARKERS AT THE TABLES' PINS
# The top's DRC draws the tables inside the lanes without their LEF pins, so
# the lane's wires on those pins leave M4.W.3 markers there. This check reads
# the top's sign-off run and fails on any judged marker of another rule or
# outside every table pin, and on a run of another layout.
.PHONY: check-drc-table-pins check-drc-table-pins-cases

TOP_DRC_DIR ?= build/signoff/lowari_edc$(GRADE_SUFFIX)/drc
TABLE_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef
TABLE_PINS_DIR := build/drc_table_pins$(GRADE_SUFFIX)
TABLE_PINS_TOP_FINAL := $(TOP_BUILD)/final
TABLE_PINS_RUN_INPUTS := $(LANE_BUILD)/final/edc_lane.gds
table_pins_check = python3 scripts/check_table_pin_markers.py --drc $(1) \
  --top-def $(TABLE_PINS_TOP_FINAL)/lowari_edc.def --lane-def $(LANE_BUILD)/final/edc_lane.def \
  --table-lef $(TABLE_LEF) $(addprefix --run-input ,$(TABLE_PINS_RUN_INPUTS)) > $(2) 2>&1

check-drc-table-pins:
	mkdir -p $(TABLE_PINS_DIR)
	@$(call table_pins_check,$(TOP_DRC_DIR),$(TABLE_PINS_DIR)/check.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(TABLE_PINS_DIR)/check.log || tail -n 5 $(TABLE_PINS_DIR)/check.log; \
	exit $$status

# Each case that tests/cases/drc_pins/make_cases.py writes from the real run
# breaks the rule that cases.txt names. The check must fail every case on
# that rule, and the real run must pass it.
TABLE_PINS_CASE_SOURCE := tests/cases/drc_pins
TABLE_PINS_CASE_DIR := $(TABLE_PINS_DIR)/cases

check-drc-table-pins-cases:
	rm -rf $(TABLE_PINS_CASE_DIR) && mkdir -p $(TABLE_PINS_CASE_DIR)
	python3 $(TABLE_PINS_CASE_SOURCE)/make_cases.py $(TOP_DRC_DIR) $(TABLE_PINS_CASE_DIR)
	@$(call table_pins_check,$(TABLE_PINS_CASE_DIR)/base/drc,$(TABLE_PINS_CASE_DIR)/base.log) || \
	  { echo "check_table_pin_markers fails the unbroken run"; tail -n 5 $(TABLE_PINS_CASE_DIR)/base.log; exit 1; }
	@while read case rule; do \
	  log=$(TABLE_PINS_CASE_DIR)/$$case.log; \
	  if $(call table_pins_check,$(TABLE_PINS_CASE_DIR)/$$case/drc,$$log); then \
	    echo "check_table_pin_markers passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "check_table_pin_markers failed $$case without failing $$rule"; tail -n 5 $$log; exit 1; }; \
	  grep -q "^PASS $$rule:" $(TABLE_PINS_CASE_DIR)/base.log || \
	    { echo "the unbroken run does not pass $$rule, so $$case shows nothing"; exit 1; }; \
	  echo "check_table_pin_markers failed $$case on $$rule, as it must"; \
	done < $(TABLE_PINS_CASE_SOURCE)/cases.txt

# THE 8 GBD GRADE'S CONSTRAINTS AND DESIGN DESCRIPTIONS
# scripts/grade_constraints.py writes the 8 GBd functional constraints of
# each level from the 9 GBd ones, and they are committed. The check writes
# them again and fails unless the committed files are the same, and it must
# fail on a 9 GBd file in which one lane budget no longer reads 628 ps and
# on an 8 GBd file edited by hand. Each level's 8 GBd design description
# must be its 9 GBd one with the clocks at 1.0 ns and the 8 GBd
# constraints (scripts/check_grade_design.py), and the check must fail on
# one that drops an RTL file.
GRADE_CONSTRAINTS_DIR := build/grade_constraints
GRADE_CONSTRAINT_LEVELS := edc_lane lowari_edc
grade_constraints = python3 scripts/grade_constraints.py --level $(1) --source $(2) --out $(3)

.PHONY: grade-constraints check-grade-files
grade-constraints:
	for level in $(GRADE_CONSTRAINT_LEVELS); do \
	  $(call grade_constraints,$$level,constraints/$$level.func.sdc,constraints/$${level}_8gbd.func.sdc) || exit 1; \
	done

check-grade-files:
	rm -rf $(GRADE_CONSTRAINTS_DIR) && mkdir -p $(GRADE_CONSTRAINTS_DIR)
	@for level in $(GRADE_CONSTRAINT_LEVELS); do \
	  $(call grade_constraints,$$level,constraints/$$level.func.sdc,$(GRADE_CONSTRAINTS_DIR)/$${level}_8gbd.func.sdc) || exit 1; \
	  cmp constraints/$${level}_8gbd.func.sdc $(GRADE_CONSTRAINTS_DIR)/$${level}_8gbd.func.sdc || \
	    { echo "constraints/$${level}_8gbd.func.sdc is not what make grade-constraints writes"; exit 1; }; \
	  echo "constraints/$${level}_8gbd.func.sdc is what make grade-constraints writes"; \
	done
	sed '0,/-max 628 /s//-max 640 /' constraints/edc_lane.func.sdc > $(GRADE_CONSTRAINTS_DIR)/budget_640.sdc
	@if $(call grade_constraints,edc_lane,$(GRADE_CONSTRAINTS_DIR)/budget_640.sdc,$(GRADE_CONSTRAINTS_DIR)/budget_640_8gbd.sdc) \
	  2> $(GRADE_CONSTRAINTS_DIR)/budget_640.log; then echo "grade_constraints passed a lane budget of 640 ps"; exit 1; fi
	@grep -q "matched 3 times, not 4" $(GRADE_CONSTRAINTS_DIR)/budget_640.log || \
	  { echo "grade_constraints failed the 640 ps budget for another reason"; cat $(GRADE_CONSTRAINTS_DIR)/budget_640.log; exit 1; }
	@cat $(GRADE_CONSTRAINTS_DIR)/budget_640.log
	@echo "grade_constraints failed a lane budget of 640 ps, as it must"
	sed 's/-period 1000 \[get_ports core_clk\]/-period 999 [get_ports core_clk]/' constraints/lowari_edc_8gbd.func.sdc > $(GRADE_CONSTRAINTS_DIR)/edited_8gbd.sdc
	@if cmp -s $(GRADE_CONSTRAINTS_DIR)/edited_8gbd.sdc $(GRADE_CONSTRAINTS_DIR)/lowari_edc_8gbd.func.sdc; then \
	  echo "the check takes an 8 GBd file with core_clk at 999 ps for what make grade-constraints writes"; exit 1; fi
	@echo "the check fails an 8 GBd file with core_clk at 999 ps, as it must"
	@for level in $(GRADE_CONSTRAINT_LEVELS); do \
	  python3 scripts/check_grade_design.py --level $$level designs/$$level.json designs/$${level}_8gbd.json || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"].pop(); json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  designs/edc_lane_8gbd.json $(GRADE_CONSTRAINTS_DIR)/dropped_file.json
	@if python3 scripts/check_grade_design.py --level edc_lane designs/edc_lane.json $(GRADE_CONSTRAINTS_DIR)/dropped_file.json \
	  > $(GRADE_CONSTRAINTS_DIR)/dropped_file.log; then echo "check_grade_design passed a description without an RTL file"; exit 1; fi
	@grep -q "^FAIL grade: .* in 'files'" $(GRADE_CONSTRAINTS_DIR)/dropped_file.log || \
	  { echo "check_grade_design failed the dropped file for another reason"; cat $(GRADE_CONSTRAINTS_DIR)/dropped_file.log; exit 1; }
	@cat $(GRADE_CONSTRAINTS_DIR)/dropped_file.log
	@echo "check_grade_design failed a description without an RTL file, as it must"

# SIGN-OFF
# Both levels from the RTL to their GDS, the sign-off command on the lane
# and then on the top, whose levels check reads the lane's run of the same
# grade, and then the project's own checks. Every step runs, and the target
# fails at the end if any of them failed or if any level is not SIGNOFF
# PASS. GRADE=8gbd signs the same layouts off with the 8 GBd grade's
# configurations, and keeps its logs in a folder of their own.
SIGNOFF_OWN_CHECKS := clock-report-lane clock-report-top check-scan check-fourstate \
  flat-timing check-outline check-latency check-bench-assertions equiv-lane-final check-drc-table-pins \
  check-clamp-range schedule-report check-spares-lane check-spares-top check-spares-cases \
  check-spare-reach-lane check-spare-reach-top spare-reach-cases flat-timing-cases check-fifo-restart \
  check-grade-files
SIGNOFF_LEVELS := edc_lane lowari_edc
SIGNOFF_LOGS := build/signoff$(if $(GRADE_SUFFIX),/grade$(GRADE_SUFFIX))

.PHONY: signoff
signoff:
	$(MAKE) lane-views-final final-top
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  level=$${level}$(GRADE_SUFFIX); \
	  signoff run signoff/$$level.toml > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	  verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log); echo "$$level: $$verdict"; \
	  echo "$$verdict" | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1 && echo "$$check: passed" || \
	    { echo "$$check: FAILED, see $(SIGNOFF_LOGS)/$$check.log"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "every level is SIGNOFF PASS and every own check passed ($(GRADE))"

# PICTURES OF THE GDS
# KLayout draws the signal metals of each final GDS; the pictures are
# committed under runs/img.
PYTHON_EXE ?= python3
GDS_PICTURES := runs/img/edc_lane_gds.png runs/img/lowari_edc_gds.png
.PHONY: gds-pictures
gds-pictures: $(GDS_PICTURES)

runs/img/edc_lane_gds.png: flow/gds_picture.py $(LANE_BUILD)/final/edc_lane.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $(LANE_BUILD)/final/edc_lane.gds --width 1400 --show 20 30 40 50 60 --out $@

runs/img/lowari_edc_gds.png: flow/gds_picture.py build/lowari_edc/final/lowari_edc.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds build/lowari_edc/final/lowari_edc.gds --width 1800 --show 20 30 40 50 60 70 --out $@

# IR DROP MAPS
# The top's drop on each rail, drawn from the voltage files of the last
# sign-off run of the top. The die is the frozen L's bounding box.
# GRADE=8gbd draws the 8 GBd run's maps beside the 9 GBd ones.
IR_DIR ?= build/signoff/lowari_edc$(GRADE_SUFFIX)/ir
IR_MAPS := runs/img/lowari_edc$(GRADE_SUFFIX)_ir_vdd.png runs/img/lowari_edc$(GRADE_SUFFIX)_ir_vss.png
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py --voltage $(IR_DIR)/VDD.voltage.csv --net VDD --limit 1.7 \
	  --width 634.608 --height 254.88 --out runs/img/lowari_edc$(GRADE_SUFFIX)_ir_vdd.png
	python3 scripts/ir_map.py --voltage $(IR_DIR)/VSS.voltage.csv --net VSS --limit 1.7 \
	  --width 634.608 --height 254.88 --out runs/img/lowari_edc$(GRADE_SUFFIX)_ir_vss.png

# CONTINUOUS INTEGRATION
# Two streams side by side. One checks function: the lane and the top, each
# with its mutants, and the lock and design checks of the 8 GBd
# configurations. The other takes the lane through placement with its
# checks and its equivalence proof, checks the 8 GBd constraints and design
# descriptions, runs both levels' early sign-off at each grade, the
# four-state reset check, the assertions bound into the lanes, the clamp
# proof, the FIFO restart check with its bad case, the top bench's release
# 3.1 runs on the RTL before its mends and the sequencer's hand-made
# mutants. The first failure ends the run.
CI_DIR := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_GRADE_CHECKS := lock,design

.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(call signoff_run,signoff/edc_lane.toml --only $(CI_FUNCTION_CHECKS),$(CI_DIR)/edc_lane.function)
	$(call signoff_run,signoff/lowari_edc.toml --only $(CI_FUNCTION_CHECKS),$(CI_DIR)/lowari_edc.function)
	$(call signoff_run,signoff/edc_lane_8gbd.toml --only $(CI_GRADE_CHECKS),$(CI_DIR)/edc_lane_8gbd.design)
	$(call signoff_run,signoff/lowari_edc_8gbd.toml --only $(CI_GRADE_CHECKS),$(CI_DIR)/lowari_edc_8gbd.design)

ci-layout:
	$(MAKE) place-lane
	$(MAKE) check-lane-place
	$(MAKE) check-lane-place-cases
	$(MAKE) equiv-lane-place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases
	$(MAKE) check-grade-files
	$(MAKE) early-lane EARLY_LANE_OUT=$(CI_DIR)/edc_lane.early
	$(MAKE) early-top EARLY_TOP_OUT=$(CI_DIR)/lowari_edc.early
	$(MAKE) early-lane GRADE=8gbd EARLY_LANE_OUT=$(CI_DIR)/edc_lane_8gbd.early
	$(MAKE) early-top GRADE=8gbd EARLY_TOP_OUT=$(CI_DIR)/lowari_edc_8gbd.early
	$(MAKE) check-fourstate
	$(MAKE) check-fourstate-bad
	$(MAKE) check-bench-assertions
	$(MAKE) check-clamp-range
	$(MAKE) check-clamp-range-bad
	$(MAKE) check-fifo-restart
	$(MAKE) check-fifo-restart-bad
	$(MAKE) check-top-mends-bad
	$(MAKE) check-seq-done-mutants
