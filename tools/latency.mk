# LATENCY AND PROBE SIMULATION
# Runs of the top testbench with a probe bound into the lanes: the latency run
# with the FIFO read probe, on the RTL and on the routed netlists, and every
# run with the clamp bit checker. The RTL instantiates a few kit cells (clock gate, clock
# mux and reset bypass), which take the kit's RVT models. The netlists take
# every cell model, with the LVT and SLVT copies that the scan shift
# simulation writes, and run from an unknown start with their timing left out.
LATENCY_CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
LATENCY_CELLS = $(LATENCY_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(LATENCY_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LATENCY_NETLIST_CELLS = $(SCAN_RVT_CELLS) $(SCAN_VT_CELLS)
LATENCY_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads 1

# $(call bench_simulate,FILE LIST,TOP,PLUSARGS,LOG)
# Leaves the simulator's exit code in the shell variable simulator_status.
define bench_simulate
$(LATENCY_SIM) $(addprefix -v ,$(LATENCY_CELLS)) -f $(1) --top $(2) $(3) > $(4) 2>&1; \
simulator_status=$$?
endef

# $(call bench_simulate_netlist,FILE LIST,TOP,PLUSARGS,LOG)
# The probe reads the FIFO output register by its netlist name.
define bench_simulate_netlist
$(LATENCY_SIM) -nospecify +define+LATENCY_NETLIST $(addprefix -v ,$(LATENCY_NETLIST_CELLS)) -f $(1) --top $(2) $(3) > $(4) 2>&1; \
simulator_status=$$?
endef
