# Sign-off of the top at the 9 GBd grade (1.125 GHz, held to 0.888 ns).
# What both grades share is in signoff/lowari_edc.common.toml.
include = ["signoff/lowari_edc.limits.toml", "signoff/lowari_edc.common.toml"]
design = "designs/lowari_edc.json"

[[mode]]
name = "func"
sdc = ["constraints/lowari_edc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lowari_edc.shift.sdc"]

# The hardened lane, judged by its own whole run at the same grade
[[macro]]
name = "edc_lane"
lef = "build/edc_lane/views/edc_lane.lef"
gds = "build/edc_lane/final/edc_lane.gds"
lib = { slow = "build/edc_lane/views/edc_lane_ss.lib", typical = "build/edc_lane/views/edc_lane_tt.lib", fast = "build/edc_lane/views/edc_lane_ff.lib" }
report = "build/signoff/edc_lane/report.json"
