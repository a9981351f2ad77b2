# METAL-ONLY CHANGE OF THE ROUTED TOP
# The specification's procedure for a metal-only change. CHANGE names the
# change file, and ECO_START the final folder of the release's routed top,
# whose database, DEF, GDS and chain record the change starts from. The
# change joins spare cells to the top's nets and routes only the touched
# nets, with every other wire held, on the layers of the file's budget.
ECO_START ?= $(TOP_BUILD)/final
ECO_START_CHAINS ?= $(TOP_BUILD)/place/scan_chains.txt
ECO_DIR ?= build/lowari_edc_metal_eco
ECO_FINAL := $(ECO_DIR)/final
ECO_LAYERS = $(shell awk '$$1 == "layers" {$$1 = ""; print}' $(CHANGE))
ECO_REACH = $(shell awk '$$1 == "limit" {print $$2}' flow/top/spare_plan.txt)
ECO_ENV = THREADS=$(THREADS) TOP_BUILD=$(ECO_DIR) LANE_LEF=$(TOP_LANE_LEF) \
  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF)

# A new flop takes the nearest core_clk leaf whose tree reaches the clock
# root of this register through buffers alone, as the status flags do.
CLOCK_REFERENCE ?= u_registers.busy_drop_q$$_SDFF_PP0_

.PHONY: metal-eco metal-eco-cone metal-eco-route metal-eco-cases metal-eco-frozen-layers metal-eco-picture metal-eco-inputs

metal-eco-inputs:
	@test -s "$(CHANGE)" || { echo "metal_eco: name the change file as CHANGE=..."; exit 1; }
	@for file in $(ECO_START)/lowari_edc.odb $(ECO_START)/lowari_edc.def $(ECO_START)/lowari_edc.gds $(ECO_START_CHAINS); do \
	  test -s $$file || { echo "metal_eco: $$file of the start layout is missing"; exit 1; }; done
	@test -n "$(strip $(ECO_LAYERS))" || { echo "metal_eco: $(CHANGE) has no layers line"; exit 1; }

# CHANGED REGISTERS
# The release's synthesized netlist, RELEASE_NETLIST, against the netlist
# of the changed RTL, proved register by register. The list names the
# registers whose next state differs and the new ones, which the change
# file must build.
ECO_NETLIST ?= $(TOP_BUILD)/synth/lowari_edc.v
ECO_LIBS = $(call top_settings_value,concat $$lib_files(SS) $$lib_dir/$$bank_macro.lib $$lane_lib(SS))
ECO_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 scan_clk

metal-eco-cone:
	@test -s "$(RELEASE_NETLIST)" || { echo "metal_eco: name the release's synthesized netlist as RELEASE_NETLIST=..."; exit 1; }
	rm -rf $(ECO_DIR)/cone && mkdir -p $(ECO_DIR)/cone
	$(call changed_registers,$(RELEASE_NETLIST),$(ECO_NETLIST),lowari_edc,$(ECO_LIBS),$(ECO_CLOCKS),$(ECO_DIR)/cone/proof,$(ECO_DIR)/cone/registers.txt)
	cat $(ECO_DIR)/cone/registers.txt

# EDIT, HELD-WIRE ROUTE AND SPLICE
# Each step in a session of its own. A step that fails ends the target
# before the next one, so no design is written from a splice that broke the
# budget, lost a kept wire or left a pin open. $(1) is the output folder,
# $(2) the layers that may change.
define metal_eco_route
rm -rf $(1) && mkdir -p $(1)
$(call layout,flow/metal_eco/edit.tcl,$(1)/edit.log,$(ECO_ENV) ECO_OUT=$(1) ECO_START_DB=$(ECO_START)/lowari_edc.odb \
  ECO_CHANGE=$(CHANGE) ECO_CLOCK_REFERENCE='$(CLOCK_REFERENCE)' ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_REACH=$(ECO_REACH))
python3 flow/metal_eco/held_route.py prepare --start $(ECO_START)/lowari_edc.def --edited $(1)/edited.def --touched $(1)/touched_nets.txt \
  --budget "$(2)" --lef $(TOP_STREAM_LEFS) --scratch $(1)/scratch.def --plan $(1)/plan.json > $(1)/prepare.log 2>&1 || \
  { cat $(1)/prepare.log; exit 1; }
