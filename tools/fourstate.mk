# FOUR-STATE RESET CHECK
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
FOURSTATE_CELLS = $(FOURSTATE_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(FOURSTATE_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOURSTATE_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads 1
FOURSTATE_LANE_STARTS = all write lane
FOURSTATE_TOP_STARTS = all core
FOURSTATE_BAD_PATCH = tests/cases/fourstate_lost_reset.patch

# Design files, reset benches and RTL. An ECO gives the folders of its
# patched copy here.
FOURSTATE_DESIGNS := designs
FOURSTATE_BENCHES := tb/fourstate
FOURSTATE_RTL := rtl

# Source list of a level from its design file, with the RTL taken from the
# folder given as the second argument. A listed file that is missing fails.
# A design file that names its sources by a longer path, as an ECO's copy
# does, is read as it stands.
define FOURSTATE_LIST_PY
import json, os, sys
design = json.load(open(sys.argv[1]))
models = [name for name in design["bench"]["files"] if "/tb/models/" in "/" + name]
missing = 0
for name in design["files"] + models:
    if name.startswith("rtl/"):
        name = os.path.join(sys.argv[2], name[len("rtl/"):])
    if not os.path.isfile(name):
        print("fourstate: missing input " + name, file=sys.stderr)
        missing += 1
    print(name)
sys.exit(1 if missing else 0)
endef
export FOURSTATE_LIST_PY

# $(call fourstate_run,LEVEL,RTL FOLDER,OUT FOLDER,STARTS)
# Every start is run, and the call fails if any run exits non-zero or ends
# without its PASS line.
define fourstate_run
mkdir -p $(3) && \
python3 -c "$$FOURSTATE_LIST_PY" $(FOURSTATE_DESIGNS)/$(1).json $(2) > $(3)/$(1).f || exit 1; \
failed=0; \
for start in $(4); do \
  log=$(3)/$(1).start=$$start.log; \
  $(FOURSTATE_SIM) $(addprefix -v ,$(FOURSTATE_CELLS)) -f $(3)/$(1).f \
    $(FOURSTATE_BENCHES)/$(1)_reset_tb.sv --top $(1)_reset_tb +start=$$start > $$log 2>&1; \
  status=$$?; \
  grep -E '^FOURSTATE (PASS|FAIL|MISS)' $$log || tail -n 20 $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $$log; then \
    echo "fourstate: $(1) start=$$start failed (exit $$status), see $$log"; \
    failed=1; \
  fi; \
done; \
exit $$failed
endef

.PHONY: check-fourstate check-fourstate-lane check-fourstate-top check-fourstate-bad

check-fourstate: check-fourstate-lane check-fourstate-top

check-fourstate-lane: $(FOURSTATE_DESIGNS)/edc_lane.json $(FOURSTATE_BENCHES)/edc_lane_reset_tb.sv $(FOURSTATE_CELLS)
	@$(call fourstate_run,edc_lane,$(FOURSTATE_RTL),$(FOURSTATE_DIR),$(FOURSTATE_LANE_STARTS))

check-fourstate-top: $(FOURSTATE_DESIGNS)/lowari_edc.json $(FOURSTATE_BENCHES)/lowari_edc_reset_tb.sv $(FOURSTATE_CELLS)
	@$(call fourstate_run,lowari_edc,$(FOURSTATE_RTL),$(FOURSTATE_DIR),$(FOURSTATE_TOP_STARTS))

# BROKEN COPY
# The patch takes the reset off the lane's sticky overflow flag in a copy of
# the RTL. The check must fail on that copy, and on that flag, at every start.
check-fourstate-bad: designs/edc_lane.json tb/fourstate/edc_lane_reset_tb.sv $(FOURSTATE_CELLS) $(FOURSTATE_BAD_PATCH)
	rm -rf $(FOURSTATE_DIR)/lost_reset
	mkdir -p $(FOURSTATE_DIR)/lost_reset
	cp -R rtl $(FOURSTATE_DIR)/lost_reset/rtl
	patch -s -p1 -d $(FOURSTATE_DIR)/lost_reset < $(FOURSTATE_BAD_PATCH)
	@if ($(call fourstate_run,edc_lane,$(FOURSTATE_DIR)/lost_reset/rtl,$(FOURSTATE_DIR)/lost_reset,$(FOURSTATE_LANE_STARTS))); then \
	  echo "fourstate: the check passed on the broken copy"; \
	  exit 1; \
	fi
	@for start in $(FOURSTATE_LANE_STARTS); do \
	  log=$(FOURSTATE_DIR)/lost_reset/edc_lane.start=$$start.log; \
	  if ! grep -q '^FOURSTATE MISS stat_overflow ' $$log; then \
	    echo "fourstate: start=$$start on the broken copy did not fail on stat_overflow, see $$log"; \
	    exit 1; \
	  fi; \
	done
	@echo "fourstate: the check failed on the broken copy, as it must"
