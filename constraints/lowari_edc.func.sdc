# UNITS
# Times in ps and loads in fF, as the ASAP7 libraries give them.

# CLOCKS
create_clock -name core_clk -period 888 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 888 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the scan controls low, so every clock mux passes its
# functional clock and every reset synchronizer is in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester's shift clock is held low in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The pattern banks have a typical view only, which is used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# CONFIGURATION STREAM
# The chip logic on the other side shares the balanced core_clk tree, so the
# 550 ps count from the mean arrival at our registers. The hold budgets give
# no credit for the sender's clock-to-output (inputs may change at the mean
# edge) and ask 20 ps of hold for the receiving register, about an ASAP7
# register's hold time at FF with moderate slews.
source /opt/signoff/sdc.tcl
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 550 $cfg_outputs
set_output_delay {*}$outside -min -20 $cfg_outputs

# SCAN PORTS
# The chains stay wired in functional mode with scan_en at 0, so the scan
# ports carry functional data that nothing reads. They take the
# configuration stream's budget so that every port is timed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 550 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 550 $scan_outputs
set_output_delay {*}$outside -min -20 $scan_outputs
# A chain ends on the top's lockup latch, which opens on the falling edge
# of core_clk. In functional mode nothing reads scan_out, so its setup is
# not timed here. Hold stays timed, and shift mode times the whole chain
# against scan_clk.
set_false_path -setup -to $scan_outputs
# Chain k enters lane 0 straight from scan_in[k]. With scan_en at 0 every
# lane flop loads D, so nothing reads the lanes' scan_in in this mode: the
# equivalence proof of the routed lane against its RTL, with scan_en at 0
# and scan_in free, shows that no lane output depends on it. Setup from the
# port into lane 0 is therefore not timed here. Its hold stays timed, and
# shift mode times the chains whole.
set_false_path -setup -from [get_clocks core_clk] -to [get_pins u_lane0/scan_in*]
# Between lanes each chain leaves from a latch that opens on the falling
# edge of that lane's own clock and runs into the next lane's core_clk
# flops. These clocks are asynchronous in functional mode, where scan_en
# holds every capturing flop on D, so the wires keep the bound of the lane
# reset wires and no hold check. Shift mode times them against scan_clk.
set lane_scan_launch [get_clocks {lane_clk0 lane_clk1 lane_clk2}]
set lane_scan_capture [get_pins {u_lane1/scan_in* u_lane2/scan_in* u_lane3/scan_in*}]
set_max_delay 600 -ignore_clock_latency -from $lane_scan_launch -to $lane_scan_capture
set_false_path -hold -from $lane_scan_launch -to $lane_scan_capture
# After lane 3 each chain runs back along the lanes, up to 550 um, into
# the SI pin of the first flop of the top's own segment. lane_clk3 is
# asynchronous to core_clk, and with scan_en at 0 that flop loads D, so
# nothing reads these wires in this mode: the sign-off equivalence of the
# routed top with its synthesized netlist, which has no such wire, holds
# scan_en at 0 and leaves the lanes' scan pins free. A crossing must still
# keep a bound from its launching clock, which a false path would override,
# and lane 3's arc to its pin (about 430 ps) and the wire (about 320 ps)
# exceed the 600 ps that the limits allow for set_max_delay. The wires are
# therefore timed from lane_clk3's falling edge at lane 3's clock pin with
# one more core_clk period for setup, and hold stays at its usual edge.
# Shift mode times the chains whole against scan_clk.
set lane3_scan_out [get_pins u_lane3/scan_out*]
set_multicycle_path 2 -setup -from [get_pins u_lane3/lane_clk] -through $lane3_scan_out
set_multicycle_path 1 -hold -from [get_pins u_lane3/lane_clk] -through $lane3_scan_out

# SERIALIZER
# Each word must be valid 380 ps before and held 30 ps after lane_clkN at the
# pin, so these delays count from the clock at the port, not from the tree.
foreach lane {0 1 2 3} {
  set_output_delay -clock lane_clk$lane -max 380 [get_ports ser_data$lane\[*\]]
  set_output_delay -clock lane_clk$lane -min -30 [get_ports ser_data$lane\[*\]]
}

# RESETS
# core_rst_n is asynchronous and enters only through the first stage of the
# top's reset synchronizer. The bound keeps its wire from the west edge well
# inside a cycle whatever the tree does, and a hold check has no meaning on
# a signal that the synchronizer resolves.
set reset_first_stage [get_pins u_reset_sync.stage1_n*/D]
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage

# lane_rst_nN is asynchronous and goes straight to its lane, whose own
# synchronizers take it into both lane domains and bound it there. The lane's
# view has no check on the pin, so the top bounds its wire from the port to
# the pin, and a hold check has no meaning on it for the same reasons.
foreach lane {0 1 2 3} {
  set_max_delay 600 -ignore_clock_latency -from [get_ports lane_rst_n$lane] -to [get_pins u_lane$lane/lane_rst_n]
  set_false_path -hold -from [get_ports lane_rst_n$lane] -to [get_pins u_lane$lane/lane_rst_n]
}
