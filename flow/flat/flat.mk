# FLAT TIMING OF THE TOP WITH EVERY LANE IN PLACE
# Included after the top's routing rules, whose folders and lane views it
# uses. Each level is extracted from its final database, and the top is
# timed with the lane netlist and the lane's parasitics under every lane
# instance, one mode and corner a session. An ECO of the top gives its own
# final folder in FLAT_TOP_FINAL. The 8 GBd grade times the same layouts
# with its own functional constraints and share, in a folder of its own.
.PHONY: spef-lane spef-top flat-timing flat-timing-cases

FLAT_DIR ?= build/flat$(GRADE_SUFFIX)
FLAT_TOP_FINAL := $(TOP_BUILD)/final
FLAT_LANE_SPEF := $(FLAT_DIR)/spef/edc_lane.spef
FLAT_TOP_SPEF := $(FLAT_DIR)/spef/lowari_edc.spef
FLAT_TOP_ENV := TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) \
  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF)

spef-lane: $(FLAT_LANE_SPEF)
spef-top: $(FLAT_TOP_SPEF)

# EXTRACTION
$(FLAT_LANE_SPEF): flow/flat/spef.tcl flow/openrcx.tcl flow/rcx.tcl $(LANE_SETTINGS) $(LAYOUT_HOOKS) $(LANE_BUILD)/final/edc_lane.gds
	rm -f $@
	$(call layout,flow/flat/spef.tcl,$(FLAT_DIR)/spef/edc_lane.log,SPEF_SETTINGS=$(LANE_SETTINGS) SPEF_DB=$(LANE_BUILD)/final/edc_lane.odb SPEF_OUT=$@)
	test -s $@

$(FLAT_TOP_SPEF): flow/flat/spef.tcl flow/openrcx.tcl flow/rcx.tcl $(TOP_SETTINGS) $(LAYOUT_HOOKS) $(FLAT_TOP_FINAL)/lowari_edc.gds
	rm -f $@
	$(call layout,flow/flat/spef.tcl,$(FLAT_DIR)/spef/lowari_edc.log,$(FLAT_TOP_ENV) SPEF_SETTINGS=$(TOP_SETTINGS) SPEF_DB=$(FLAT_TOP_FINAL)/lowari_edc.odb SPEF_OUT=$@)
	test -s $@

# FLAT TIMING
# $(call flat_check,MODE,CORNER,OUT FOLDER,LOG[,TOP SDC[,LANE SPEF]])
flat_check = $(FLAT_TOP_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_SETTINGS=$(TOP_SETTINGS) FLAT_LANE_SETTINGS=$(LANE_SETTINGS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_FINAL)/lowari_edc.v FLAT_LANE_NETLIST=$(LANE_BUILD)/final/edc_lane.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(if $(6),$(6),$(FLAT_LANE_SPEF)) \
  FLAT_SDC=$(if $(5),$(5),$(call grade_sdc,lowari_edc,$(1))) FLAT_LANE_SDC=$(call grade_sdc,edc_lane,$(1)) \
  $(if $(GRADE_FEED_SHARE),FLAT_GRADE_SHARE=$(GRADE_FEED_SHARE)) \
  FLAT_LANE_SUMMARY=$(LANE_BUILD)/final/summary.txt \
  $(PNR_SCRIPT_RUN) scripts/flat_timing.tcl > $(4) 2>&1

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

FLAT_INPUTS := $(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF) $(FLAT_TOP_FINAL)/lowari_edc.v $(LANE_BUILD)/final/edc_lane.v

flat-timing: $(FLAT_INPUTS)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  rm -rf $(FLAT_DIR)/$$session && mkdir -p $(FLAT_DIR)/$$session; \
	  echo "$$session"; \
	  $(call flat_check,$$mode,$$corner,$(FLAT_DIR)/$$session,$(FLAT_DIR)/$$session/flat_timing.log) || status=1; \
	  grep -E "^(PASS|FAIL)|^INFO (time|lane hold|port budget|feed share|(setup|hold) (worst|top_to_lane))" $(FLAT_DIR)/$$session/flat_timing.log; \
	done; exit $$status

# The check must fail without the lane's parasitics, on setup when
# core_clk runs at 600 ps, a case that tests/cases/flat/make_cases.py writes
# from the grade's functional constraints, and on the top's share when it is
# 100 ps. The unbroken inputs must pass setup and the share.
FLAT_CASE_SOURCE := tests/cases/flat
FLAT_CASE_DIR := $(FLAT_DIR)/cases

flat-timing-cases: $(FLAT_INPUTS)
	rm -rf $(FLAT_CASE_DIR) && mkdir -p $(FLAT_CASE_DIR)
	python3 $(FLAT_CASE_SOURCE)/make_cases.py $(GRADE_TOP_FUNC_SDC) $(FLAT_CASE_DIR)
	@if $(call flat_check,func,SS,$(FLAT_CASE_DIR)/no_lane_spef,$(FLAT_CASE_DIR)/no_lane_spef.log,,$(FLAT_CASE_DIR)/missing.spef); then \
	  echo "flat_timing passed without the lane's parasitics"; exit 1; fi
	@grep -q "^FAIL inputs:" $(FLAT_CASE_DIR)/no_lane_spef.log || \
	  { echo "flat_timing failed without the lane's parasitics but not on its inputs"; tail -n 5 $(FLAT_CASE_DIR)/no_lane_spef.log; exit 1; }
	@if grep -q "^PASS" $(FLAT_CASE_DIR)/no_lane_spef.log; then \
	  echo "flat_timing printed a PASS without the lane's parasitics"; exit 1; fi
	@echo "flat_timing failed without the lane's parasitics, as it must"
	@$(call flat_check,func,SS,$(FLAT_CASE_DIR)/base,$(FLAT_CASE_DIR)/base.log) || true
	@grep -q "^PASS setup:" $(FLAT_CASE_DIR)/base.log || \
	  { echo "the unbroken inputs fail setup too, so the short period shows nothing"; exit 1; }
	@if $(call flat_check,func,SS,$(FLAT_CASE_DIR)/short_period,$(FLAT_CASE_DIR)/short_period.log,$(FLAT_CASE_DIR)/short_period.func.sdc); then \
	  echo "flat_timing passed core_clk at 600 ps"; exit 1; fi
	@grep -q "^FAIL setup:" $(FLAT_CASE_DIR)/short_period.log || \
	  { echo "flat_timing failed core_clk at 600 ps without failing setup"; tail -n 5 $(FLAT_CASE_DIR)/short_period.log; exit 1; }
	@grep "^FAIL setup:" $(FLAT_CASE_DIR)/short_period.log
	@echo "flat_timing failed core_clk at 600 ps on setup, as it must"
	@grep -q "^PASS feed_share:" $(FLAT_CASE_DIR)/base.log || \
	  { echo "the unbroken inputs fail the top's share too, so the short share shows nothing"; exit 1; }
	@if FLAT_FEED_SHARE=100 $(call flat_check,func,SS,$(FLAT_CASE_DIR)/short_share,$(FLAT_CASE_DIR)/short_share.log); then \
	  echo "flat_timing passed the top's share at 100 ps"; exit 1; fi
	@grep -q "^FAIL feed_share:" $(FLAT_CASE_DIR)/short_share.log || \
	  { echo "flat_timing failed a 100 ps share without failing feed_share"; tail -n 5 $(FLAT_CASE_DIR)/short_share.log; exit 1; }
	@grep "^FAIL feed_share:" $(FLAT_CASE_DIR)/short_share.log
	@echo "flat_timing failed the top's share at 100 ps, as it must"
