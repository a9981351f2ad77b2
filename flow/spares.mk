# SPARE CELLS
# Every group of each level's spare plan must be in its final layout: the
# planned instances and masters and nothing more, placed within reach of the
# grid point, every input on the group's own tie net, driven by its own tie
# cell, and every output open. The check also counts the spares, and no
# placed logic cell may be farther than the plan's limit from a spare of
# each gate kind, nor any register from a spare flop.
.PHONY: check-spares-lane check-spares-top check-spares-cases

SPARES_DIR := build/spares
SPARES_LANE_DEF ?= $(LANE_BUILD)/final/edc_lane.def
SPARES_TOP_DEF ?= $(TOP_BUILD)/final/lowari_edc.def

# After a metal-only change, SPARES_TOP_USED names the spares that it used.
SPARES_TOP_USED ?=

# The LEF files are the ones that the level's settings read.
SPARES_LANE_LEFS = $(shell printf 'source %s\nputs [concat $$cell_lefs $$macro_lefs]\n' $(LANE_SETTINGS) | \
  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) tclsh)
SPARES_TOP_LEFS = $(shell printf 'source %s\nputs [concat $$cell_lefs $$macro_lefs]\n' $(TOP_SETTINGS) | \
  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) \
  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) tclsh)

# $(call spares_check,DEF,PLAN,LEFS,LOG,OPTIONS)
spares_check = python3 scripts/check_spares.py --def $(1) --plan $(2) $(addprefix --lef ,$(3)) $(5) > $(4) 2>&1

check-spares-lane:
	mkdir -p $(SPARES_DIR)
	@$(call spares_check,$(SPARES_LANE_DEF),flow/lane/spare_plan.txt,$(SPARES_LANE_LEFS),$(SPARES_DIR)/lane.log); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(SPARES_DIR)/lane.log || tail -n 5 $(SPARES_DIR)/lane.log; \
	exit $$status

check-spares-top:
	mkdir -p $(SPARES_DIR)
	@$(call spares_check,$(SPARES_TOP_DEF),flow/top/spare_plan.txt,$(SPARES_TOP_LEFS),$(SPARES_DIR)/top.log,$(if $(SPARES_TOP_USED),--used $(SPARES_TOP_USED))); status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(SPARES_DIR)/top.log || tail -n 5 $(SPARES_DIR)/top.log; \
	exit $$status

# Each case that tests/cases/spares/make_cases.py writes from the lane's
# final DEF breaks the rules that cases.txt names. The check must fail every
# case on each of those rules, and the unbroken DEF must pass it.
SPARES_CASE_SOURCE := tests/cases/spares
SPARES_CASE_DIR := $(SPARES_DIR)/cases
SPARES_CASE_DEF ?= $(SPARES_LANE_DEF)
SPARES_CASE_PLAN ?= flow/lane/spare_plan.txt
SPARES_CASE_LEFS ?= $(SPARES_LANE_LEFS)

check-spares-cases:
	rm -rf $(SPARES_CASE_DIR) && mkdir -p $(SPARES_CASE_DIR)
	python3 $(SPARES_CASE_SOURCE)/make_cases.py $(SPARES_CASE_DEF) $(SPARES_CASE_DIR)
	@$(call spares_check,$(SPARES_CASE_DEF),$(SPARES_CASE_PLAN),$(SPARES_CASE_LEFS),$(SPARES_CASE_DIR)/base.log) || \
	  { echo "check_spares fails the unbroken DEF"; grep "^FAIL" $(SPARES_CASE_DIR)/base.log; exit 1; }; \
	echo "check_spares passes the unbroken DEF"; \
	while read case rules; do \
	  log=$(SPARES_CASE_DIR)/$$case.log; \
	  if $(call spares_check,$(SPARES_CASE_DIR)/$$case.def,$(SPARES_CASE_PLAN),$(SPARES_CASE_LEFS),$$log); then \
	    echo "check_spares passed the broken case $$case"; exit 1; fi; \
	  for rule in $$rules; do \
	    grep -q "^FAIL $$rule:" $$log || \
	      { echo "check_spares failed $$case without failing $$rule"; grep "^FAIL" $$log; exit 1; }; \
	    grep -q "^PASS $$rule:" $(SPARES_CASE_DIR)/base.log || \
	      { echo "the unbroken DEF does not pass $$rule, so $$case shows nothing"; exit 1; }; \
	  done; \
	  echo "check_spares failed $$case on $$rules, as it must"; \
	done < $(SPARES_CASE_SOURCE)/cases.txt

# SPARE FLOP REACH
# Every spare flop of a level must lie within the plan's limit of the
# driver of an ungated clock leaf of the domain that the plan gives it, of
# a stitched chain flop of that domain and of a scan_en buffer net, and
# every register within the limit of a spare flop of its own domain. The
# report also gives the distances to the leaves and chains of every domain.
# The chain records of placement must agree with the chains that the final
# netlist holds.
.PHONY: check-spare-reach check-spare-reach-lane check-spare-reach-top spare-reach spare-reach-lane spare-reach-top \
  spare-reach-cases

