# LATENCY SIMULATION
# The top testbench's latency run on the RTL. The RTL instantiates a few kit
# cells (clock gate, clock mux and reset bypass), which take the kit's RVT
# models.
LATENCY_CELL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
LATENCY_CELLS = $(LATENCY_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(LATENCY_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
LATENCY_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads 1

# $(call latency_simulate,FILE LIST,TOP,PLUSARGS,LOG)
# Leaves the simulator's exit code in the shell variable simulator_status.
define latency_simulate
$(LATENCY_SIM) $(addprefix -v ,$(LATENCY_CELLS)) -f $(1) --top $(2) $(3) > $(4) 2>&1; \
simulator_status=$$?
endef
