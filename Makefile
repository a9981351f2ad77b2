THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

include tools/tools.mk
include tools/fourstate.mk
include tools/latency.mk
include tb/lane/clamp_range.mk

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
LANE_PLACE_STAMP := $(call lane_stamp,place,$(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_SETTINGS) $(LANE_FUNC_SDC),$(THREADS))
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
EARLY_LANE_OUT ?= build/signoff/edc_lane.early
early-lane: $(LANE_BUILD)/place/edc_lane.odb
	$(call signoff_run,signoff/edc_lane.toml --early $(LANE_BUILD)/place/edc_lane.def,$(EARLY_LANE_OUT))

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

# SIGN-OFF
# Both levels from the RTL to their GDS, the sign-off command on the lane
# and then on the top, whose levels check reads the lane's run in its
# default folder, and then the project's own checks. Every step runs, and
# the target fails at the end if any of them failed or if either level is
# not SIGNOFF PASS.
SIGNOFF_OWN_CHECKS := clock-report-lane clock-report-top check-scan check-fourstate \
  flat-timing check-outline check-latency equiv-lane-final check-clamp-range
SIGNOFF_LEVELS := edc_lane lowari_edc

.PHONY: signoff
signoff:
	$(MAKE) lane-views-final final-top
	@mkdir -p build/signoff; failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml > build/signoff/$$level.log 2>&1; \
	  verdict=$$(tail -n 1 build/signoff/$$level.log); echo "$$level: $$verdict"; \
	  echo "$$verdict" | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 && echo "$$check: passed" || \
	    { echo "$$check: FAILED, see build/signoff/$$check.log"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "every level is SIGNOFF PASS and every own check passed"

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

# CONTINUOUS INTEGRATION
# Function first, then the lane through placement with its checks and its
# equivalence proof, then both levels' early sign-off and the four-state
# reset check. The first failure ends the run.
CI_DIR := build/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci:
	$(call signoff_run,signoff/edc_lane.toml --only $(CI_FUNCTION_CHECKS),$(CI_DIR)/edc_lane.function)
	$(call signoff_run,signoff/lowari_edc.toml --only $(CI_FUNCTION_CHECKS),$(CI_DIR)/lowari_edc.function)
	$(MAKE) place-lane
	$(MAKE) check-lane-place
	$(MAKE) check-lane-place-cases
	$(MAKE) equiv-lane-place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases
	$(MAKE) early-lane EARLY_LANE_OUT=$(CI_DIR)/edc_lane.early
	$(MAKE) early-top EARLY_TOP_OUT=$(CI_DIR)/lowari_edc.early
	$(MAKE) check-fourstate
	$(MAKE) check-fourstate-bad
	$(MAKE) check-clamp-range
	$(MAKE) check-clamp-range-bad
