# TOOL COMMANDS
# Every command line of the team's tools stands here, so that the rest of
# the build speaks only of synthesis, layout, simulation and equivalence.
SYNTH_SCRIPT_RUN = gatesyn
PNR_SCRIPT_RUN = laypnr -exit

# SYNTHESIS
# $(call synthesize,SETTINGS,SDC,OUT FOLDER,RTL FILES,PARAMETERS)
# The run record makes the exit code tell whether synthesis ended cleanly.
define synthesize
mkdir -p $(3) && rm -f $(3)/synth.run.json && \
gatesyn --run-record $(3)/synth.run.json tools/synth.tcl -settings $(1) -sdc $(2) \
  -out $(3) -files "$(4)" -params "$(5)" > $(3)/synth.log 2>&1 || \
  { grep -E "^(Error|ERROR)" $(3)/synth.log; tail -n 20 $(3)/synth.log; exit 1; }
grep -E "FLOW-04[0-6]" $(3)/synth.log
endef

# LAYOUT
# $(call layout,SCRIPT,LOG,ENVIRONMENT)
define layout
mkdir -p $(dir $(2))
$(3) laypnr -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# SIMULATION
# $(call simulate,FILE LIST,TOP,SEED,LOG)
define simulate
poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# EQUIVALENCE
# $(call prove_equal,TOP,LIBRARIES,RTL FILES,NETLIST,STAGES FOLDER,CLOCKS,WORK FOLDER)
# The reference is the RTL without its scan outputs, which the stitched
# chains drive and the RTL ties low. The candidate is a copy of the netlist
# without them, and with unstitched scan inputs tied low. With scan_en held
# at 0 the scan flops load their functional inputs. The clocks are several and asynchronous, so the rule on glitches
# at clocks and crossings is off: crossings are judged by the sign-off.
# The checker refuses inputs in its own folder, so they sit one folder below.
define prove_equal
rm -rf $(7) && mkdir -p $(7)/in && \
gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --remove-port scan_out \
  --findings $(7)/in/reference.findings -o $(7)/in/reference.v $(3) > $(7)/reference.log 2>&1 || \
  { tail -n 20 $(7)/reference.log; exit 1; }
tclsh tools/candidate.tcl scan_out $(4) $(7)/in/netlist.v
$(if $(5),cp -R $(5) $(7)/in/stages)
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(tools_space),$(tools_comma) ,$(strip $(foreach lib,$(2),'$(lib)')))]"; \
  echo "mode: replace"; \
  echo "coarse_cells: true"; \
  echo "golden_x: free"; \
  echo "clock: [$(subst $(tools_space),$(tools_comma) ,$(strip $(6)))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  $(if $(5),echo "hints: ['in/stages']";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "log_file: equivalence.log"; } > $(7)/job.yaml
cd $(7) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E "Verdict" run.log; exit $$status; }
endef

tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,
EQUIV_BUDGET ?= 3600

# CHANGED REGISTERS
# $(call changed_registers,OLD NETLIST,NEW NETLIST,TOP,LIBRARIES,CLOCKS,WORK FOLDER,OUT)
# Proves two synthesized netlists register by register, with scan_en held
# at 0, and lists the registers whose next state differs. Only the verdict
# "not equivalent" with a complete list of differences is taken. A new
# register leaves the first proof without an answer; the new netlist is
# then proved twice more with that register held at 0 and at 1.
changed_registers_proof = eqcheck in/old.v $(1) --top $(2) $(addprefix --lib ,$(3)) --paired \
  $(addprefix --clock ,$(4)) --const scan_en=0 --threads $(THREADS) --wall $(EQUIV_BUDGET) \
  --report $(5).json --log $(5).log > $(5).run 2>&1; echo $$? > $(5).status

define changed_registers
rm -rf $(6) && mkdir -p $(6)/in && cp $(1) $(6)/in/old.v && cp $(2) $(6)/in/new.v
cd $(6) && { $(call changed_registers_proof,in/new.v,$(3),$(4),$(5),report); }
python3 tools/changed_registers.py --report $(6)/report.json --status $$(cat $(6)/report.status) \
  --netlist $(6)/in/new.v --out $(7); status=$$?; \
if [ $$status -eq 3 ]; then \
  for value in 0 1; do \
    (cd $(6) && $(call changed_registers_proof,in/new_held$$value.v,$(3),$(4),$(5),held$$value)); \
  done; \
  python3 tools/changed_registers.py --report $(6)/report.json --status $$(cat $(6)/report.status) \
    --held $(6)/held0.json $$(cat $(6)/held0.status) --held $(6)/held1.json $$(cat $(6)/held1.status) --out $(7); \
else exit $$status; fi
endef
