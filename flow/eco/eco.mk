# ECO 1: ENDLESS SEGMENT LOOP ON THE RELEASE 1.1 TOP
# The release's RTL, model and bench stay as they are. The ECO's sources
# are a copy with every patch in eco/ applied, and its layout is an edit of
# the release top's routed database.
ECO_BUILD := build/lowari_edc_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb designs
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f))
ECO_DESIGN := $(ECO_SRC)/designs/lowari_edc.json

define eco_stamp
$(shell mkdir -p $(ECO_BUILD)/stamps && \
  hash=$$( { echo '$(3)'; cat $(2); } | sha256sum) && \
  if [ "$$hash" != "$$(cat $(ECO_BUILD)/stamps/$(1) 2>/dev/null)" ]; then echo "$$hash" > $(ECO_BUILD)/stamps/$(1); fi)$(ECO_BUILD)/stamps/$(1)
endef

ECO_SRC_STAMP := $(call eco_stamp,src,$(ECO_PATCHES) $(ECO_COPIED_FILES),$(ECO_PATCHES) $(ECO_COPIED_FILES))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

# PATCHED SOURCES
# Each patch must apply exactly. The copied design file names the copy's
# sources, so the sign-off and the simulator read the patched files.
$(ECO_DESIGN): $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPIED) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch_file || \
	    { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
	sed -i -E 's#"(rtl|model|tb)/#"$(ECO_SRC)/\1/#' $(ECO_DESIGN)
	! grep -n '"\(rtl\|model\|tb\)/' $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The release's settings, constraints and lane views, on the patched copy.
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH_STAMP := $(call eco_stamp,synth,$(ECO_PATCHES) $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) tools/synth.tcl,$(TOP_RTL))
ECO_TARGETS := $(ECO_BUILD)/synth/lowari_edc.v
$(ECO_TARGETS): export THREADS := $(THREADS)
$(ECO_TARGETS): export TOP_BUILD := $(ECO_BUILD)
$(ECO_TARGETS): export LANE_LEF := $(TOP_LANE_LEF)
$(ECO_TARGETS): export LANE_LIB_SS := $(TOP_LANE_LIB_SS)
$(ECO_TARGETS): export LANE_LIB_FF := $(TOP_LANE_LIB_FF)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/lowari_edc.v

$(ECO_BUILD)/synth/lowari_edc.v: $(ECO_SYNTH_STAMP) $(ECO_DESIGN) $(TOP_LANE_VIEWS)
	rm -rf $(ECO_BUILD)/synth
	$(call synthesize,$(TOP_SETTINGS),constraints/lowari_edc.func.sdc,$(ECO_BUILD)/synth,$(ECO_TOP_RTL),)

# CHANGED REGISTERS AND THEIR CONES
# The release's netlist and the patched one are proved register by
# register. The registers whose next state differs are the ECO's, and the
# patched netlist's fan-in cone of each is taken into the layout.
ECO_LIBS = $(call top_settings_value,concat $$lib_files(SS) $$lib_dir/$$bank_macro.lib $$lane_lib(SS))
ECO_LEFS = $(call top_settings_value,concat $$cell_lefs $$macro_lefs)
ECO_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 scan_clk
ECO_PREFIX := eco1_
ECO_CONE_STAMP := $(call eco_stamp,cone,flow/eco/cone.py tools/changed_registers.py,$(ECO_CLOCKS) $(ECO_PREFIX))

.PHONY: eco-cone
eco-cone: $(ECO_BUILD)/cone/cone.txt

$(ECO_BUILD)/cone/cone.txt: $(ECO_CONE_STAMP) $(TOP_BUILD)/synth/lowari_edc.v $(ECO_BUILD)/synth/lowari_edc.v
	rm -rf $(ECO_BUILD)/cone && mkdir -p $(ECO_BUILD)/cone
	$(call changed_registers,$(TOP_BUILD)/synth/lowari_edc.v,$(ECO_BUILD)/synth/lowari_edc.v,lowari_edc,$(ECO_LIBS),$(ECO_CLOCKS),$(ECO_BUILD)/cone/proof,$(ECO_BUILD)/cone/registers.txt)
	python3 flow/eco/cone.py --netlist $(ECO_BUILD)/synth/lowari_edc.v --registers $(ECO_BUILD)/cone/registers.txt \
	  --lef $(ECO_LEFS) --prefix $(ECO_PREFIX) --out $@.partial
	mv $@.partial $@
	cat $(ECO_BUILD)/cone/registers.txt