$(call layout,flow/metal_eco/held_route.tcl,$(1)/route.log,$(ECO_ENV) ECO_OUT=$(1) ECO_SCRATCH=$(1)/scratch.def ECO_LAYERS="$(2)")
python3 flow/metal_eco/held_route.py splice --edited $(1)/edited.def --routed $(1)/routed.def --plan $(1)/plan.json \
  --lef $(TOP_STREAM_LEFS) --report $(1)/splice.txt --out $(1)/spliced.def > $(1)/splice.log 2>&1 || \
  { cat $(1)/splice.log; cat $(1)/route_status.txt; exit 1; }
grep -qx ok $(1)/route_status.txt || { echo "metal_eco: the router $$(cat $(1)/route_status.txt)"; rm -f $(1)/spliced.def; exit 1; }
endef

metal-eco-route: metal-eco-inputs
	$(call metal_eco_route,$(ECO_RUN_DIR),$(ECO_RUN_LAYERS))

# FINISHED LAYOUT
# The router, wiring and antenna checks and the change's timing on the
# spliced design, its GDS, the held-wire check against the start DEF and
# the mask comparison against the start GDS.
metal_eco_wire_check = python3 flow/metal_eco/wire_check.py --start $(ECO_START)/lowari_edc.def --final $(1) \
  --touched $(ECO_FINAL)/touched_nets.txt --budget "$(ECO_LAYERS)" --lef $(TOP_STREAM_LEFS) --out $(2)

metal-eco: metal-eco-inputs
	$(call metal_eco_route,$(ECO_FINAL),$(ECO_LAYERS))
	$(call layout,flow/metal_eco/finish.tcl,$(ECO_FINAL)/finish.log,$(ECO_ENV) ECO_OUT=$(ECO_FINAL) ECO_DEF=$(ECO_FINAL)/spliced.def)
	python3 $(TOP_FLOW)/gds.py --def $(ECO_FINAL)/lowari_edc.def --top lowari_edc \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_STREAM_LEFS) \
	  --gds $(TOP_STREAM_GDS) --allow-empty '^fakeram' --out $(ECO_FINAL)/lowari_edc.gds > $(ECO_FINAL)/gds.log 2>&1 || \
	  { rm -f $(ECO_FINAL)/lowari_edc.gds; tail -n 20 $(ECO_FINAL)/gds.log; exit 1; }
	$(call metal_eco_wire_check,$(ECO_FINAL)/lowari_edc.def,$(ECO_FINAL)/wires.txt) || \
	  { rm -f $(ECO_FINAL)/lowari_edc.gds; exit 1; }
	$(PYTHON_EXE) flow/metal_eco/gds_compare.py --start $(ECO_START)/lowari_edc.gds --final $(ECO_FINAL)/lowari_edc.gds \
	  --budget "$(ECO_LAYERS)" --out $(ECO_FINAL)/masks.txt
	@sed -n '/^layer/,/^RESULT/p' $(ECO_FINAL)/masks.txt
	cat $(ECO_FINAL)/mapping.tsv $(ECO_FINAL)/splice.txt $(ECO_FINAL)/summary.txt

# BAD CASES
# After make metal-eco. The held-wire check must fail on copies of the new
# layout with one via of an untouched net moved, with a kept wire of a
# touched net taken off, with the stubs put back onto pins of other nets,
# with a dead end added, with a new net left unrouted and with a supply
# wire moved. The splice must refuse a route with a wire outside the budget
# and name its net, and the change must stop with a budget of M2 alone,
# which no pin on M1 can be reached by.
ECO_CASE_DIR := $(ECO_DIR)/cases

