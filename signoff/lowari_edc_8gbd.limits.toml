# Lowari-EDC top level (lowari_edc) with four hardened lanes, 8 GBd grade.
# Targets: SS 0.63 V 100 C, 5% OCV, hold also at FF; the top routes to M7, M8 and M9 carry power.

kind = "block"
kit = "asap7"
cells = 22000                  # ceiling: twice the 11,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.7              # the top's share of the 2% per rail; each lane has 0.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0 }

[timing]
max_delay_ns = 0.6             # FIFO Gray pointer bits arrive within 600 ps of each other

[[timing.clock]]
name = ["core_clk", "lane_clk*"]
modes = ["func"]
period_ns = 1.0                  # 8 GBd: 1.0 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Serializer ports: data valid 380 ps before lane_clk and held 30 ps after it, at the pin
[[timing.port]]
name = ["ser_data*"]
modes = ["func"]
output_ns = [-0.030, 0.380]
against = "pin"

# Configuration stream: input and output delay 550 ps
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
against = "mean"               # the chip logic on the other side shares the balanced core_clk tree

# Drivers and loads of every chip-level port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Sustained workload of the top-level testbench
[[goal]]
figure = "bench_symbols_per_lane_cycle"
min = 8.0

# Outline at RTL freeze: the L's bounding box, 634.608 x 254.880 um
[[goal]]
figure = "die_area_um2"
max = 161750.0
