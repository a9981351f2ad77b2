# SCAN SHIFT SIMULATION
# Included after the lane's and the top's rules, whose folders it uses.
# The simulator runs the netlists in four states from an unknown start, on
# the kit's cell models with their timing left out. The kit ships models of
# the RVT cells only, so the LVT and SLVT cells are copies of them under
# their own names, written into the build folder at run time.
.PHONY: check-scan check-scan-lane check-scan-top check-scan-cases

SCAN_DIR ?= build/scan_shift
SCAN_CELL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_RVT_CELLS := $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_VT_CELLS := $(foreach vt,LVT SLVT,$(patsubst $(SCAN_CELL_DIR)/%,$(SCAN_DIR)/cells/%,$(subst _RVT_,_$(vt)_,$(SCAN_RVT_CELLS))))
SCAN_CELLS_COPIED := $(SCAN_DIR)/cells/copied
SCAN_MODELS := tb/models/fakeram7_64x21.sv tb/models/fakeram_256x64.sv
SCAN_BENCH := tb/scan/scan_flush.sv
SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 1 -nospecify
SCAN_CASE_SOURCE := tests/cases/scan

$(SCAN_CELLS_COPIED): $(SCAN_RVT_CELLS)
	@test -n "$(SCAN_RVT_CELLS)" || { echo "scan: no cell models in $(SCAN_CELL_DIR)"; exit 1; }
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	for source in $(SCAN_RVT_CELLS); do \
	  for vt in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(dir $@)$$(basename $$source | sed "s/_RVT_/_$${vt}VT_/") || exit 1; \
	  done; \
	done
	touch $@

# $(call scan_shift,NETLISTS,BENCH TOP,ARGUMENTS FILE,LOG)
# The arguments file holds each chain's length and the netlist's count of
# scan flops. A run passes only with exit code 0 and its PASS line.
define scan_shift
mkdir -p $(dir $(4)) && \
$(SCAN_SIM) $(addprefix -v ,$(SCAN_RVT_CELLS) $(SCAN_VT_CELLS) $(SCAN_MODELS)) $(1) \
  $(SCAN_BENCH) tb/scan/$(2).sv --top $(2) -f $(3) > $(4) 2>&1; \
status=$$?; grep -E '^SCAN (PASS|FAIL|MISS)' $(4) | tail -n 12; \
if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS [0-9]* chains' $(4); then \
  echo "scan: $(2) failed (exit $$status), see $(4)"; exit 1; \
fi
endef

# $(call scan_flops,NETLIST)
# Scan flops of a netlist, less the spare flops (spare_*), whose clock and
# scan pins are tied low and which belong to no chain, but for those that a
# metal-only change joined to a chain, listed in SCAN_USED_SPARES.
SCAN_USED_SPARES ?=
scan_flops = { grep -E '^\s*SDFH' $(1) | grep -cvE '^\s*\S+\s+spare_'; \
  $(if $(SCAN_USED_SPARES),grep -E '^\s*SDFH' $(1) | grep -cwFf $(SCAN_USED_SPARES);) } | awk '{total += $$1} END {print total}'

# $(call scan_lane_arguments,NETLIST,RECORD,OUT)
# The lengths come from the stitcher's record, and the count of scan flops
# from the netlist.
define scan_lane_arguments
mkdir -p $(dir $(3)) && test -s $(1) && test -s $(2) && \
awk '$$1 == "chain" {print "+length" $$2 "=" $$4}' $(2) > $(3) && \
echo "+flops=$$($(call scan_flops,$(1)))" >> $(3)
endef

check-scan: check-scan-lane check-scan-top

# LANE
SCAN_LANE_NETLIST := $(LANE_BUILD)/final/edc_lane.v
SCAN_LANE_RECORD := $(LANE_BUILD)/place/scan_chains.txt

check-scan-lane: $(LANE_BUILD)/final/edc_lane.gds $(SCAN_CELLS_COPIED)
	@$(call scan_lane_arguments,$(SCAN_LANE_NETLIST),$(SCAN_LANE_RECORD),$(SCAN_DIR)/edc_lane.args)
	@$(call scan_shift,$(SCAN_LANE_NETLIST),edc_lane_scan_tb,$(SCAN_DIR)/edc_lane.args,$(SCAN_DIR)/edc_lane.log)