SPARES_LANE_NETLIST ?= $(LANE_BUILD)/final/edc_lane.v
SPARES_TOP_NETLIST ?= $(TOP_BUILD)/final/lowari_edc.v
SPARES_LANE_CHAINS ?= $(LANE_BUILD)/place/scan_chains.txt
SPARES_TOP_CHAINS ?= $(TOP_BUILD)/place/scan_chains.txt

# $(call spare_reach,DEF,NETLIST,PLAN,LEFS,CHAINS,DOMAINS,OUTPUT)
spare_reach = python3 scripts/spare_reach.py --def $(1) --netlist $(2) --plan $(3) $(addprefix --lef ,$(4)) \
  --chains $(5) --domains $(6) > $(7) 2>&1

check-spare-reach: check-spare-reach-lane check-spare-reach-top

check-spare-reach-lane:
	mkdir -p $(SPARES_DIR)
	@$(call spare_reach,$(SPARES_LANE_DEF),$(SPARES_LANE_NETLIST),flow/lane/spare_plan.txt,$(SPARES_LANE_LEFS),$(SPARES_LANE_CHAINS),core_clk lane_clk,$(SPARES_DIR)/reach_lane.txt); status=$$?; \
	grep -E "^(PASS|FAIL) " $(SPARES_DIR)/reach_lane.txt || tail -n 5 $(SPARES_DIR)/reach_lane.txt; \
	exit $$status

check-spare-reach-top:
	mkdir -p $(SPARES_DIR)
	@$(call spare_reach,$(SPARES_TOP_DEF),$(SPARES_TOP_NETLIST),flow/top/spare_plan.txt,$(SPARES_TOP_LEFS),$(SPARES_TOP_CHAINS),core_clk,$(SPARES_DIR)/reach_top.txt); status=$$?; \
	grep -E "^(PASS|FAIL) " $(SPARES_DIR)/reach_top.txt || tail -n 5 $(SPARES_DIR)/reach_top.txt; \
	exit $$status

spare-reach: spare-reach-lane spare-reach-top

spare-reach-lane: check-spare-reach-lane
	@grep -v -E "^(INFO|FLOP|PASS|FAIL) " $(SPARES_DIR)/reach_lane.txt

spare-reach-top: check-spare-reach-top
	@grep -v -E "^(INFO|FLOP|PASS|FAIL) " $(SPARES_DIR)/reach_top.txt

# Each bad input must fail with its own message, and each level's own
# inputs must pass: a DEF that is missing, the placement DEF against the
# final netlist, the top's chain record against the lane's chains, a plan
# that gives the lane's south row core_clk flops, a plan that leaves the
# middle of the lane's north edge without a lane_clk flop, plans that give
# flops no domain or one outside the level or name a group that does not
# exist, and a spare flop of the top moved into the channel.
SPARE_REACH_CASE_DIR := $(SPARES_DIR)/reach_cases
spare_reach_lane_case = $(call spare_reach,$(1),$(2),$(4),$(SPARES_LANE_LEFS),$(3),core_clk lane_clk,$(SPARE_REACH_CASE_DIR)/$(5).txt)
spare_reach_top_case = $(call spare_reach,$(1),$(SPARES_TOP_NETLIST),flow/top/spare_plan.txt,$(SPARES_TOP_LEFS),$(SPARES_TOP_CHAINS),core_clk,$(SPARE_REACH_CASE_DIR)/$(2).txt)
SPARE_REACH_CASE_FLOP := spare_leg_column_0_2_flop_0

