# Lowari-EDC lane partition (edc_lane), placed four times at the top, 8 GBd grade.
# Targets: SS 0.63 V 100 C, 5% OCV, hold also at FF; lanes route to M6.

kind = "block"
kit = "asap7"
cells = 42000                  # ceiling: twice the 21,000-cell estimate

[limits]
ir_drop_pct = 0.3              # the lane's share of the 2% per rail; the top has 1.7

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram7_64x21 = 0.5 }

[timing]
max_delay_ns = 0.6             # FIFO Gray pointer bits arrive within 600 ps of each other

[[timing.clock]]
name = ["core_clk", "lane_clk"]
modes = ["func"]
period_ns = 1.0                  # 8 GBd: 1.0 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Serializer port: data valid 380 ps before lane_clk and held 30 ps after it, at the pin
[[timing.port]]
name = ["ser_data*"]
modes = ["func"]
output_ns = [-0.030, 0.380]
against = "pin"
load_ff = 3.0

# Outline at RTL freeze: 139.104 x 73.440 um
[[goal]]
figure = "die_area_um2"
max = 10216.0
