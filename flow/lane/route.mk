# LANE CLOCK TREE, ROUTING AND FINAL VIEWS
# Included after the lane's placement rules, whose stamp macro and folders
# it uses.
include tools/route.mk

.PHONY: cts-lane route-lane eco-lane final-lane clock-report-lane clock-report-lane-cases equiv-lane-final

LANE_SCHEDULE := $(LANE_FLOW)/skew_schedule.csv
LANE_SHIFT_SDC := constraints/edc_lane.shift.sdc
LANE_CTS_STAMP := $(call lane_stamp,cts,$(LANE_FLOW)/cts.tcl $(LAYOUT_HOOKS) $(LANE_SETTINGS) $(LANE_FUNC_SDC) $(LANE_SCHEDULE),$(THREADS))
LANE_ROUTE_STAMP := $(call lane_stamp,route,$(LANE_FLOW)/route.tcl flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(LANE_SETTINGS) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC),$(THREADS))
LANE_ECO_STAMP := $(call lane_stamp,eco,$(LANE_FLOW)/eco.tcl flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(LANE_SETTINGS) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC),$(THREADS))
LANE_FINAL_STAMP := $(call lane_stamp,final,$(LANE_FLOW)/finish.tcl flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(LANE_FLOW)/gds.py $(LANE_SETTINGS) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC),$(THREADS))

cts-lane: $(LANE_BUILD)/cts/edc_lane.odb
route-lane: $(LANE_BUILD)/route/edc_lane.odb
eco-lane: $(LANE_BUILD)/eco/edc_lane.odb
final-lane: $(LANE_BUILD)/final/edc_lane.gds

# CLOCK TREES TO THE SKEW SCHEDULE
$(LANE_BUILD)/cts/edc_lane.odb: $(LANE_CTS_STAMP) $(LANE_BUILD)/place/edc_lane.odb
	rm -rf $(LANE_BUILD)/cts
	$(call layout,$(LANE_FLOW)/cts.tcl,$(LANE_BUILD)/cts/cts.log)
	cat $(LANE_BUILD)/cts/summary.txt

# GLOBAL AND DETAILED ROUTING
$(LANE_BUILD)/route/edc_lane.odb: $(LANE_ROUTE_STAMP) $(LANE_BUILD)/cts/edc_lane.odb
	rm -rf $(LANE_BUILD)/route
	$(call layout,$(LANE_FLOW)/route.tcl,$(LANE_BUILD)/route/route.log)
	cat $(LANE_BUILD)/route/summary.txt

# ECO STAGE
# The last hold, setup, slew and load repairs on the routed database, each
# with an incremental route, and the router's check of the result.
$(LANE_BUILD)/eco/edc_lane.odb: $(LANE_ECO_STAMP) $(LANE_BUILD)/route/edc_lane.odb
	rm -rf $(LANE_BUILD)/eco
	$(call layout,$(LANE_FLOW)/eco.tcl,$(LANE_BUILD)/eco/eco.log)
	cat $(LANE_BUILD)/eco/summary.txt

# FILL, CHECKS AND FINAL VIEWS
# The GDS is streamed by KLayout from the final DEF, with the cells' own
# layouts. The table has no layout in the platform and stays an empty cell.
LANE_STREAM_LEFS = $(shell printf 'source %s\nputs [concat $$tech_lef $$cell_lefs $$macro_lefs]\n' $(LANE_SETTINGS) | tclsh)
LANE_STREAM_GDS = $(shell printf 'source %s\nputs [lmap vt $$vt_flavours {string cat $$platform_dir/gds/asap7sc7p5t_28_ [string map {VT {}} $$vt] _220121a.gds}]\n' $(LANE_SETTINGS) | tclsh)

$(LANE_BUILD)/final/edc_lane.gds: $(LANE_FINAL_STAMP) $(LANE_BUILD)/eco/edc_lane.odb
	rm -rf $(LANE_BUILD)/final
	$(call layout,$(LANE_FLOW)/finish.tcl,$(LANE_BUILD)/final/finish.log)
	python3 $(LANE_FLOW)/gds.py --def $(LANE_BUILD)/final/edc_lane.def --top edc_lane \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(LANE_STREAM_LEFS) \
	  --gds $(LANE_STREAM_GDS) --allow-empty '^fakeram7_64x21$$' --out $@ > $(LANE_BUILD)/final/gds.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(LANE_BUILD)/final/gds.log; exit 1; }
	cat $(LANE_BUILD)/final/summary.txt

