# RELEASE 2.1: STICKY END-OF-PLAYBACK FLAG, METAL-ONLY ON RELEASE 2.0
# Release 2.0's RTL, model and bench stay in rtl/, model/ and tb/. Release
# 2.1's sources are a copy of them with every patch in eco/ applied, and
# its layout is an edit of release 2.0's routed top that changes only wires
# and vias and joins spare cells.
ECO2_BUILD := build/lowari_edc_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_RTL_PATCHES := $(sort $(wildcard eco/*_rtl.patch))
ECO2_COPIED := rtl model tb designs
ECO2_COPIED_FILES := $(sort $(shell find $(ECO2_COPIED) -type f))
ECO2_DESIGN := $(ECO2_SRC)/designs/lowari_edc.json

define eco2_stamp
$(shell mkdir -p $(ECO2_BUILD)/stamps && \
  hash=$$( { echo '$(3)'; cat $(2); } | sha256sum) && \
  if [ "$$hash" != "$$(cat $(ECO2_BUILD)/stamps/$(1) 2>/dev/null)" ]; then echo "$$hash" > $(ECO2_BUILD)/stamps/$(1); fi)$(ECO2_BUILD)/stamps/$(1)
endef

ECO2_SRC_STAMP := $(call eco2_stamp,src,$(ECO2_PATCHES) $(ECO2_COPIED_FILES),$(ECO2_PATCHES) $(ECO2_COPIED_FILES))

.PHONY: eco2-src eco2-synth eco2-cone

eco2-src: $(ECO2_DESIGN)

# PATCHED SOURCES
# Each patch must apply exactly. The copied design file names the copy's
# sources, so that the sign-off and the simulator read the patched files.
$(ECO2_DESIGN): $(ECO2_SRC_STAMP)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -R $(ECO2_COPIED) $(ECO2_SRC)/
	for patch_file in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch_file || \
	    { echo "eco2: $$patch_file does not apply"; exit 1; }; \
	done
	for patch_file in $(filter-out $(ECO2_RTL_PATCHES),$(ECO2_PATCHES)); do \
	  if grep -q '^+++ b/rtl/' $$patch_file; then echo "eco2: $$patch_file changes the RTL but is not named *_rtl.patch"; exit 1; fi; \
	done
	sed -i -E 's#"(rtl|model|tb)/#"$(ECO2_SRC)/\1/#' $(ECO2_DESIGN)
	! grep -n '"\(rtl\|model\|tb\)/' $(ECO2_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# Release 2.0's settings, constraints and lane views, on the patched copy.
# Only the patches of the RTL start it again, so a change of the model or
# the bench leaves the netlist and the layout as they are.
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_SYNTH_STAMP := $(call eco2_stamp,synth,$(ECO2_RTL_PATCHES) $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) tools/synth.tcl,$(TOP_RTL))
$(ECO2_BUILD)/synth/lowari_edc.v: export THREADS := $(THREADS)
$(ECO2_BUILD)/synth/lowari_edc.v: export TOP_BUILD := $(ECO2_BUILD)
$(ECO2_BUILD)/synth/lowari_edc.v: export LANE_LEF := $(TOP_LANE_LEF)
$(ECO2_BUILD)/synth/lowari_edc.v: export LANE_LIB_SS := $(TOP_LANE_LIB_SS)
$(ECO2_BUILD)/synth/lowari_edc.v: export LANE_LIB_FF := $(TOP_LANE_LIB_FF)

eco2-synth: $(ECO2_BUILD)/synth/lowari_edc.v

$(ECO2_BUILD)/synth/lowari_edc.v: $(ECO2_SYNTH_STAMP) $(TOP_LANE_VIEWS) | $(ECO2_DESIGN)
	rm -rf $(ECO2_BUILD)/synth
	$(call synthesize,$(TOP_SETTINGS),constraints/lowari_edc.func.sdc,$(ECO2_BUILD)/synth,$(ECO2_TOP_RTL),)

# CHANGED REGISTERS
# Release 2.0's synthesized netlist and the patched one, proved register by
# register. The list names the registers whose next state differs and the
# new ones, which the mapping onto spare cells must build.
ECO2_LIBS = $(call top_settings_value,concat $$lib_files(SS) $$lib_dir/$$bank_macro.lib $$lane_lib(SS))
ECO2_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 scan_clk

eco2-cone: $(ECO2_BUILD)/cone/registers.txt

$(ECO2_BUILD)/cone/registers.txt: $(TOP_BUILD)/synth/lowari_edc.v $(ECO2_BUILD)/synth/lowari_edc.v tools/changed_registers.py
	rm -rf $(ECO2_BUILD)/cone && mkdir -p $(ECO2_BUILD)/cone
	$(call changed_registers,$(TOP_BUILD)/synth/lowari_edc.v,$(ECO2_BUILD)/synth/lowari_edc.v,lowari_edc,$(ECO2_LIBS),$(ECO2_CLOCKS),$(ECO2_BUILD)/cone/proof,$@)
	cat $@

# METAL-ONLY LAYOUT CHANGE
# The change joins spare cells of release 2.0's routed top to its nets and
# routes again only the nets whose pins change. No cell is added, removed,
# moved or resized. The change's registers must be those of the proof.
ECO2_START_DB := $(TOP_BUILD)/final/lowari_edc.odb
ECO2_CHANGE := flow/eco2/change.txt
ECO2_CHANGE_REGISTERS := u_decoder.register_word_q[24]$$_DFF_P_ u_registers.seq_done_q$$_SDFF_PP0_
ECO2_CLOCK_REFERENCE := u_registers.busy_drop_q$$_SDFF_PP0_
ECO2_REACH = $(shell awk '$$1 == "limit" {print $$2}' flow/top/spare_plan.txt)
ECO2_LAYOUT_STAMP := $(call eco2_stamp,layout,flow/eco2/metal_eco.tcl flow/eco2/change_reports.tcl flow/eco2/wire_diff.py $(ECO2_CHANGE) flow/top/spare_plan.txt flow/openrcx.tcl flow/rcx.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(THREADS) $(ECO2_CLOCK_REFERENCE) $(ECO2_REACH))
ECO2_FINAL := $(ECO2_BUILD)/final

.PHONY: eco2 eco2-layout
eco2: eco2-layout
eco2-layout: $(ECO2_FINAL)/lowari_edc.gds

$(ECO2_FINAL)/lowari_edc.gds: $(ECO2_LAYOUT_STAMP) $(ECO2_BUILD)/cone/registers.txt $(ECO2_START_DB) $(TOP_BUILD)/place/scan_chains.txt $(LANE_BUILD)/final/edc_lane.gds
	@test "$$(cat $(ECO2_BUILD)/cone/registers.txt | tr '\n' ' ' | sed 's/ $$//')" = '$(ECO2_CHANGE_REGISTERS)' || \
	  { echo "eco2: the proof's registers are not the change's: $$(cat $(ECO2_BUILD)/cone/registers.txt)"; exit 1; }
	rm -rf $(ECO2_FINAL)
	$(call layout,flow/eco2/metal_eco.tcl,$(ECO2_FINAL)/eco.log,THREADS=$(THREADS) TOP_BUILD=$(ECO2_BUILD) \
	  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
	  ECO_OUT=$(ECO2_FINAL) ECO_START_DB=$(ECO2_START_DB) ECO_CHANGE=$(ECO2_CHANGE) \
	  ECO_CLOCK_REFERENCE='$(ECO2_CLOCK_REFERENCE)' ECO_START_CHAINS=$(TOP_BUILD)/place/scan_chains.txt ECO_REACH=$(ECO2_REACH))
	python3 $(TOP_FLOW)/gds.py --def $(ECO2_FINAL)/lowari_edc.def --top lowari_edc \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_STREAM_LEFS) \
	  --gds $(TOP_STREAM_GDS) --allow-empty '^fakeram' --out $@ > $(ECO2_FINAL)/gds.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(ECO2_FINAL)/gds.log; exit 1; }
	python3 flow/eco2/wire_diff.py --start $(TOP_BUILD)/final/lowari_edc.def --final $(ECO2_FINAL)/lowari_edc.def \
	  --touched $(ECO2_FINAL)/touched_nets.txt --out $(ECO2_FINAL)/wires.txt
	cat $(ECO2_FINAL)/mapping.tsv $(ECO2_FINAL)/summary.txt

$(ECO2_FINAL)/lowari_edc.def $(ECO2_FINAL)/lowari_edc.v $(ECO2_FINAL)/lowari_edc.odb: $(ECO2_FINAL)/lowari_edc.gds

# The change must stop before any pin is moved when a gate's kind has no
# free spare within reach: here with a reach of 5 um, which no spare of the
# change meets.
.PHONY: eco2-reach-case
eco2-reach-case: $(ECO2_BUILD)/cone/registers.txt $(ECO2_START_DB)
	rm -rf $(ECO2_BUILD)/reach_case && mkdir -p $(ECO2_BUILD)/reach_case
	@if THREADS=$(THREADS) TOP_BUILD=$(ECO2_BUILD) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
	  ECO_OUT=$(ECO2_BUILD)/reach_case ECO_START_DB=$(ECO2_START_DB) ECO_CHANGE=$(ECO2_CHANGE) \
	  ECO_CLOCK_REFERENCE='$(ECO2_CLOCK_REFERENCE)' ECO_START_CHAINS=$(TOP_BUILD)/place/scan_chains.txt ECO_REACH=5 \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR_SCRIPT_RUN) flow/eco2/metal_eco.tcl > $(ECO2_BUILD)/reach_case/eco.log 2>&1; then \
	  echo "eco2: the change went on with a reach of 5 um"; exit 1; fi
	@grep -m 1 "no free spare of kind .* within 5 um" $(ECO2_BUILD)/reach_case/eco.log || \
	  { echo "eco2: the change failed with a reach of 5 um, but not on its reach"; tail -n 5 $(ECO2_BUILD)/reach_case/eco.log; exit 1; }
	@echo "eco2: the change stopped on its reach, as it must"
