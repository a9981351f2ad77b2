# TOP CLOCK TREES, ROUTING AND FINAL VIEWS
# Included after flow/top/top.mk, whose stamp macro, folders and lane views
# it uses.
.PHONY: cts-top route-top eco-top final-top clock-report-top clock-report-top-cases

TOP_SCHEDULE := $(TOP_FLOW)/skew_schedule.csv
TOP_SHIFT_SDC := constraints/lowari_edc.shift.sdc
TOP_CTS_STAMP := $(call top_stamp,cts,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_balance.tcl flow/spares.tcl $(TOP_FLOW)/spare_plan.txt $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_SCHEDULE),$(THREADS))
TOP_ROUTE_STAMP := $(call top_stamp,route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock_balance.tcl flow/openrcx.tcl flow/rcx.tcl $(TOP_SCHEDULE) $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(THREADS))
TOP_ECO_STAMP := $(call top_stamp,eco,$(TOP_FLOW)/eco.tcl flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(THREADS))
TOP_FINAL_STAMP := $(call top_stamp,final,$(TOP_FLOW)/finish.tcl flow/openrcx.tcl flow/rcx.tcl $(TOP_FLOW)/gds.py $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(THREADS))

TOP_ROUTE_TARGETS := $(TOP_BUILD)/cts/lowari_edc.odb $(TOP_BUILD)/route/lowari_edc.odb $(TOP_BUILD)/eco/lowari_edc.odb $(TOP_BUILD)/final/lowari_edc.gds
$(TOP_ROUTE_TARGETS): export THREADS := $(THREADS)
$(TOP_ROUTE_TARGETS): export TOP_BUILD := $(TOP_BUILD)
$(TOP_ROUTE_TARGETS): export LANE_LEF := $(TOP_LANE_LEF)
$(TOP_ROUTE_TARGETS): export LANE_LIB_SS := $(TOP_LANE_LIB_SS)
$(TOP_ROUTE_TARGETS): export LANE_LIB_FF := $(TOP_LANE_LIB_FF)

cts-top: $(TOP_BUILD)/cts/lowari_edc.odb
route-top: $(TOP_BUILD)/route/lowari_edc.odb
eco-top: $(TOP_BUILD)/eco/lowari_edc.odb
final-top: $(TOP_BUILD)/final/lowari_edc.gds

# CLOCK TREES TO THE SKEW SCHEDULE
$(TOP_BUILD)/cts/lowari_edc.odb: $(TOP_CTS_STAMP) $(TOP_BUILD)/3_place.odb
	rm -rf $(TOP_BUILD)/cts
	$(call layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/cts/cts.log)
	grep "^cts:" $(TOP_BUILD)/cts/cts.log
	cat $(TOP_BUILD)/cts/summary.txt

# GLOBAL AND DETAILED ROUTING
$(TOP_BUILD)/route/lowari_edc.odb: $(TOP_ROUTE_STAMP) $(TOP_BUILD)/cts/lowari_edc.odb
	rm -rf $(TOP_BUILD)/route
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route/route.log)
	cat $(TOP_BUILD)/route/summary.txt

# ECO STAGE
# The last hold, setup, slew and load repairs on the routed database, each
# with an incremental route, and the router's check of the result.
$(TOP_BUILD)/eco/lowari_edc.odb: $(TOP_ECO_STAMP) $(TOP_BUILD)/route/lowari_edc.odb
	rm -rf $(TOP_BUILD)/eco
	$(call layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco/eco.log)
	cat $(TOP_BUILD)/eco/summary.txt

# FILL, CHECKS AND FINAL VIEWS
# The GDS is streamed by KLayout from the final DEF, with the cells' own
# layouts and the routed lane's GDS. The pattern banks and the lane's tables
# have no layout in the platform and stay empty cells. The reader takes
# relative LEF paths from the DEF's folder, so every path is made absolute.
top_settings_value = $(shell printf 'source %s\nputs [%s]\n' $(TOP_SETTINGS) '$(1)' | \
  THREADS=1 TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
  LANE_LIB_SS=$(abspath $(TOP_LANE_LIB_SS)) LANE_LIB_FF=$(abspath $(TOP_LANE_LIB_FF)) tclsh)
TOP_STREAM_LEFS = $(call top_settings_value,concat $$tech_lef $$cell_lefs $$macro_lefs)
TOP_STREAM_GDS = $(call top_settings_value,lmap vt $$vt_flavours {string cat $$platform_dir/gds/asap7sc7p5t_28_ [string map {VT {}} $$vt] _220121a.gds}) \
  $(abspath $(LANE_BUILD)/final/edc_lane.gds)

$(TOP_BUILD)/final/lowari_edc.gds: $(TOP_FINAL_STAMP) $(TOP_BUILD)/eco/lowari_edc.odb $(LANE_BUILD)/final/edc_lane.gds
	rm -rf $(TOP_BUILD)/final
	$(call layout,$(TOP_FLOW)/finish.tcl,$(TOP_BUILD)/final/finish.log)
	python3 $(TOP_FLOW)/gds.py --def $(TOP_BUILD)/final/lowari_edc.def --top lowari_edc \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_STREAM_LEFS) \
	  --gds $(TOP_STREAM_GDS) --allow-empty '^fakeram' --out $@ > $(TOP_BUILD)/final/gds.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(TOP_BUILD)/final/gds.log; exit 1; }
	cat $(TOP_BUILD)/final/summary.txt

