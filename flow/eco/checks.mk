# OWN CHECKS ON THE ECO'D TOP
# Included after flow/eco/eco.mk, whose folders it uses. Each check of the
# release top runs again on the top of ECO 1: the release target is made
# with the ECO's inputs and writes into a folder of its own, so the release
# targets keep their own inputs. Checks that read the RTL or the testbench
# take the ECO's patched copy. The lanes are those of the release and are
# not checked again here.
ECO_FINAL ?= $(ECO_BUILD)/final
ECO_SIGNOFF_DIR ?= build/signoff/lowari_edc_eco1
ECO_CHECK_DIR ?= $(ECO_BUILD)/checks

ECO_OWN_CHECKS := check-scan-eco1 check-fourstate-eco1 flat-timing-eco1 clock-report-top-eco1 \
  check-outline-eco1 check-latency-eco1 check-bench-assertions-eco1 check-drc-table-pins-eco1

.PHONY: $(ECO_OWN_CHECKS)

# SCAN SHIFT
# The ECO adds no flop, so the routed netlist must shift the chains that the
# release's placement recorded.
check-scan-eco1: $(ECO_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-scan-top SCAN_DIR=$(ECO_CHECK_DIR)/scan_shift \
	  SCAN_TOP_NETLIST=$(ECO_FINAL)/lowari_edc.v SCAN_TOP_LAYOUT=$(ECO_FINAL)/lowari_edc.gds

# FOUR-STATE RESET
check-fourstate-eco1: $(ECO_DESIGN)
	$(MAKE) --no-print-directory check-fourstate-top FOURSTATE_DIR=$(ECO_CHECK_DIR)/fourstate \
	  FOURSTATE_DESIGNS=$(ECO_SRC)/designs FOURSTATE_BENCHES=$(ECO_SRC)/tb/fourstate FOURSTATE_RTL=$(ECO_SRC)/rtl

# FLAT TIMING
flat-timing-eco1: $(ECO_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_CHECK_DIR)/flat FLAT_TOP_FINAL=$(ECO_FINAL)

# CLOCK REPORT
clock-report-top-eco1: $(ECO_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory clock-report-top CLOCK_TOP_FINAL=$(ECO_FINAL) \
	  CLOCK_TOP_OUT=$(ECO_CHECK_DIR)/clock_report

# OUTLINE
# The floorplans are the release's, and the ECO's database takes the place
# of the release's final one.
check-outline-eco1: $(ECO_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-outline OUTLINE_DIR=$(ECO_CHECK_DIR)/outline \
	  OUTLINE_TOP_FINAL=$(ECO_FINAL)/lowari_edc.odb

# LATENCY
check-latency-eco1: $(ECO_DESIGN) $(ECO_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-latency LATENCY_DIR=$(ECO_CHECK_DIR)/latency \
	  LATENCY_DESIGN=$(ECO_DESIGN) LATENCY_TOP_NETLIST=$(ECO_FINAL)/lowari_edc.v

# BENCH ASSERTIONS
check-bench-assertions-eco1: $(ECO_DESIGN)
	$(MAKE) --no-print-directory check-bench-assertions ASSERT_DIR=$(ECO_CHECK_DIR)/bench_assertions \
	  ASSERT_DESIGN=$(ECO_DESIGN) ASSERT_BENCH_DIR=$(ECO_SRC)/tb/top

# DRC MARKERS AT THE TABLES' PINS
# The ECO's own sign-off run must have read the ECO's GDS as well as the
# release lane's.
check-drc-table-pins-eco1: $(ECO_FINAL)/lowari_edc.gds
	$(MAKE) --no-print-directory check-drc-table-pins TABLE_PINS_DIR=$(ECO_CHECK_DIR)/drc_table_pins \
	  TOP_DRC_DIR=$(ECO_SIGNOFF_DIR)/drc TABLE_PINS_TOP_FINAL=$(ECO_FINAL) \
	  TABLE_PINS_RUN_INPUTS="$(LANE_BUILD)/final/edc_lane.gds $(ECO_FINAL)/lowari_edc.gds"
