# CLOCKS
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name lane_clk -period 888 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# MODE
# Functional mode: the clock muxes pass core_clk and lane_clk.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# CORE_CLK INTERFACE
# The lane owns 260 ps of the 888 ps core_clk period at its north edge and
# the top owns 478 ps, counted from the mean core_clk arrival. The -min budgets
# credit the top with nothing at the inputs, and hold the outputs 20 ps past
# the mean edge for the top's own capture registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set write_inputs [get_ports {wr_rst_n wr_valid wr_symbols* wr_cfg_*}]
set status_outputs [get_ports {wr_ready stat_*}]
set_input_delay {*}$core_reference -max 628 $write_inputs
set_input_delay {*}$core_reference -min 0 $write_inputs
set_output_delay {*}$core_reference -max 628 $status_outputs
set_output_delay {*}$core_reference -min -20 $status_outputs

# SCAN PORTS
# The chains stay wired in functional mode with scan_en at 0, so the scan
# ports carry functional data that nothing reads. They take the core_clk
# interface's budget so that every port is timed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max 628 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 628 $scan_outputs
set_output_delay {*}$core_reference -min -20 $scan_outputs
# Each chain ends in a lockup latch that opens on the falling edge of its own
# clock. In functional mode nothing reads scan_out, so its setup is not timed
# here. Hold stays timed, and shift mode times the chain against scan_clk.
set_false_path -setup -to $scan_outputs

# SERIALIZER INTERFACE
# Counted from lane_clk at the pin, as the serializer samples there.
set_output_delay -clock lane_clk -max 380 [get_ports ser_data*]
set_output_delay -clock lane_clk -min -30 [get_ports ser_data*]

# FIFO POINTERS
# The Gray pointer bits must arrive within 600 ps of each other, by the
# specification, so that the other side never samples two bits in motion.
set_max_delay 600 -ignore_clock_latency -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.u_to_lane.meta*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.u_to_lane.meta*]
# The Gray pointer bits must arrive within 600 ps of each other, by the
# specification, so that the other side never samples two bits in motion.
set_max_delay 600 -ignore_clock_latency -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.u_to_core.meta*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.u_to_core.meta*]

# FIFO RESTART HANDSHAKE
# Restart requests and their echoes are levels held until answered, and the
# same 600 ps bound keeps them within a cycle of the pointers. Each echo
# leaves from the answering side's own register.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_fifo.write_request?_* u_fifo.read_request_seen*}] -to [get_cells u_fifo.u_to_lane.meta*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells {u_fifo.write_request?_* u_fifo.read_request_seen*}] -to [get_cells u_fifo.u_to_lane.meta*]
# Restart requests and their echoes are levels held until answered, and the
# same 600 ps bound keeps them within a cycle of the pointers.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_fifo.read_request?_* u_fifo.write_request_seen*}] -to [get_cells u_fifo.u_to_core.meta*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells {u_fifo.read_request?_* u_fifo.write_request_seen*}] -to [get_cells u_fifo.u_to_core.meta*]

# FIFO WORDS
# An entry's word is written at the core_clk edge that moves the pointer
# announcing it, and is read no earlier than two lane_clk edges after that
# pointer crosses, so the word keeps the pointer's 600 ps bound.
set_max_delay 600 -ignore_clock_latency -from [get_cells u_fifo.g_entry*.entry_data*] -to [get_cells u_fifo.out_data*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells u_fifo.g_entry*.entry_data*] -to [get_cells u_fifo.out_data*]

# RESETS
# lane_rst_n is asynchronous and enters both domains through synchronizers.
# The bound keeps its arrival at the two first stages within 600 ps.
set_max_delay 600 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_cells u_reset.u_lane_rst_*.stage1_n*]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports lane_rst_n] -to [get_cells u_reset.u_lane_rst_*.stage1_n*]
# wr_rst_n is registered in core_clk and enters lane_clk through a
# synchronizer, bounded like the other crossings.
set_max_delay 600 -ignore_clock_latency -from [get_cells u_reset.wr_rst_core_n*] -to [get_cells u_reset.u_wr_rst_lane.stage1_n*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells u_reset.wr_rst_core_n*] -to [get_cells u_reset.u_wr_rst_lane.stage1_n*]
# The read half's release is seen in core_clk through a synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_reset.u_lane_rst_lane.stage2_n* u_reset.u_wr_rst_lane.stage2_n*}] -to [get_cells u_reset.u_read_state_sync.meta*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells {u_reset.u_lane_rst_lane.stage2_n* u_reset.u_wr_rst_lane.stage2_n*}] -to [get_cells u_reset.u_read_state_sync.meta*]

# STATUS FLAGS
# The sticky underflow and table-drop flags are levels that reach core_clk
# through a synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_fifo.underflow_flag* u_config.table_drop_flag*}] -to [get_cells u_status.u_flag_sync.meta*]
# Hold has no meaning between the asynchronous core_clk and lane_clk.
set_false_path -hold -from [get_cells {u_fifo.underflow_flag* u_config.table_drop_flag*}] -to [get_cells u_status.u_flag_sync.meta*]