# TOP
# Top chain k runs through the top's own flops and then chain k of every
# lane that the record lists, so its length adds theirs. The placed top is
# simulated with the final lane netlist in each lane. An ECO of the top
# gives its own netlist and layout here and keeps the chains of the record.
SCAN_TOP_NETLIST := $(TOP_BUILD)/3_place.v
SCAN_TOP_LAYOUT := $(TOP_BUILD)/3_place.odb
SCAN_TOP_RECORD := $(TOP_BUILD)/place/scan_chains.txt

check-scan-top: $(SCAN_TOP_LAYOUT) $(LANE_BUILD)/final/edc_lane.gds $(SCAN_CELLS_COPIED)
	@mkdir -p $(SCAN_DIR) && test -s $(SCAN_TOP_NETLIST) && test -s $(SCAN_TOP_RECORD) && test -s $(SCAN_LANE_RECORD)
	@awk 'FNR == NR {lane[$$2] = $$4; next} \
	  $$1 == "chain" {total = $$4; for (field = 6; field <= NF; field++) total += lane[$$2]; print "+length" $$2 "=" total}' \
	  $(SCAN_LANE_RECORD) $(SCAN_TOP_RECORD) > $(SCAN_DIR)/lowari_edc.args
	@lanes=$$(grep -cE '^\s*edc_lane\s' $(SCAN_TOP_NETLIST)); \
	  echo "+flops=$$(( $$($(call scan_flops,$(SCAN_TOP_NETLIST))) + lanes * $$($(call scan_flops,$(SCAN_LANE_NETLIST))) ))" >> $(SCAN_DIR)/lowari_edc.args
	@$(call scan_shift,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),lowari_edc_scan_tb,$(SCAN_DIR)/lowari_edc.args,$(SCAN_DIR)/lowari_edc.log)

# BROKEN CHAINS
# tests/cases/scan/make_cases.py writes each case of cases.txt from a copy
# of the final lane netlist. The simulation must fail without its netlist
# and on every case with a miss on a chain, and pass the unbroken netlist.
SCAN_CASE_DIR := $(SCAN_DIR)/cases

check-scan-cases: $(LANE_BUILD)/final/edc_lane.gds $(SCAN_CELLS_COPIED)
	rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	@$(call scan_lane_arguments,$(SCAN_LANE_NETLIST),$(SCAN_LANE_RECORD),$(SCAN_CASE_DIR)/edc_lane.args)
	python3 $(SCAN_CASE_SOURCE)/make_cases.py $(SCAN_LANE_NETLIST) $(SCAN_CASE_SOURCE)/cases.txt $(SCAN_CASE_DIR)
	@if ($(call scan_shift,$(SCAN_CASE_DIR)/missing.v,edc_lane_scan_tb,$(SCAN_CASE_DIR)/edc_lane.args,$(SCAN_CASE_DIR)/missing.log)) > /dev/null; then \
	  echo "scan: the simulation passed without its netlist"; exit 1; fi
	@echo "scan: the simulation failed without its netlist, as it must"
	@($(call scan_shift,$(SCAN_LANE_NETLIST),edc_lane_scan_tb,$(SCAN_CASE_DIR)/edc_lane.args,$(SCAN_CASE_DIR)/base.log)) > /dev/null || \
	  { echo "scan: the unbroken netlist fails, so the cases show nothing, see $(SCAN_CASE_DIR)/base.log"; exit 1; }
	@echo "scan: the unbroken netlist passes"
	@while read case description; do \
	  case $$case in ''|'#'*) continue;; esac; \
	  if ($(call scan_shift,$(SCAN_CASE_DIR)/$$case.v,edc_lane_scan_tb,$(SCAN_CASE_DIR)/edc_lane.args,$(SCAN_CASE_DIR)/$$case.log)) > /dev/null; then \
	    echo "scan: the simulation passed the broken case $$case"; exit 1; fi; \
	  grep -q '^SCAN MISS chain' $(SCAN_CASE_DIR)/$$case.log || \
	    { echo "scan: $$case failed without a miss on a chain, see $(SCAN_CASE_DIR)/$$case.log"; exit 1; }; \
	  echo "scan: the simulation failed $$case ($$description), as it must"; \
	done < $(SCAN_CASE_SOURCE)/cases.txt