$(TOP_BUILD)/final/lowari_edc.def $(TOP_BUILD)/final/lowari_edc.v: $(TOP_BUILD)/final/lowari_edc.gds

# CLOCK REPORT
# Insertion delay and skew of core_clk from the top pin to every register
# in the top and the lanes, the scheduled sinks, the lane clocks, hold
# buffers and SLVT cells of the final layout. SS is judged and FF is
# reported. The lanes' registers are placed by the routed lane's own table
# of arrivals behind each clock pin.
# $(call top_clock_report,DEF,SCHEDULE,CORNER,LOG[,LANE ARRIVALS])
top_clock_report = CLOCK_DEF=$(1) CLOCK_SETTINGS=$(TOP_SETTINGS) CLOCK_SCHEDULE=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(GRADE_TOP_FUNC_SDC) \
  CLOCK_LANE_ARRIVALS=$(if $(5),$(5),$(LANE_BUILD)/views/edc_lane_clocks_$(if $(filter SS,$(3)),ss,ff).txt) \
  THREADS=$(THREADS) TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
  $(PNR_SCRIPT_RUN) scripts/clock_report_top.tcl > $(4) 2>&1

# An ECO of the top gives its own final folder, and a folder for the
# reports that is not the release's. The 8 GBd grade's reports go to a
# folder of their own.
CLOCK_TOP_FINAL := $(TOP_BUILD)/final
CLOCK_TOP_OUT := $(if $(GRADE_SUFFIX),$(TOP_BUILD)/grade$(GRADE_SUFFIX),$(TOP_BUILD)/final)

clock-report-top: $(CLOCK_TOP_FINAL)/lowari_edc.gds
	@mkdir -p $(CLOCK_TOP_OUT)
	@$(call top_clock_report,$(CLOCK_TOP_FINAL)/lowari_edc.def,$(TOP_SCHEDULE),FF,$(CLOCK_TOP_OUT)/clock_report_ff.txt) || \
	  { tail -n 20 $(CLOCK_TOP_OUT)/clock_report_ff.txt; exit 1; }
	@grep -E "^(INFO|clock report)" $(CLOCK_TOP_OUT)/clock_report_ff.txt
	@$(call top_clock_report,$(CLOCK_TOP_FINAL)/lowari_edc.def,$(TOP_SCHEDULE),SS,$(CLOCK_TOP_OUT)/clock_report_ss.txt); \
	  status=$$?; grep -E "^(PASS|FAIL|INFO|clock report)" $(CLOCK_TOP_OUT)/clock_report_ss.txt; exit $$status

# The report must fail without its layout, without the lanes' table, and
# on a schedule that the layout misses by 40 ps at every sink.
TOP_CLOCK_CASE_DIR := $(TOP_BUILD)/clock_cases

clock-report-top-cases: $(TOP_BUILD)/final/lowari_edc.gds
	rm -rf $(TOP_CLOCK_CASE_DIR) && mkdir -p $(TOP_CLOCK_CASE_DIR)
	@if $(call top_clock_report,$(TOP_CLOCK_CASE_DIR)/missing.def,$(TOP_SCHEDULE),SS,$(TOP_CLOCK_CASE_DIR)/missing.log); then \
	  echo "clock_report_top passed without its layout"; exit 1; fi
	@echo "clock_report_top failed without its layout, as it must"
	@if $(call top_clock_report,$(TOP_BUILD)/final/lowari_edc.def,$(TOP_SCHEDULE),SS,$(TOP_CLOCK_CASE_DIR)/no_lanes.log,$(TOP_CLOCK_CASE_DIR)/none.txt); then \
	  echo "clock_report_top passed without the lanes' table"; exit 1; fi
	@grep -q "^FAIL inputs:" $(TOP_CLOCK_CASE_DIR)/no_lanes.log || \
	  { echo "clock_report_top failed without the lanes' table but not on its inputs"; exit 1; }
	@echo "clock_report_top failed without the lanes' table, as it must"
	awk 'BEGIN {FS = OFS = ","} NR == 1 {print; next} {$$2 += 40; print}' $(TOP_SCHEDULE) > $(TOP_CLOCK_CASE_DIR)/shifted.csv
	@if $(call top_clock_report,$(TOP_BUILD)/final/lowari_edc.def,$(TOP_CLOCK_CASE_DIR)/shifted.csv,SS,$(TOP_CLOCK_CASE_DIR)/shifted.log); then \
	  echo "clock_report_top passed a schedule that the layout misses by 40 ps"; exit 1; fi
	@grep -q "^FAIL schedule:" $(TOP_CLOCK_CASE_DIR)/shifted.log || \
	  { echo "clock_report_top failed the shifted schedule without failing its schedule rule"; exit 1; }
	@echo "clock_report_top failed the schedule shifted by 40 ps, as it must"
