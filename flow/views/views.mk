# HAND-OFF VIEWS
# Included after flow/top/route.mk. Each level's views
# come from its final database alone, and land in $(VIEWS_DIR)/LEVEL with a
# manifest of sizes and checksums. Each corner is written in a session of
# its own.
.PHONY: views views-lane views-top check-views-lef-cases check-views-gds-cases

# The 8 GBd grade's views come from the same layouts with its own
# functional constraints, in a folder of their own.
VIEWS_DIR ?= build/handoff$(GRADE_SUFFIX)
VIEW_TOP_FINAL := $(TOP_BUILD)/final
VIEW_THREADS ?= 4
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FLOW := flow/views
VIEW_SCRIPTS := $(VIEW_FLOW)/views.tcl $(VIEW_FLOW)/libraries.tcl $(VIEW_FLOW)/arrival.tcl \
  $(VIEW_FLOW)/lefshape.py $(VIEW_FLOW)/outline_lef.py $(VIEW_FLOW)/handoff_sdc.py scripts/check_abstract.py \
  scripts/check_gds_keepout.py flow/openrcx.tcl flow/rcx.tcl
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

VIEW_LANE_ENV := THREADS=$(VIEW_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) VIEW_SETTINGS=$(LANE_SETTINGS) VIEW_FUNC_SDC=$(GRADE_LANE_FUNC_SDC) \
  VIEW_FINAL=$(LANE_BUILD)/final VIEW_OUT=$(VIEWS_DIR)/edc_lane
VIEW_TOP_ENV := THREADS=$(VIEW_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) VIEW_SETTINGS=$(TOP_SETTINGS) VIEW_FUNC_SDC=$(GRADE_TOP_FUNC_SDC) \
  VIEW_FINAL=$(VIEW_TOP_FINAL) VIEW_OUT=$(VIEWS_DIR)/lowari_edc TOP_BUILD=$(TOP_BUILD) \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_TT=$(LANE_BUILD)/views/edc_lane_tt.lib \
  LANE_LIB_FF=$(TOP_LANE_LIB_FF)
VIEW_LANE_TOP_LAYER = $(shell printf 'source %s\nputs $$max_layer\n' $(LANE_SETTINGS) | THREADS=1 tclsh)
VIEW_TOP_TOP_LAYER = $(call top_settings_value,set max_layer)

views: views-lane views-top
views-lane: $(VIEWS_DIR)/edc_lane/MANIFEST
views-top: $(VIEWS_DIR)/lowari_edc/MANIFEST

# $(call level_views,LEVEL,ENVIRONMENT,FINAL FOLDER,TOP ROUTING LAYER)
# The GDS is copied. One session a corner writes its Liberty, and the SS
# session the abstracts, netlists and SPEF as well. The abstract is then
# redrawn to the outline, and the abstract and the GDS are checked against
# the outline. The functional netlist must equal the flow's own. Each mode's
# constraints are written for each corner from the mean arrivals measured
# there, and the manifest comes last, so that it stands only over a
# complete set.
define level_views
rm -rf $(VIEWS_DIR)/$(1) && mkdir -p $(VIEWS_DIR)/$(1)/work
cp $(3)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).gds
for corner in $(VIEW_CORNERS); do \
  log=$(VIEWS_DIR)/$(1)/work/views_$$corner.log; \
  $(2) VIEW_CORNER=$$corner $(PNR_SCRIPT_RUN) $(VIEW_FLOW)/views.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
done
python3 $(VIEW_FLOW)/outline_lef.py --blocked $(VIEWS_DIR)/$(1)/work/$(1)_blocked.lef \
  --detailed $(VIEWS_DIR)/$(1)/work/$(1)_detailed.lef --def $(3)/$(1).def --tech $(VIEW_TECH_LEF) \
  --top-layer $(4) --out $(VIEWS_DIR)/$(1)/$(1).lef