$(LANE_BUILD)/final/edc_lane.def $(LANE_BUILD)/final/edc_lane.v: $(LANE_BUILD)/final/edc_lane.gds

# EQUIVALENCE OF THE FINAL NETLIST
# Repair rebuilds cones of logic after the tree and on global routes.
equiv-lane-final: $(LANE_BUILD)/final/edc_lane.gds
	$(call prove_equal,edc_lane,$(LANE_EQUIV_LIBS),$(LANE_RTL),$(LANE_BUILD)/final/edc_lane.v,$(LANE_BUILD)/synth/stages,$(LANE_CLOCKS),$(LANE_BUILD)/equiv_final)

# CLOCK REPORT
# Insertion delay, skew, the scheduled sinks, hold buffers and SLVT cells
# of the final layout. SS is judged and FF is reported.
lane_clock_report = CLOCK_DEF=$(1) CLOCK_SETTINGS=$(LANE_SETTINGS) CLOCK_SCHEDULE=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(GRADE_LANE_FUNC_SDC) \
  $(PNR_SCRIPT_RUN) scripts/clock_report.tcl > $(4) 2>&1

# The 8 GBd grade's reports go to a folder of their own.
CLOCK_LANE_OUT := $(if $(GRADE_SUFFIX),$(LANE_BUILD)/grade$(GRADE_SUFFIX),$(LANE_BUILD)/final)

clock-report-lane: $(LANE_BUILD)/final/edc_lane.gds
	@mkdir -p $(CLOCK_LANE_OUT)
	@$(call lane_clock_report,$(LANE_BUILD)/final/edc_lane.def,$(LANE_SCHEDULE),FF,$(CLOCK_LANE_OUT)/clock_report_ff.txt) || \
	  { tail -n 20 $(CLOCK_LANE_OUT)/clock_report_ff.txt; exit 1; }
	@grep -E "^(INFO|clock report)" $(CLOCK_LANE_OUT)/clock_report_ff.txt
	@$(call lane_clock_report,$(LANE_BUILD)/final/edc_lane.def,$(LANE_SCHEDULE),SS,$(CLOCK_LANE_OUT)/clock_report_ss.txt); \
	  status=$$?; grep -E "^(PASS|FAIL|INFO|clock report)" $(CLOCK_LANE_OUT)/clock_report_ss.txt; exit $$status

# The report must fail without its layout, and on a schedule that the
# layout misses by 40 ps at every sink.
CLOCK_CASE_DIR := $(LANE_BUILD)/clock_cases

clock-report-lane-cases: $(LANE_BUILD)/final/edc_lane.gds
	rm -rf $(CLOCK_CASE_DIR) && mkdir -p $(CLOCK_CASE_DIR)
	@if $(call lane_clock_report,$(CLOCK_CASE_DIR)/missing.def,$(LANE_SCHEDULE),SS,$(CLOCK_CASE_DIR)/missing.log); then \
	  echo "clock_report passed without its layout"; exit 1; fi
	@echo "clock_report failed without its layout, as it must"
	awk 'BEGIN {FS = OFS = ","} NR == 1 {print; next} {$$2 += 40; print}' $(LANE_SCHEDULE) > $(CLOCK_CASE_DIR)/shifted.csv
	@if $(call lane_clock_report,$(LANE_BUILD)/final/edc_lane.def,$(CLOCK_CASE_DIR)/shifted.csv,SS,$(CLOCK_CASE_DIR)/shifted.log); then \
	  echo "clock_report passed a schedule that the layout misses by 40 ps"; exit 1; fi
	@grep -q "^FAIL schedule:" $(CLOCK_CASE_DIR)/shifted.log || \
	  { echo "clock_report failed the shifted schedule without failing its schedule rule"; exit 1; }
	@echo "clock_report failed the schedule shifted by 40 ps, as it must"
