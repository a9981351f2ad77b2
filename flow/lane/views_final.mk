# VIEWS OF THE ROUTED LANE
# Included after flow/lane/route.mk. The top is built against the routed
# lane's abstract and its timing views, which carry the lane's real clock
# tree delays. Each corner is written in a session of its own. The file
# source.txt names the layout that the views come from, and the top's
# stages depend on it rather than on the views themselves.
.PHONY: lane-views-final

LANE_VIEWS_FINAL_STAMP := $(call lane_stamp,views_final,$(LANE_FLOW)/views_final.tcl flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(LANE_SETTINGS) $(LANE_FUNC_SDC),$(THREADS))
LANE_VIEWS_SOURCE := $(LANE_BUILD)/views/source.txt

lane-views-final: $(LANE_VIEWS_SOURCE)

$(LANE_VIEWS_SOURCE): $(LANE_VIEWS_FINAL_STAMP) $(LANE_BUILD)/final/edc_lane.gds
	rm -rf $(LANE_BUILD)/views
	$(call layout,$(LANE_FLOW)/views_final.tcl,$(LANE_BUILD)/views/views_ss.log,VIEW_CORNER=SS)
	$(call layout,$(LANE_FLOW)/views_final.tcl,$(LANE_BUILD)/views/views_tt.log,VIEW_CORNER=TT)
	$(call layout,$(LANE_FLOW)/views_final.tcl,$(LANE_BUILD)/views/views_ff.log,VIEW_CORNER=FF)
	for corner in ss tt ff; do test -s $(LANE_BUILD)/views/edc_lane_$$corner.lib || exit 1; done
	test -s $(LANE_BUILD)/views/edc_lane.lef
	{ echo "routed lane $(LANE_BUILD)/final/edc_lane.odb"; \
	  sha256sum $(LANE_BUILD)/final/edc_lane.odb; } > $@
	cat $(LANE_BUILD)/views/edc_lane_clocks_*.txt
