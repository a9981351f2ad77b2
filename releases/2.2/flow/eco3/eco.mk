# RELEASE 2.2: RELEASE 2.1'S CHANGE ON THE FEWEST MASKS
# The same patched sources, netlist and changed registers as release 2.1,
# joined to release 2.0's routed top again with every wire of every other
# net held. The change file names the layers that may change.
ECO3_BUILD := build/lowari_edc_eco3
ECO3_FINAL := $(ECO3_BUILD)/final
ECO3_CHANGE := flow/eco3/change.txt
ECO3_LAYERS = $(shell awk '$$1 == "layers" {$$1 = ""; print}' $(ECO3_CHANGE))
ECO3_START_DEF := $(TOP_BUILD)/final/lowari_edc.def
ECO3_SCRIPTS := flow/eco2/metal_eco.tcl flow/eco2/change_reports.tcl flow/eco3/held_route.py flow/eco3/held_route.tcl \
  flow/eco3/finish.tcl flow/eco3/wire_check.py
ECO3_LAYOUT_STAMP := $(call eco2_stamp,layout3,$(ECO3_SCRIPTS) $(ECO3_CHANGE) flow/top/spare_plan.txt flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(THREADS) $(ECO2_CLOCK_REFERENCE) $(ECO2_REACH))

# The edit, the held-wire route and the finished design, each in a session
# of its own. A session that fails ends the target before the next one, so
# no database is written from a splice that broke the budget or left a pin
# open. $(1) is the output folder, $(2) the layers that may change.
define eco3_layout
rm -rf $(1) && mkdir -p $(1)
$(call layout,flow/eco2/metal_eco.tcl,$(1)/edit.log,THREADS=$(THREADS) TOP_BUILD=$(ECO2_BUILD) ECO_ROUTE=held \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
  ECO_OUT=$(1) ECO_START_DB=$(ECO2_START_DB) ECO_CHANGE=$(ECO3_CHANGE) \
  ECO_CLOCK_REFERENCE='$(ECO2_CLOCK_REFERENCE)' ECO_START_CHAINS=$(TOP_BUILD)/place/scan_chains.txt ECO_REACH=$(ECO2_REACH))
python3 flow/eco3/held_route.py prepare --start $(ECO3_START_DEF) --edited $(1)/edited.def --touched $(1)/touched_nets.txt \
  --budget "$(2)" --lef $(TOP_STREAM_LEFS) --scratch $(1)/scratch.def --plan $(1)/plan.json > $(1)/prepare.log 2>&1 || \
  { cat $(1)/prepare.log; exit 1; }
$(call layout,flow/eco3/held_route.tcl,$(1)/route.log,THREADS=$(THREADS) TOP_BUILD=$(ECO2_BUILD) LANE_LEF=$(TOP_LANE_LEF) \
  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) ECO_OUT=$(1) ECO_SCRATCH=$(1)/scratch.def ECO_LAYERS="$(2)")
python3 flow/eco3/held_route.py splice --edited $(1)/edited.def --routed $(1)/routed.def --plan $(1)/plan.json \
  --lef $(TOP_STREAM_LEFS) --report $(1)/splice.txt --out $(1)/spliced.def > $(1)/splice.log 2>&1 || \
  { cat $(1)/splice.log; cat $(1)/route_status.txt; exit 1; }
grep -qx ok $(1)/route_status.txt || { echo "eco3: the router $$(cat $(1)/route_status.txt)"; rm -f $(1)/spliced.def; exit 1; }
endef

.PHONY: eco3 eco3-layout eco3-budget-case
eco3: eco3-layout
eco3-layout: $(ECO3_FINAL)/lowari_edc.gds