cmp $(3)/$(1).v $(VIEWS_DIR)/$(1)/$(1).v
for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
  arrivals=$(VIEWS_DIR)/$(1)/work/arrivals_$${mode}_$$corner.txt; \
  log=$(VIEWS_DIR)/$(1)/work/arrivals_$${mode}_$$corner.log; \
  $(2) VIEW_CORNER=$$corner VIEW_SDC=$(call grade_sdc,$(1),$$mode) VIEW_ARRIVALS=$$arrivals \
    $(PNR_SCRIPT_RUN) $(VIEW_FLOW)/arrival.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
  python3 $(VIEW_FLOW)/handoff_sdc.py --sdc $(call grade_sdc,$(1),$$mode) --arrivals $$arrivals --corner $$corner \
    --layout $(3)/$(1).odb --out $(VIEWS_DIR)/$(1)/$(1).$$mode.$$(echo $$corner | tr A-Z a-z).sdc || exit 1; \
done; done
cat $(VIEWS_DIR)/$(1)/work/arrivals_*.txt
python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/$(1)/$(1).lef --def $(3)/$(1).def \
  --tech $(VIEW_TECH_LEF) --top-layer $(4) > $(VIEWS_DIR)/$(1)/work/check_abstract.txt; \
  status=$$?; cat $(VIEWS_DIR)/$(1)/work/check_abstract.txt; exit $$status
$(PYTHON_EXE) scripts/check_gds_keepout.py --gds $(VIEWS_DIR)/$(1)/$(1).gds --def $(3)/$(1).def \
  > $(VIEWS_DIR)/$(1)/work/check_gds_keepout.txt; status=$$?; cat $(VIEWS_DIR)/$(1)/work/check_gds_keepout.txt; exit $$status