# SIGN-OFF PARASITICS OF THE START LAYOUT
# The sign-off's own extraction of the release top, in a folder of its own.
ECO_START_DB := $(TOP_BUILD)/final/lowari_edc.odb
ECO_START_SIGNOFF := $(ECO_BUILD)/start_parasitics

$(ECO_START_SIGNOFF)/parasitics/SS.spef: $(TOP_BUILD)/final/lowari_edc.gds $(TOP_LANE_VIEWS)
	$(call signoff_run,signoff/lowari_edc.toml --only parasitics,$(ECO_START_SIGNOFF))
	test -s $(ECO_START_SIGNOFF)/parasitics/SS.spef && test -s $(ECO_START_SIGNOFF)/parasitics/FF.spef

# LAYOUT ECO
# The cones go into the release top's routed database with every start
# cell held in place, and only the nets that they touch are routed again.
ECO_LAYOUT_STAMP := $(call eco_stamp,layout,flow/eco/functional_eco.tcl $(LAYOUT_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(THREADS) $(ECO_PREFIX))

.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/final/lowari_edc.gds

$(ECO_BUILD)/final/lowari_edc.gds: $(ECO_LAYOUT_STAMP) $(ECO_BUILD)/cone/cone.txt $(ECO_START_DB) \
  $(ECO_START_SIGNOFF)/parasitics/SS.spef $(LANE_BUILD)/final/edc_lane.gds
	rm -rf $(ECO_BUILD)/final
	$(call layout,flow/eco/functional_eco.tcl,$(ECO_BUILD)/final/eco.log,THREADS=$(THREADS) TOP_BUILD=$(ECO_BUILD) \
	  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
	  ECO_OUT=$(ECO_BUILD)/final ECO_PREFIX=$(ECO_PREFIX) ECO_START_DB=$(ECO_START_DB) \
	  ECO_START_SPEF_DIR=$(ECO_START_SIGNOFF)/parasitics ECO_CONE=$(ECO_BUILD)/cone/cone.txt)
	python3 $(TOP_FLOW)/gds.py --def $(ECO_BUILD)/final/lowari_edc.def --top lowari_edc \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TOP_STREAM_LEFS) \
	  --gds $(TOP_STREAM_GDS) --allow-empty '^fakeram' --out $@ > $(ECO_BUILD)/final/gds.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(ECO_BUILD)/final/gds.log; exit 1; }
	cat $(ECO_BUILD)/final/summary.txt

$(ECO_BUILD)/final/lowari_edc.def $(ECO_BUILD)/final/lowari_edc.v $(ECO_BUILD)/final/lowari_edc.odb: $(ECO_BUILD)/final/lowari_edc.gds

# PICTURES
# The ECO'd top's GDS, and its new cells and nets among the start layout's.
ECO_PICTURES := runs/img/lowari_edc_eco1_gds.png runs/img/lowari_edc_eco1_cells.png
.PHONY: eco-pictures
eco-pictures: $(ECO_PICTURES)

runs/img/lowari_edc_eco1_gds.png: flow/gds_picture.py $(ECO_BUILD)/final/lowari_edc.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $(ECO_BUILD)/final/lowari_edc.gds --width 1800 --show 20 30 40 50 60 70 --out $@

runs/img/lowari_edc_eco1_cells.png: flow/eco/picture.tcl $(ECO_BUILD)/final/lowari_edc.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final/lowari_edc.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.04 \
	  PICTURE_MARGIN=8 PICTURE_PREFIX=$(ECO_PREFIX) THREADS=$(THREADS) TOP_BUILD=$(ECO_BUILD) LANE_LEF=$(TOP_LANE_LEF) \
	  LANE_LIB_SS=$(TOP_LANE_LIB_SS) LANE_LIB_FF=$(TOP_LANE_LIB_FF) \
	  openroad -no_splash -gui flow/eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/picture.log; exit 1; }
	test -s $@