spare-reach-cases:
	rm -rf $(SPARE_REACH_CASE_DIR) && mkdir -p $(SPARE_REACH_CASE_DIR)
	@$(call spare_reach_lane_case,$(SPARES_LANE_DEF),$(SPARES_LANE_NETLIST),$(SPARES_LANE_CHAINS),flow/lane/spare_plan.txt,base) || \
	  { echo "spare_reach fails the lane's own inputs"; grep "^FAIL" $(SPARE_REACH_CASE_DIR)/base.txt || tail -n 5 $(SPARE_REACH_CASE_DIR)/base.txt; exit 1; }; \
	echo "spare_reach passes the lane's own inputs"
	@$(call spare_reach_top_case,$(SPARES_TOP_DEF),top_base) || \
	  { echo "spare_reach fails the top's own inputs"; grep "^FAIL" $(SPARE_REACH_CASE_DIR)/top_base.txt || tail -n 5 $(SPARE_REACH_CASE_DIR)/top_base.txt; exit 1; }; \
	echo "spare_reach passes the top's own inputs"
	sed '/^flops \*/i flops core_*_0 core_clk core_clk' flow/lane/spare_plan.txt > $(SPARE_REACH_CASE_DIR)/south_core_clk.plan
	sed 's/^flops core_\[123\]_2 .*/flops core_[123]_2 core_clk core_clk core_clk/' flow/lane/spare_plan.txt > $(SPARE_REACH_CASE_DIR)/north_without_lane_clk.plan
	sed '/^flops \*/d' flow/lane/spare_plan.txt > $(SPARE_REACH_CASE_DIR)/no_domain.plan
	sed 's/^flops \* .*/flops * lane_clk scan_clk/' flow/lane/spare_plan.txt > $(SPARE_REACH_CASE_DIR)/foreign_domain.plan
	sed '/^flops \*/i flops core_9_9 core_clk' flow/lane/spare_plan.txt > $(SPARE_REACH_CASE_DIR)/stray_pattern.plan
	@for plan in south_core_clk north_without_lane_clk no_domain foreign_domain stray_pattern; do \
	  ! cmp -s flow/lane/spare_plan.txt $(SPARE_REACH_CASE_DIR)/$$plan.plan || exit 1; \
	done
	sed -E '/^ *- $(SPARE_REACH_CASE_FLOP) /s/\( -?[0-9]+ -?[0-9]+ \)/( 600000 79380 )/' $(SPARES_TOP_DEF) > $(SPARE_REACH_CASE_DIR)/channel_flop.def
	! cmp -s $(SPARES_TOP_DEF) $(SPARE_REACH_CASE_DIR)/channel_flop.def
	@for case in missing_def placement_def foreign_chains south_core_clk north_without_lane_clk no_domain foreign_domain \
	  stray_pattern channel_flop; do \
	  def=$(SPARES_LANE_DEF); netlist=$(SPARES_LANE_NETLIST); chains=$(SPARES_LANE_CHAINS); plan=flow/lane/spare_plan.txt; \
	  case $$case in \
	    missing_def) def=$(SPARE_REACH_CASE_DIR)/missing.def; message="cannot read $$def" ;; \
	    placement_def) def=$(LANE_BUILD)/place/edc_lane.def; message="netlist instances have no placed DEF component" ;; \
	    foreign_chains) chains=$(SPARES_TOP_CHAINS); message="differ from the record" ;; \
	    south_core_clk) plan=$(SPARE_REACH_CASE_DIR)/south_core_clk.plan; \
	      message="spare_core_0_0_flop_0 of core_0_0, planned for core_clk, is farther than 30 um from an ungated core_clk leaf" ;; \
	    north_without_lane_clk) plan=$(SPARE_REACH_CASE_DIR)/north_without_lane_clk.plan; \
	      message="lane_clk registers are farther than 30 um from every lane_clk spare flop" ;; \
	    no_domain) plan=$(SPARE_REACH_CASE_DIR)/no_domain.plan; message="spare flops have no clock domain" ;; \
	    foreign_domain) plan=$(SPARE_REACH_CASE_DIR)/foreign_domain.plan; message="plans spare flops of scan_clk, which --domains does not name" ;; \
	    stray_pattern) plan=$(SPARE_REACH_CASE_DIR)/stray_pattern.plan; message="flops pattern core_9_9 matches no group" ;; \
	    channel_flop) message="$(SPARE_REACH_CASE_FLOP) of leg_column_0_2, planned for core_clk, is farther than 30 um from an ungated core_clk leaf" ;; \
	  esac; \
	  if [ $$case = channel_flop ]; then \
	    $(call spare_reach_top_case,$(SPARE_REACH_CASE_DIR)/channel_flop.def,$$case); \
	  else \
	    $(call spare_reach_lane_case,$$def,$$netlist,$$chains,$$plan,$$case); \
	  fi; \
	  if [ $$? -eq 0 ]; then echo "spare_reach passed the bad case $$case"; exit 1; fi; \
	  grep -q "^FAIL spare-reach: .*$$message" $(SPARE_REACH_CASE_DIR)/$$case.txt || \
	    { echo "spare_reach failed $$case without '$$message'"; grep "^FAIL" $(SPARE_REACH_CASE_DIR)/$$case.txt || tail -n 5 $(SPARE_REACH_CASE_DIR)/$$case.txt; exit 1; }; \
	  echo "spare_reach failed $$case, as it must: $$(grep -m 1 "^FAIL.*$$message" $(SPARE_REACH_CASE_DIR)/$$case.txt | cut -c 1-200)"; \
	done

# SPARE PICTURE
# The top's final layout with every spare group ringed. The same script
# draws a later change on it: PICTURE_INSTANCES names the spares that the
# change used and PICTURE_NETS its new nets. The target draws whatever DEF
# is there and never asks for the layout to be built.
.PHONY: spare-picture
SPARES_PICTURE ?= runs/img/lowari_edc_place_spares.png
SPARES_PICTURE_RESOLUTION ?= 0.4

spare-picture:
	test -s $(SPARES_TOP_DEF)
	mkdir -p $(SPARES_DIR) $(dir $(SPARES_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARES_TOP_DEF) PICTURE_PNG=$(SPARES_PICTURE) PICTURE_RESOLUTION=$(SPARES_PICTURE_RESOLUTION) \
	  THREADS=$(THREADS) TOP_BUILD=$(TOP_BUILD) LANE_LEF=$(TOP_LANE_LEF) \
	  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
	  timeout 600 openroad -no_splash -gui flow/top/spare_picture.tcl > $(SPARES_DIR)/picture.log 2>&1 || \
	  { tail -n 20 $(SPARES_DIR)/picture.log; exit 1; }
	grep "^spare_picture:" $(SPARES_DIR)/picture.log
	test -s $(SPARES_PICTURE)
