# Sign-off of the lane at the 8 GBd grade (1.0 GHz, 1.0 ns).
# What both grades share is in signoff/edc_lane.common.toml.
include = ["signoff/edc_lane_8gbd.limits.toml", "signoff/edc_lane.common.toml"]
design = "designs/edc_lane_8gbd.json"

[[mode]]
name = "func"
sdc = ["constraints/edc_lane_8gbd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edc_lane.shift.sdc"]

# Partition budgets of the core_clk interface: the lane owns 300 ps of the
# 1000 ps period (specification, Interface budgets)
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["wr_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.700]

# Scan ports in functional mode: wired to the chains, read by nothing
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.700]
