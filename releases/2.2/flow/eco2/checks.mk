# OWN CHECKS OF THE RELEASE 2.1 TOP
# Each check of the release 2.0 top runs again on release 2.1's: the
# release target is made with release 2.1's inputs and writes into a
# folder of its own. Checks that read the RTL or the testbench take the
# patched copy. The lanes are release 2.0's and are not checked again.
ECO2_CHECK_DIR := $(ECO2_BUILD)/checks
ECO2_SIGNOFF_DIR := build/signoff/lowari_edc_eco2

ECO2_OWN_CHECKS := check-scan-eco2 check-fourstate-eco2 flat-timing-eco2 clock-report-top-eco2 \
  schedule-report-eco2 check-outline-eco2 check-latency-eco2 check-bench-assertions-eco2 \
  check-drc-table-pins-eco2 check-spares-eco2 check-spares-eco2-cases check-wires-eco2-cases eco2-reach-case

.PHONY: $(ECO2_OWN_CHECKS)

# SCAN SHIFT
# The chain record of release 2.0 with the joined spare flop counted in its
# chain, and the flop counted among the netlist's scan flops.
check-scan-eco2: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-scan-top SCAN_DIR=$(ECO2_CHECK_DIR)/scan_shift \
	  SCAN_TOP_NETLIST=$(ECO2_FINAL)/lowari_edc.v SCAN_TOP_LAYOUT=$(ECO2_FINAL)/lowari_edc.gds \
	  SCAN_TOP_RECORD=$(ECO2_FINAL)/scan_chains.txt SCAN_USED_SPARES=$(ECO2_FINAL)/used_spares.txt

# FOUR-STATE RESET
check-fourstate-eco2: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory check-fourstate-top FOURSTATE_DIR=$(ECO2_CHECK_DIR)/fourstate \
	  FOURSTATE_DESIGNS=$(ECO2_SRC)/designs FOURSTATE_BENCHES=$(ECO2_SRC)/tb/fourstate FOURSTATE_RTL=$(ECO2_SRC)/rtl

# FLAT TIMING
flat-timing-eco2: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO2_CHECK_DIR)/flat FLAT_TOP_FINAL=$(ECO2_FINAL)

# CLOCK REPORT
# The joined flop adds one sink to its core_clk leaf.
clock-report-top-eco2: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory clock-report-top CLOCK_TOP_FINAL=$(ECO2_FINAL) \
	  CLOCK_TOP_OUT=$(ECO2_CHECK_DIR)/clock_report

# SKEW SCHEDULE
schedule-report-eco2: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory schedule-report SCHEDULE_DIR=$(ECO2_CHECK_DIR)/schedule \
	  SCHEDULE_TOP_DEF=$(ECO2_FINAL)/lowari_edc.def

# OUTLINE
# The floorplans are release 2.0's, and release 2.1's database takes the
# place of the final one.
check-outline-eco2: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-outline OUTLINE_DIR=$(ECO2_CHECK_DIR)/outline \
	  OUTLINE_TOP_FINAL=$(ECO2_FINAL)/lowari_edc.odb

# LATENCY
check-latency-eco2: $(ECO2_DESIGN) $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-latency LATENCY_DIR=$(ECO2_CHECK_DIR)/latency \
	  LATENCY_DESIGN=$(ECO2_DESIGN) LATENCY_TOP_NETLIST=$(ECO2_FINAL)/lowari_edc.v

# BENCH ASSERTIONS
check-bench-assertions-eco2: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory check-bench-assertions ASSERT_DIR=$(ECO2_CHECK_DIR)/bench_assertions \
	  ASSERT_DESIGN=$(ECO2_DESIGN) ASSERT_BENCH_DIR=$(ECO2_SRC)/tb/top