metal-eco-cases: metal-eco-inputs
	rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	python3 tests/cases/wires/held_cases.py $(ECO_START)/lowari_edc.def $(ECO_FINAL)/lowari_edc.def $(ECO_FINAL)/touched_nets.txt $(ECO_CASE_DIR)
	@for case in via_moved:held wire_lost:needed stub_kept:foreign dangling:dead-end unrouted:open strap_moved:frozen; do \
	  name=$${case%%:*}; rule=$${case##*:}; \
	  if $(call metal_eco_wire_check,$(ECO_CASE_DIR)/$$name.def,$(ECO_CASE_DIR)/$$name.txt) > $(ECO_CASE_DIR)/$$name.log 2>&1; then \
	    echo "wire_check passed $$name"; exit 1; fi; \
	  grep -q "^FAIL $$rule " $(ECO_CASE_DIR)/$$name.txt || { echo "wire_check failed $$name, but not on $$rule"; exit 1; }; \
	  echo "wire_check failed $$name on $$rule, as it must"; \
	done
	python3 tests/cases/wires/splice_cases.py $(ECO_FINAL)/routed.def $(ECO_FINAL)/plan.json \
	  $(ECO_CASE_DIR)/routed.def | tee $(ECO_CASE_DIR)/splice_case.txt
	@net=$$(sed -n 's/^splice_cases: \([^:]*\):.*/\1/p' $(ECO_CASE_DIR)/splice_case.txt); \
	if python3 flow/metal_eco/held_route.py splice --edited $(ECO_FINAL)/edited.def --routed $(ECO_CASE_DIR)/routed.def \
	  --plan $(ECO_FINAL)/plan.json --lef $(TOP_STREAM_LEFS) --report $(ECO_CASE_DIR)/splice.txt \
	  --out $(ECO_CASE_DIR)/spliced.def > $(ECO_CASE_DIR)/splice.log 2>&1; then \
	  echo "metal_eco: the splice took a wire outside the budget"; exit 1; fi; \
	test ! -e $(ECO_CASE_DIR)/spliced.def || { echo "metal_eco: the splice wrote a design"; exit 1; }; \
	grep "^held_route: $$net: new .* outside the budget" $(ECO_CASE_DIR)/splice.log || \
	  { echo "metal_eco: the splice failed, but not on $$net's wire outside the budget"; cat $(ECO_CASE_DIR)/splice.log; exit 1; }; \
	echo "metal_eco: the splice refused the wire outside the budget and named $$net, as it must"
	@if $(MAKE) --no-print-directory metal-eco-route ECO_RUN_DIR=$(ECO_CASE_DIR)/budget ECO_RUN_LAYERS=M2 \
	  > $(ECO_CASE_DIR)/budget.log 2>&1; then \
	  echo "metal_eco: the change went on with a budget of M2 alone"; exit 1; fi
	@test ! -e $(ECO_CASE_DIR)/budget/spliced.def || { echo "metal_eco: a design was written with a budget of M2 alone"; exit 1; }
	@grep -m 3 "^held_route: .*: .*outside the budget\|^held_route: .*: pin .* is left open" $(ECO_CASE_DIR)/budget.log || \
	  { echo "metal_eco: the change failed with a budget of M2 alone, but on no net"; tail -n 5 $(ECO_CASE_DIR)/budget.log; exit 1; }
	@echo "metal_eco: the change stopped on its budget and named the net, as it must"

# FROZEN LAYERS
# Every layer outside the change file's budget must be held by the change's
# sign-off configuration, CONFIG.
metal-eco-frozen-layers: metal-eco-inputs
	@test -s "$(CONFIG)" || { echo "metal_eco: name the change's sign-off configuration as CONFIG=..."; exit 1; }
	python3 flow/metal_eco/check_frozen_layers.py --change $(CHANGE) --config $(CONFIG)

# PICTURE OF THE CHANGE
# The new wires and vias in the colour of their layer, inside AREA (x1 y1
# x2 y2 in um), drawn to PICTURE.
metal-eco-picture: metal-eco-inputs
	@test -n "$(AREA)" -a -n "$(PICTURE)" || { echo "metal_eco: name AREA=\"x1 y1 x2 y2\" and PICTURE=..."; exit 1; }
	$(PYTHON_EXE) flow/metal_eco/change_picture.py --start $(ECO_START)/lowari_edc.def --final $(ECO_FINAL)/lowari_edc.def \
	  --touched $(ECO_FINAL)/touched_nets.txt --lef $(TOP_STREAM_LEFS) --area $(AREA) --out $(PICTURE)
