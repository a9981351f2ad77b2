# TOP LEVEL (lowari_edc)
TOP_BUILD := build/lowari_edc
TOP_FLOW := flow/top
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC := constraints/lowari_edc.func.sdc constraints/lowari_edc.shift.sdc
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
TOP_PICTURE := runs/img/lowari_edc_place.png
TOP_PICTURE_RESOLUTION := 0.5

# The lane enters the top as the routed lane's abstract and timing views.
# The stages depend on the file that names the layout they come from.
include flow/lane/views_final.mk
TOP_LANE_LEF := $(LANE_BUILD)/views/edc_lane.lef
TOP_LANE_LIB_SS := $(LANE_BUILD)/views/edc_lane_ss.lib
TOP_LANE_LIB_FF := $(LANE_BUILD)/views/edc_lane_ff.lib
TOP_LANE_VIEWS := $(LANE_VIEWS_SOURCE)

# The stage scripts read their paths and thread count from the environment.
TOP_TARGETS := $(TOP_BUILD)/synth/lowari_edc.v $(TOP_BUILD)/1_floorplan.odb \
  $(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/3_place.odb $(TOP_PICTURE)
$(TOP_TARGETS): export THREADS := $(THREADS)
$(TOP_TARGETS): export TOP_BUILD := $(TOP_BUILD)
$(TOP_TARGETS): export LANE_LEF := $(TOP_LANE_LEF)
$(TOP_TARGETS): export LANE_LIB_SS := $(TOP_LANE_LIB_SS)
$(TOP_TARGETS): export LANE_LIB_FF := $(TOP_LANE_LIB_FF)

# CONTENT STAMPS
# A stage reruns when the content of its own inputs changes, not their
# dates. Each stamp holds a hash of those files and of the settings that
# make names, and it is rewritten only when the hash differs.
define top_stamp
$(shell mkdir -p $(TOP_BUILD)/stamps && \
  hash=$$( { echo '$(3)'; cat $(2); } | sha256sum) && \
  if [ "$$hash" != "$$(cat $(TOP_BUILD)/stamps/$(1) 2>/dev/null)" ]; then echo "$$hash" > $(TOP_BUILD)/stamps/$(1); fi)$(TOP_BUILD)/stamps/$(1)
endef

TOP_SYNTH_STAMP := $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) tools/synth.tcl,$(TOP_RTL))
TOP_FLOORPLAN_STAMP := $(call top_stamp,floorplan,$(TOP_FLOW)/floorplan.tcl flow/lane/scan_swap.tcl $(TOP_SETTINGS) $(TOP_SDC),$(THREADS))
TOP_PDN_STAMP := $(call top_stamp,pdn,$(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS),$(THREADS))
TOP_PLACE_STAMP := $(call top_stamp,place,$(TOP_FLOW)/place.tcl flow/lane/scan_stitch.tcl flow/spares.tcl $(TOP_FLOW)/spare_plan.txt $(TOP_SETTINGS) $(TOP_SDC),$(THREADS))
TOP_PICTURE_STAMP := $(call top_stamp,picture,$(TOP_FLOW)/picture.tcl $(TOP_SETTINGS),$(TOP_PICTURE_RESOLUTION))

.PHONY: synth-top floorplan-top pdn-top place-top picture-top early-top

synth-top: $(TOP_BUILD)/synth/lowari_edc.v
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
picture-top: $(TOP_PICTURE)

# SYNTHESIS
# The lanes are read as library cells from their own timing view, so the
# lane's RTL is not among the sources.
$(TOP_BUILD)/synth/lowari_edc.v: $(TOP_SYNTH_STAMP) $(TOP_LANE_VIEWS)
	rm -rf $(TOP_BUILD)/synth
	$(call synthesize,$(TOP_SETTINGS),constraints/lowari_edc.func.sdc,$(TOP_BUILD)/synth,$(TOP_RTL),)

# FLOORPLAN, GRID AND PLACEMENT
$(TOP_BUILD)/1_floorplan.odb: $(TOP_FLOORPLAN_STAMP) $(TOP_BUILD)/synth/lowari_edc.v
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)
	cat $(TOP_BUILD)/floorplan/floorplan.txt

$(TOP_BUILD)/2_pdn.odb: $(TOP_PDN_STAMP) $(TOP_BUILD)/1_floorplan.odb
	$(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn/pdn.log)

# BUMP FEED POINTS
# The top's sign-off configuration carries the grid step's feed points,
# rewritten here whenever the grid changes. The rewritten file is committed.
.PHONY: power-sources
power-sources: $(TOP_BUILD)/2_pdn.odb
	python3 scripts/power_sources.py $(TOP_BUILD)/pdn/bump_sources.txt signoff/lowari_edc.common.toml

$(TOP_BUILD)/3_place.odb: $(TOP_PLACE_STAMP) $(TOP_BUILD)/2_pdn.odb
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place/place.log)
	grep -E "^(setup|hold)_wns|^slvt" $(TOP_BUILD)/place/timing.txt

# PICTURE
# The layout tool draws no pictures, so the placed DEF is drawn by OpenROAD.
$(TOP_PICTURE): $(TOP_PICTURE_STAMP) $(TOP_BUILD)/3_place.odb
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	  openroad -no_splash -gui $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || \
	  { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }
	test -s $@

# EARLY SIGN-OFF
# Constraints and taps of the placed top, in every mode and corner. The
# sign-off times the lanes by the views that the top was placed with.
EARLY_TOP_OUT ?= build/signoff/lowari_edc$(GRADE_SUFFIX).early
early-top: $(TOP_BUILD)/3_place.odb $(TOP_LANE_VIEWS)
	$(call signoff_run,signoff/lowari_edc$(GRADE_SUFFIX).toml --early $(TOP_BUILD)/3_place.def,$(EARLY_TOP_OUT))
