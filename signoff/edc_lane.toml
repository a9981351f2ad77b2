# Sign-off of the lane at the 9 GBd grade (1.125 GHz, held to 0.888 ns).
# What both grades share is in signoff/edc_lane.common.toml.
include = ["signoff/edc_lane.limits.toml", "signoff/edc_lane.common.toml"]
design = "designs/edc_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/edc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edc_lane.shift.sdc"]

# Partition budgets of the core_clk interface: the lane owns 260 ps of the
# 888 ps period (specification, Interface budgets)
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.628]

[[timing.port]]
name = ["wr_ready", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.628]

# Scan ports in functional mode: wired to the chains, read by nothing
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.628]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.628]