# DRC MARKERS AT THE TABLES' PINS
# Release 2.1's own sign-off run must have read its GDS and the lane's.
check-drc-table-pins-eco2: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-drc-table-pins TABLE_PINS_DIR=$(ECO2_CHECK_DIR)/drc_table_pins \
	  TOP_DRC_DIR=$(ECO2_SIGNOFF_DIR)/drc TABLE_PINS_TOP_FINAL=$(ECO2_FINAL) \
	  TABLE_PINS_RUN_INPUTS="$(LANE_BUILD)/final/edc_lane.gds $(ECO2_FINAL)/lowari_edc.gds"

# SPARE CELLS
# The spares that the change used must drive the design, every other spare
# must still sit on its tie net and drive nothing, and the spares left are
# reported by kind with the farthest logic cell from each kind.
ECO2_SPARES_DIR := $(ECO2_CHECK_DIR)/spares
eco2_spares_check = python3 scripts/check_spares.py --def $(ECO2_FINAL)/lowari_edc.def --plan flow/top/spare_plan.txt \
  $(addprefix --lef ,$(SPARES_TOP_LEFS)) --used $(1) > $(2) 2>&1

check-spares-eco2: $(ECO2_FINAL)/lowari_edc.gds
	mkdir -p $(ECO2_SPARES_DIR)
	@$(call eco2_spares_check,$(ECO2_FINAL)/used_spares.txt,$(ECO2_SPARES_DIR)/top.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(ECO2_SPARES_DIR)/top.log || tail -n 5 $(ECO2_SPARES_DIR)/top.log; \
	exit $$status

# The check must fail when a used spare is left out of the list, on the
# rule of the spare's pins, without its list, and when a used flop's clock
# is still on its tie net.
check-spares-eco2-cases: $(ECO2_FINAL)/lowari_edc.gds
	mkdir -p $(ECO2_SPARES_DIR)/cases
	@$(call eco2_spares_check,$(ECO2_FINAL)/used_spares.txt,$(ECO2_SPARES_DIR)/cases/base.log) || \
	  { echo "check_spares fails the list of used spares"; grep "^FAIL" $(ECO2_SPARES_DIR)/cases/base.log; exit 1; }
	@if $(call eco2_spares_check,$(ECO2_SPARES_DIR)/cases/missing.txt,$(ECO2_SPARES_DIR)/cases/missing.log); then \
	  echo "check_spares passed without its list of used spares"; exit 1; fi; \
	grep -q "^FAIL files:" $(ECO2_SPARES_DIR)/cases/missing.log || \
	  { echo "check_spares failed without its list, but not on its files"; exit 1; }; \
	echo "check_spares failed without its list of used spares, as it must"
	@while read spare; do \
	  grep -vx "$$spare" $(ECO2_FINAL)/used_spares.txt > $(ECO2_SPARES_DIR)/cases/$$spare.txt; \
	  log=$(ECO2_SPARES_DIR)/cases/$$spare.log; \
	  if $(call eco2_spares_check,$(ECO2_SPARES_DIR)/cases/$$spare.txt,$$log); then \
	    echo "check_spares passed with $$spare left out of the list"; exit 1; fi; \
	  grep -qE "^FAIL spare-(inputs|outputs):.*$$spare" $$log || \
	    { echo "check_spares failed without $$spare, but not on its pins"; grep "^FAIL" $$log; exit 1; }; \
	  echo "check_spares failed with $$spare left out of the list, as it must"; \
	done < $(ECO2_FINAL)/used_spares.txt
	python3 tests/cases/spares/used_case.py $(ECO2_FINAL)/lowari_edc.def $(ECO2_FINAL)/used_spares.txt \
	  $(ECO2_SPARES_DIR)/cases/clock_tied.def
	@if python3 scripts/check_spares.py --def $(ECO2_SPARES_DIR)/cases/clock_tied.def --plan flow/top/spare_plan.txt \
	  $(addprefix --lef ,$(SPARES_TOP_LEFS)) --used $(ECO2_FINAL)/used_spares.txt > $(ECO2_SPARES_DIR)/cases/clock_tied.log 2>&1; then \
	  echo "check_spares passed a used flop whose clock is still tied"; exit 1; fi; \
	grep -q "^FAIL used:.*still on its tie net" $(ECO2_SPARES_DIR)/cases/clock_tied.log || \
	  { echo "check_spares failed the tied clock, but not on the used spares"; grep "^FAIL" $(ECO2_SPARES_DIR)/cases/clock_tied.log; exit 1; }; \
	echo "check_spares failed a used flop whose clock is still tied, as it must"

# REWIRED NETS
# Only the nets whose pins the change moved may differ from release 2.0's
# layout, and no special net. The check must fail on a list without one of
# those nets and on a copy of the layout with one supply wire moved.
check-wires-eco2-cases: $(ECO2_FINAL)/lowari_edc.gds
	rm -rf $(ECO2_CHECK_DIR)/wires && mkdir -p $(ECO2_CHECK_DIR)/wires
	python3 tests/cases/wires/make_cases.py $(ECO2_FINAL)/lowari_edc.def $(ECO2_FINAL)/touched_nets.txt $(ECO2_CHECK_DIR)/wires
	@if python3 flow/eco2/wire_diff.py --start $(TOP_BUILD)/final/lowari_edc.def --final $(ECO2_FINAL)/lowari_edc.def \
	  --touched $(ECO2_CHECK_DIR)/wires/touched_short.txt --out $(ECO2_CHECK_DIR)/wires/short.txt > $(ECO2_CHECK_DIR)/wires/short.log; then \
	  echo "wire_diff passed a list without a touched net"; exit 1; fi; \
	grep -q "^FAIL others:" $(ECO2_CHECK_DIR)/wires/short.log || { echo "wire_diff failed the short list for another reason"; exit 1; }; \
	echo "wire_diff failed a list without a touched net, as it must"
	@if python3 flow/eco2/wire_diff.py --start $(TOP_BUILD)/final/lowari_edc.def --final $(ECO2_CHECK_DIR)/wires/strap_moved.def \
	  --touched $(ECO2_FINAL)/touched_nets.txt --out $(ECO2_CHECK_DIR)/wires/strap.txt > $(ECO2_CHECK_DIR)/wires/strap.log; then \
	  echo "wire_diff passed a moved supply wire"; exit 1; fi; \
	grep -q "^FAIL special:" $(ECO2_CHECK_DIR)/wires/strap.log || { echo "wire_diff failed the moved strap for another reason"; exit 1; }; \
	echo "wire_diff failed a moved supply wire, as it must"

# PICTURE OF THE CHANGE
# Release 2.1's top around the change, with every spare group ringed, the
# spares that the change used marked and the nets that it routed drawn.
ECO2_PICTURE := runs/img/lowari_edc_eco2_change.png
.PHONY: eco2-picture eco2-gds-picture
eco2-gds-picture: runs/img/lowari_edc_eco2_gds.png
eco2-picture: $(ECO2_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory spare-picture SPARES_TOP_DEF=$(ECO2_FINAL)/lowari_edc.def SPARES_PICTURE=$(ECO2_PICTURE) \
	  SPARES_DIR=$(ECO2_CHECK_DIR)/picture SPARES_PICTURE_RESOLUTION=0.04 PICTURE_AREA="8 72 48 156" \
	  PICTURE_INSTANCES="$$(tr '\n' ' ' < $(ECO2_FINAL)/used_spares.txt)" \
	  PICTURE_NETS="$$(tr '\n' ' ' < $(ECO2_FINAL)/touched_nets.txt)" \
	  PICTURE_LEGEND="10 152"

# PICTURE OF THE GDS
runs/img/lowari_edc_eco2_gds.png: flow/gds_picture.py $(ECO2_FINAL)/lowari_edc.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $(ECO2_FINAL)/lowari_edc.gds --width 1800 --show 20 30 40 50 60 70 --out $@
