# OWN CHECKS OF THE RELEASE 2.2 TOP
# Each own check of release 2.1 runs again on release 2.2's layout, in a
# folder of its own. The patched sources are release 2.1's, and the lanes
# are release 2.0's and are not checked again.
ECO3_CHECK_DIR := $(ECO3_BUILD)/checks
ECO3_SIGNOFF_DIR := build/signoff/lowari_edc_eco3

ECO3_OWN_CHECKS := check-scan-eco3 check-fourstate-eco3 flat-timing-eco3 clock-report-top-eco3 \
  schedule-report-eco3 check-outline-eco3 check-latency-eco3 check-bench-assertions-eco3 \
  check-drc-table-pins-eco3 check-spares-eco3 check-spares-eco3-cases check-wires-eco3-cases \
  eco3-budget-case eco3-splice-case eco2-reach-case check-eco3-frozen-layers check-eco3-masks

.PHONY: $(ECO3_OWN_CHECKS)

# SCAN SHIFT
check-scan-eco3: $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-scan-top SCAN_DIR=$(ECO3_CHECK_DIR)/scan_shift \
	  SCAN_TOP_NETLIST=$(ECO3_FINAL)/lowari_edc.v SCAN_TOP_LAYOUT=$(ECO3_FINAL)/lowari_edc.gds \
	  SCAN_TOP_RECORD=$(ECO3_FINAL)/scan_chains.txt SCAN_USED_SPARES=$(ECO3_FINAL)/used_spares.txt

# FOUR-STATE RESET
check-fourstate-eco3: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory check-fourstate-top FOURSTATE_DIR=$(ECO3_CHECK_DIR)/fourstate \
	  FOURSTATE_DESIGNS=$(ECO2_SRC)/designs FOURSTATE_BENCHES=$(ECO2_SRC)/tb/fourstate FOURSTATE_RTL=$(ECO2_SRC)/rtl

# FLAT TIMING
flat-timing-eco3: $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO3_CHECK_DIR)/flat FLAT_TOP_FINAL=$(ECO3_FINAL)

# CLOCK REPORT
clock-report-top-eco3: $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory clock-report-top CLOCK_TOP_FINAL=$(ECO3_FINAL) \
	  CLOCK_TOP_OUT=$(ECO3_CHECK_DIR)/clock_report

# SKEW SCHEDULE
schedule-report-eco3: $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory schedule-report SCHEDULE_DIR=$(ECO3_CHECK_DIR)/schedule \
	  SCHEDULE_TOP_DEF=$(ECO3_FINAL)/lowari_edc.def

# OUTLINE
check-outline-eco3: $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-outline OUTLINE_DIR=$(ECO3_CHECK_DIR)/outline \
	  OUTLINE_TOP_FINAL=$(ECO3_FINAL)/lowari_edc.odb

# LATENCY
check-latency-eco3: $(ECO2_DESIGN) $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-latency LATENCY_DIR=$(ECO3_CHECK_DIR)/latency \
	  LATENCY_DESIGN=$(ECO2_DESIGN) LATENCY_TOP_NETLIST=$(ECO3_FINAL)/lowari_edc.v

# BENCH ASSERTIONS
check-bench-assertions-eco3: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory check-bench-assertions ASSERT_DIR=$(ECO3_CHECK_DIR)/bench_assertions \
	  ASSERT_DESIGN=$(ECO2_DESIGN) ASSERT_BENCH_DIR=$(ECO2_SRC)/tb/top