cd $(VIEWS_DIR)/$(1) && for file in $(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib \
  $(1).v $(1)_supply.v $(1).spef $(foreach mode,$(VIEW_MODES),$(foreach corner,ss tt ff,$(1).$(mode).$(corner).sdc)); do \
  test -s $$file || { echo "views: $$file is missing or empty" >&2; exit 1; }; \
  printf '%s %s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16); \
done > MANIFEST.part
{ echo "from $(3)/$(1).odb $$(sha256sum $(3)/$(1).odb | cut -c1-16)"; cat $(VIEWS_DIR)/$(1)/MANIFEST.part; } > $(VIEWS_DIR)/$(1)/MANIFEST
rm $(VIEWS_DIR)/$(1)/MANIFEST.part
cat $(VIEWS_DIR)/$(1)/MANIFEST
endef

$(VIEWS_DIR)/edc_lane/MANIFEST: $(VIEW_SCRIPTS) $(LANE_SETTINGS) $(GRADE_LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $(LANE_BUILD)/final/edc_lane.gds
	$(call level_views,edc_lane,$(VIEW_LANE_ENV),$(LANE_BUILD)/final,$(VIEW_LANE_TOP_LAYER))

$(VIEWS_DIR)/lowari_edc/MANIFEST: $(VIEW_SCRIPTS) $(TOP_SETTINGS) $(TOP_SDC) $(GRADE_TOP_FUNC_SDC) $(VIEW_TOP_FINAL)/lowari_edc.gds $(TOP_LANE_VIEWS)
	$(call level_views,lowari_edc,$(VIEW_TOP_ENV),$(VIEW_TOP_FINAL),$(VIEW_TOP_TOP_LAYER))

# ABSTRACT CHECK
# The check must fail without its input, and on every case that
# tests/cases/abstract/make_cases.py writes from the top's abstracts, naming
# the rule that the case breaks, a rule that the unbroken abstract passes.
ABSTRACT_CASE_SOURCE := tests/cases/abstract
ABSTRACT_CASE_DIR := $(VIEWS_DIR)/abstract_cases
abstract_check = python3 scripts/check_abstract.py --lef $(1) --def $(VIEW_TOP_FINAL)/lowari_edc.def \
  --tech $(VIEW_TECH_LEF) --top-layer $(VIEW_TOP_TOP_LAYER) > $(2) 2>&1

check-views-lef-cases: $(VIEWS_DIR)/lowari_edc/MANIFEST
	rm -rf $(ABSTRACT_CASE_DIR) && mkdir -p $(ABSTRACT_CASE_DIR)
	python3 $(ABSTRACT_CASE_SOURCE)/make_cases.py $(VIEWS_DIR)/lowari_edc/lowari_edc.lef \
	  $(VIEWS_DIR)/lowari_edc/work/lowari_edc_blocked.lef $(ABSTRACT_CASE_DIR)
	@if $(call abstract_check,$(ABSTRACT_CASE_DIR)/missing.lef,$(ABSTRACT_CASE_DIR)/missing.log); then \
	  echo "check_abstract passed without its input"; exit 1; fi
	@echo "check_abstract failed without its input, as it must"
	@$(call abstract_check,$(VIEWS_DIR)/lowari_edc/lowari_edc.lef,$(ABSTRACT_CASE_DIR)/base.log) || \
	  { echo "check_abstract fails the unbroken abstract"; cat $(ABSTRACT_CASE_DIR)/base.log; exit 1; }
	@while read case rule; do \
	  log=$(ABSTRACT_CASE_DIR)/$$case.log; \
	  if $(call abstract_check,$(ABSTRACT_CASE_DIR)/$$case,$$log); then \
	    echo "check_abstract passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "check_abstract failed $$case without failing $$rule"; cat $$log; exit 1; }; \
	  echo "check_abstract failed $$case on $$rule, as it must"; \
	done < $(ABSTRACT_CASE_SOURCE)/cases.txt

# GDS KEEP-OUT CHECK
# The check must fail without its input, and on each case that
# tests/cases/gds_keepout/make_cases.py writes from the top's GDS, on its
# keep-out rule.
GDS_CASE_SOURCE := tests/cases/gds_keepout
GDS_CASE_DIR := $(VIEWS_DIR)/gds_cases
gds_check = $(PYTHON_EXE) scripts/check_gds_keepout.py --gds $(1) --def $(VIEW_TOP_FINAL)/lowari_edc.def > $(2) 2>&1

check-views-gds-cases: $(VIEWS_DIR)/lowari_edc/MANIFEST
	rm -rf $(GDS_CASE_DIR) && mkdir -p $(GDS_CASE_DIR)
	$(PYTHON_EXE) $(GDS_CASE_SOURCE)/make_cases.py $(VIEWS_DIR)/lowari_edc/lowari_edc.gds $(GDS_CASE_DIR)
	@if $(call gds_check,$(GDS_CASE_DIR)/missing.gds,$(GDS_CASE_DIR)/missing.log); then \
	  echo "check_gds_keepout passed without its input"; exit 1; fi
	@echo "check_gds_keepout failed without its input, as it must"
	@while read case rule; do \
	  log=$(GDS_CASE_DIR)/$$case.log; \
	  if $(call gds_check,$(GDS_CASE_DIR)/$$case,$$log); then \
	    echo "check_gds_keepout passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "check_gds_keepout failed $$case without failing $$rule"; cat $$log; exit 1; }; \
	  echo "check_gds_keepout failed $$case on $$rule, as it must"; \
	done < $(GDS_CASE_SOURCE)/cases.txt

# HAND-OFF CONSTRAINTS CHECK
# Each mode and corner of each level is timed twice with the hand-off
# parasitics: the final database with the sign-off constraints, and the
# hand-off netlist with the stand-alone constraints alone. Every port must
# keep its budget within the spread that the mean arrival allows.
# $(call handoff_sdc_check,LEVEL,ENVIRONMENT,MODE,CORNER,HAND-OFF SDC,LOG)
handoff_sdc_check = \
  $(2) CHECK_CORNER=$(4) CHECK_SIDE=reference CHECK_SDC=$(call grade_sdc,$(1),$(3)) \
    CHECK_DB=$(VIEW_FINAL_$(1))/$(1).odb CHECK_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef CHECK_SLACKS=$(6).slacks \
    $(PNR_SCRIPT_RUN) scripts/check_handoff_sdc.tcl > $(6).reference 2>&1 && \
  $(2) CHECK_CORNER=$(4) CHECK_SIDE=handoff CHECK_SDC=$(5) CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
    CHECK_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef CHECK_SLACKS=$(6).slacks \
    $(PNR_SCRIPT_RUN) scripts/check_handoff_sdc.tcl > $(6) 2>&1

VIEW_FINAL_edc_lane := $(LANE_BUILD)/final
VIEW_FINAL_lowari_edc := $(VIEW_TOP_FINAL)
VIEW_CHECK_ENV_edc_lane = THREADS=$(VIEW_THREADS) CHECK_SETTINGS=$(LANE_SETTINGS)
VIEW_CHECK_ENV_lowari_edc = THREADS=$(VIEW_THREADS) CHECK_SETTINGS=$(TOP_SETTINGS) TOP_BUILD=$(TOP_BUILD) \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_TT=$(LANE_BUILD)/views/edc_lane_tt.lib \
  LANE_LIB_FF=$(TOP_LANE_LIB_FF)

.PHONY: check-views-sdc check-views-sdc-cases
check-views-sdc: $(VIEWS_DIR)/edc_lane/MANIFEST $(VIEWS_DIR)/lowari_edc/MANIFEST
	@status=0; mkdir -p $(VIEWS_DIR)/sdc_check; \
	for level in edc_lane lowari_edc; do for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  suffix=$$(echo $$corner | tr A-Z a-z); log=$(VIEWS_DIR)/sdc_check/$$level.$$mode.$$suffix.log; \
	  case $$level in \
	    edc_lane) $(call handoff_sdc_check,edc_lane,$(VIEW_CHECK_ENV_edc_lane),$$mode,$$corner,$(VIEWS_DIR)/edc_lane/edc_lane.$$mode.$$suffix.sdc,$$log) || status=1;; \
	    lowari_edc) $(call handoff_sdc_check,lowari_edc,$(VIEW_CHECK_ENV_lowari_edc),$$mode,$$corner,$(VIEWS_DIR)/lowari_edc/lowari_edc.$$mode.$$suffix.sdc,$$log) || status=1;; \
	  esac; \
	  echo "$$level $$mode $$corner: $$(grep -hE '^(PASS|FAIL) ' $$log $$log.reference | tr '\n' ' ')"; \
	done; done; done; exit $$status