$(ECO3_FINAL)/lowari_edc.gds: $(ECO3_LAYOUT_STAMP) $(ECO2_BUILD)/cone/registers.txt $(ECO2_START_DB) $(ECO3_START_DEF) \
  $(TOP_BUILD)/place/scan_chains.txt $(LANE_BUILD)/final/edc_lane.gds
	@test "$$(cat $(ECO2_BUILD)/cone/registers.txt | tr '\n' ' ' | sed 's/ $$//')" = '$(ECO2_CHANGE_REGISTERS)' || \
	  { echo "eco3: the proof's registers are not the change's: $$(cat $(ECO2_BUILD)/cone/registers.txt)"; exit 1; }
	$(call eco3_layout,$(ECO3_FINAL),$(ECO3_LAYERS))
	$(call layout,flow/eco3/finish.tcl,$(ECO3_FINAL)/finish.log,THREADS=$(THREADS) TOP_BUILD=$(ECO2_BUILD) \
	  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
	  ECO_OUT=$(ECO3_FINAL) ECO_DEF=$(ECO3_FINAL)/spliced.def)
	python3 $(TOP_FLOW)/gds.py --def $(ECO3_FINAL)/lowari_edc.def --top lowari_edc \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_STREAM_LEFS) \
	  --gds $(TOP_STREAM_GDS) --allow-empty '^fakeram' --out $@ > $(ECO3_FINAL)/gds.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(ECO3_FINAL)/gds.log; exit 1; }
	python3 flow/eco3/wire_check.py --start $(ECO3_START_DEF) --final $(ECO3_FINAL)/lowari_edc.def \
	  --touched $(ECO3_FINAL)/touched_nets.txt --budget "$(ECO3_LAYERS)" --lef $(TOP_STREAM_LEFS) --out $(ECO3_FINAL)/wires.txt || \
	  { rm -f $@; exit 1; }
	cat $(ECO3_FINAL)/mapping.tsv $(ECO3_FINAL)/splice.txt $(ECO3_FINAL)/summary.txt

$(ECO3_FINAL)/lowari_edc.def $(ECO3_FINAL)/lowari_edc.v $(ECO3_FINAL)/lowari_edc.odb: $(ECO3_FINAL)/lowari_edc.gds

# The change must stop before any design is written when its budget is too
# small for it: here with M2 alone, which no pin on M1 can be reached by.
.PHONY: eco3-route
eco3-route:
	$(call eco3_layout,$(ECO3_RUN_DIR),$(ECO3_RUN_LAYERS))

eco3-budget-case: $(ECO2_BUILD)/cone/registers.txt $(ECO2_START_DB) $(ECO3_START_DEF)
	@if $(MAKE) --no-print-directory eco3-route ECO3_RUN_DIR=$(ECO3_BUILD)/budget_case ECO3_RUN_LAYERS=M2 \
	  > $(ECO3_BUILD)/budget_case.log 2>&1; then \
	  echo "eco3: the change went on with a budget of M2 alone"; exit 1; fi
	@test ! -e $(ECO3_BUILD)/budget_case/spliced.def || { echo "eco3: a design was written with a budget of M2 alone"; exit 1; }
	@grep -m 3 "^held_route: .*: .*outside the budget\|^held_route: .*: pin .* is left open" $(ECO3_BUILD)/budget_case.log || \
	  { echo "eco3: the change failed with a budget of M2 alone, but on no net"; tail -n 5 $(ECO3_BUILD)/budget_case.log; exit 1; }
	@echo "eco3: the change stopped on its budget and named the net, as it must"

# The splice must refuse a route with a wire outside the budget and name
# its net: here release 2.2's own route with an M5 wire added to a net.
.PHONY: eco3-splice-case
eco3-splice-case: $(ECO3_FINAL)/lowari_edc.gds
	rm -rf $(ECO3_BUILD)/splice_case && mkdir -p $(ECO3_BUILD)/splice_case
	python3 tests/cases/wires/splice_cases.py $(ECO3_FINAL)/routed.def $(ECO3_FINAL)/plan.json \
	  $(ECO3_BUILD)/splice_case/routed.def | tee $(ECO3_BUILD)/splice_case/case.txt
	@net=$$(sed -n 's/^splice_cases: \([^:]*\):.*/\1/p' $(ECO3_BUILD)/splice_case/case.txt); \
	if python3 flow/eco3/held_route.py splice --edited $(ECO3_FINAL)/edited.def --routed $(ECO3_BUILD)/splice_case/routed.def \
	  --plan $(ECO3_FINAL)/plan.json --lef $(TOP_STREAM_LEFS) --report $(ECO3_BUILD)/splice_case/splice.txt \
	  --out $(ECO3_BUILD)/splice_case/spliced.def > $(ECO3_BUILD)/splice_case/splice.log 2>&1; then \
	  echo "eco3: the splice took a wire outside the budget"; exit 1; fi; \
	test ! -e $(ECO3_BUILD)/splice_case/spliced.def || { echo "eco3: the splice wrote a design"; exit 1; }; \
	grep "^held_route: $$net: new .* outside the budget" $(ECO3_BUILD)/splice_case/splice.log || \
	  { echo "eco3: the splice failed, but not on $$net's wire outside the budget"; cat $(ECO3_BUILD)/splice_case/splice.log; exit 1; }; \
	echo "eco3: the splice refused the wire outside the budget and named $$net, as it must"