# DRC MARKERS AT THE TABLES' PINS
# Release 2.2's own sign-off run must have read its GDS and the lane's.
check-drc-table-pins-eco3: $(ECO3_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-drc-table-pins TABLE_PINS_DIR=$(ECO3_CHECK_DIR)/drc_table_pins \
	  TOP_DRC_DIR=$(ECO3_SIGNOFF_DIR)/drc TABLE_PINS_TOP_FINAL=$(ECO3_FINAL) \
	  TABLE_PINS_RUN_INPUTS="$(LANE_BUILD)/final/edc_lane.gds $(ECO3_FINAL)/lowari_edc.gds"

# SPARE CELLS
ECO3_SPARES_DIR := $(ECO3_CHECK_DIR)/spares
eco3_spares_check = python3 scripts/check_spares.py --def $(ECO3_FINAL)/lowari_edc.def --plan flow/top/spare_plan.txt \
  $(addprefix --lef ,$(SPARES_TOP_LEFS)) --used $(1) > $(2) 2>&1

check-spares-eco3: $(ECO3_FINAL)/lowari_edc.gds
	mkdir -p $(ECO3_SPARES_DIR)
	@$(call eco3_spares_check,$(ECO3_FINAL)/used_spares.txt,$(ECO3_SPARES_DIR)/top.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(ECO3_SPARES_DIR)/top.log || tail -n 5 $(ECO3_SPARES_DIR)/top.log; \
	exit $$status

# The check must fail when a used spare is left out of the list, without
# its list, and when a used flop's clock is still on its tie net.
check-spares-eco3-cases: $(ECO3_FINAL)/lowari_edc.gds
	mkdir -p $(ECO3_SPARES_DIR)/cases
	@$(call eco3_spares_check,$(ECO3_FINAL)/used_spares.txt,$(ECO3_SPARES_DIR)/cases/base.log) || \
	  { echo "check_spares fails the list of used spares"; grep "^FAIL" $(ECO3_SPARES_DIR)/cases/base.log; exit 1; }
	@if $(call eco3_spares_check,$(ECO3_SPARES_DIR)/cases/missing.txt,$(ECO3_SPARES_DIR)/cases/missing.log); then \
	  echo "check_spares passed without its list of used spares"; exit 1; fi; \
	grep -q "^FAIL files:" $(ECO3_SPARES_DIR)/cases/missing.log || \
	  { echo "check_spares failed without its list, but not on its files"; exit 1; }; \
	echo "check_spares failed without its list of used spares, as it must"
	@while read spare; do \
	  grep -vx "$$spare" $(ECO3_FINAL)/used_spares.txt > $(ECO3_SPARES_DIR)/cases/$$spare.txt; \
	  log=$(ECO3_SPARES_DIR)/cases/$$spare.log; \
	  if $(call eco3_spares_check,$(ECO3_SPARES_DIR)/cases/$$spare.txt,$$log); then \
	    echo "check_spares passed with $$spare left out of the list"; exit 1; fi; \
	  grep -qE "^FAIL spare-(inputs|outputs):.*$$spare" $$log || \
	    { echo "check_spares failed without $$spare, but not on its pins"; grep "^FAIL" $$log; exit 1; }; \
	  echo "check_spares failed with $$spare left out of the list, as it must"; \
	done < $(ECO3_FINAL)/used_spares.txt
	python3 tests/cases/spares/used_case.py $(ECO3_FINAL)/lowari_edc.def $(ECO3_FINAL)/used_spares.txt \
	  $(ECO3_SPARES_DIR)/cases/clock_tied.def
	@if python3 scripts/check_spares.py --def $(ECO3_SPARES_DIR)/cases/clock_tied.def --plan flow/top/spare_plan.txt \
	  $(addprefix --lef ,$(SPARES_TOP_LEFS)) --used $(ECO3_FINAL)/used_spares.txt > $(ECO3_SPARES_DIR)/cases/clock_tied.log 2>&1; then \
	  echo "check_spares passed a used flop whose clock is still tied"; exit 1; fi; \
	grep -q "^FAIL used:.*still on its tie net" $(ECO3_SPARES_DIR)/cases/clock_tied.log || \
	  { echo "check_spares failed the tied clock, but not on the used spares"; grep "^FAIL" $(ECO3_SPARES_DIR)/cases/clock_tied.log; exit 1; }; \
	echo "check_spares failed a used flop whose clock is still tied, as it must"

# HELD WIRES
# The release 2.2 layout passes the held-wire check, which must fail on
# copies of it with one via of an untouched net moved by one unit, with a
# release 2.0 wire that a touched net still needs taken off, with the stubs
# of a touched net put back onto pins of other nets, with a dead end added,
# with a new net left unrouted and with a supply wire moved, and on release
# 2.1's layout, which routed its nets again whole up to M7.
ECO3_WIRES_DIR := $(ECO3_CHECK_DIR)/wires
eco3_wire_check = python3 flow/eco3/wire_check.py --start $(ECO3_START_DEF) --final $(1) --touched $(ECO3_FINAL)/touched_nets.txt \
  --budget "$(ECO3_LAYERS)" --lef $(TOP_STREAM_LEFS) --out $(2) > $(2:.txt=.log) 2>&1

check-wires-eco3-cases: $(ECO3_FINAL)/lowari_edc.gds $(ECO2_FINAL)/lowari_edc.gds
	rm -rf $(ECO3_WIRES_DIR) && mkdir -p $(ECO3_WIRES_DIR)
	@$(call eco3_wire_check,$(ECO3_FINAL)/lowari_edc.def,$(ECO3_WIRES_DIR)/release.txt) || \
	  { echo "wire_check fails release 2.2's layout"; cat $(ECO3_WIRES_DIR)/release.log; exit 1; }
	@cat $(ECO3_WIRES_DIR)/release.log
	python3 tests/cases/wires/held_cases.py $(ECO3_START_DEF) $(ECO3_FINAL)/lowari_edc.def $(ECO3_FINAL)/touched_nets.txt $(ECO3_WIRES_DIR)
	@for case in via_moved:held wire_lost:needed stub_kept:foreign dangling:dead-end unrouted:open strap_moved:frozen; do \
	  name=$${case%%:*}; rule=$${case##*:}; \
	  if $(call eco3_wire_check,$(ECO3_WIRES_DIR)/$$name.def,$(ECO3_WIRES_DIR)/$$name.txt); then \
	    echo "wire_check passed $$name"; exit 1; fi; \
	  grep -q "^FAIL $$rule " $(ECO3_WIRES_DIR)/$$name.txt || { echo "wire_check failed $$name, but not on $$rule"; exit 1; }; \
	  echo "wire_check failed $$name on $$rule, as it must"; \
	done
	@if $(call eco3_wire_check,$(ECO2_FINAL)/lowari_edc.def,$(ECO3_WIRES_DIR)/release_2.1.txt); then \
	  echo "wire_check passed release 2.1's layout"; exit 1; fi; \
	grep -q "^FAIL needed " $(ECO3_WIRES_DIR)/release_2.1.txt && grep -q "^FAIL budget " $(ECO3_WIRES_DIR)/release_2.1.txt || \
	  { echo "wire_check failed release 2.1's layout, but not on lost wires and the budget"; exit 1; }; \
	echo "wire_check failed release 2.1's layout on lost wires and the budget, as it must"

# PICTURE OF THE CHANGE
# Release 2.2's top around the change, with each new wire drawn in the
# colour of its layer, so that the masks that carry them can be seen.
ECO3_PICTURE := runs/img/lowari_edc_eco3_change.png
.PHONY: eco3-picture eco3-gds-picture check-eco3-frozen-layers check-eco3-masks
eco3-gds-picture: runs/img/lowari_edc_eco3_gds.png

runs/img/lowari_edc_eco3_gds.png: flow/gds_picture.py $(ECO3_FINAL)/lowari_edc.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $(ECO3_FINAL)/lowari_edc.gds --width 1800 --show 20 30 40 50 60 70 --out $@

eco3-picture: $(ECO3_FINAL)/lowari_edc.gds
	$(PYTHON_EXE) flow/eco3/change_picture.py --start $(ECO3_START_DEF) --final $(ECO3_FINAL)/lowari_edc.def \
	  --touched $(ECO3_FINAL)/touched_nets.txt --lef $(TOP_STREAM_LEFS) --area 16 78 44 150 --out $(ECO3_PICTURE)

# FROZEN LAYERS
# Every layer outside the change file's budget must be held by the
# sign-off's frozen check. A budget of M2, V2 and M3 alone must fail it.
check-eco3-frozen-layers:
	mkdir -p $(ECO3_CHECK_DIR)/frozen_layers
	python3 flow/eco3/check_frozen_layers.py --change $(ECO3_CHANGE) --config signoff/lowari_edc_eco3.toml
	sed 's/^layers .*/layers M2 V2 M3/' $(ECO3_CHANGE) > $(ECO3_CHECK_DIR)/frozen_layers/narrow.txt
	@if python3 flow/eco3/check_frozen_layers.py --change $(ECO3_CHECK_DIR)/frozen_layers/narrow.txt \
	  --config signoff/lowari_edc_eco3.toml > $(ECO3_CHECK_DIR)/frozen_layers/narrow.log 2>&1; then \
	  echo "check_frozen_layers passed a budget narrower than the held layers"; exit 1; fi; \
	grep -q "^FAIL frozen: M1 M4 V1 V3 outside the budget" $(ECO3_CHECK_DIR)/frozen_layers/narrow.log || \
	  { echo "check_frozen_layers failed the narrow budget for another reason"; cat $(ECO3_CHECK_DIR)/frozen_layers/narrow.log; exit 1; }; \
	echo "check_frozen_layers failed the narrow budget on M1 M4 V1 V3, as it must"

# MASKS
# Release 2.2's GDS against release 2.0's, mask by mask: only layers of
# the budget may change. Release 2.1's GDS must fail the same comparison.
check-eco3-masks: $(ECO3_FINAL)/lowari_edc.gds $(ECO2_FINAL)/lowari_edc.gds
	mkdir -p $(ECO3_CHECK_DIR)/masks
	$(PYTHON_EXE) flow/eco3/gds_compare.py --start $(TOP_BUILD)/final/lowari_edc.gds --final $(ECO3_FINAL)/lowari_edc.gds \
	  --budget "$(ECO3_LAYERS)" --out $(ECO3_CHECK_DIR)/masks/release.txt
	@sed -n '/^layer/,/^RESULT/p' $(ECO3_CHECK_DIR)/masks/release.txt
	@if $(PYTHON_EXE) flow/eco3/gds_compare.py --start $(TOP_BUILD)/final/lowari_edc.gds --final $(ECO2_FINAL)/lowari_edc.gds \
	  --budget "$(ECO3_LAYERS)" --out $(ECO3_CHECK_DIR)/masks/release_2.1.txt > /dev/null; then \
	  echo "gds_compare passed release 2.1's GDS"; exit 1; fi; \
	grep -q "^FAIL layer M5:" $(ECO3_CHECK_DIR)/masks/release_2.1.txt || \
	  { echo "gds_compare failed release 2.1's GDS, but not on M5"; exit 1; }; \
	echo "gds_compare failed release 2.1's GDS on the masks above M4, as it must"