# The check must fail without its inputs, on the sign-off constraints
# themselves, on the FF constraints taken for SS, and on each case that
# tests/cases/handoff_sdc/make_cases.py writes from the lane's functional SS
# constraints.
SDC_CASE_SOURCE := tests/cases/handoff_sdc
SDC_CASE_DIR := $(VIEWS_DIR)/sdc_cases
lane_sdc_case = $(call handoff_sdc_check,edc_lane,$(VIEW_CHECK_ENV_edc_lane),func,SS,$(1),$(2))

check-views-sdc-cases: $(VIEWS_DIR)/edc_lane/MANIFEST
	rm -rf $(SDC_CASE_DIR) && mkdir -p $(SDC_CASE_DIR)
	python3 $(SDC_CASE_SOURCE)/make_cases.py $(VIEWS_DIR)/edc_lane/edc_lane.func.ss.sdc $(SDC_CASE_DIR)
	cp $(GRADE_LANE_FUNC_SDC) $(SDC_CASE_DIR)/signoff.sdc
	cp $(VIEWS_DIR)/edc_lane/edc_lane.func.ff.sdc $(SDC_CASE_DIR)/fast_arrival.sdc
	@$(call lane_sdc_case,$(VIEWS_DIR)/edc_lane/edc_lane.func.ss.sdc,$(SDC_CASE_DIR)/base.log) || \
	  { echo "check_handoff_sdc fails the unbroken constraints"; cat $(SDC_CASE_DIR)/base.log; exit 1; }
	@if $(call lane_sdc_case,$(SDC_CASE_DIR)/missing.sdc,$(SDC_CASE_DIR)/missing.log); then \
	  echo "check_handoff_sdc passed without its constraints"; exit 1; fi
	@grep -q "^FAIL inputs:" $(SDC_CASE_DIR)/missing.log || { echo "check_handoff_sdc failed without its constraints but not on its inputs"; exit 1; }
	@echo "check_handoff_sdc failed without its constraints, as it must"
	@while read case rule; do \
	  log=$(SDC_CASE_DIR)/$$case.log; \
	  if $(call lane_sdc_case,$(SDC_CASE_DIR)/$$case,$$log); then \
	    echo "check_handoff_sdc passed the broken case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$rule:" $$log || \
	    { echo "check_handoff_sdc failed $$case without failing $$rule"; tail -n 5 $$log; exit 1; }; \
	  echo "check_handoff_sdc failed $$case on $$rule, as it must"; \
	done < $(SDC_CASE_SOURCE)/cases.txt
