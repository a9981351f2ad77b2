include = "signoff/lowari_edc.limits.toml"
design = "designs/lowari_edc.json"
patience = 3

[files]
synth = "build/lowari_edc/synth/lowari_edc.v"
def = "build/lowari_edc/final/lowari_edc.def"
gds = "build/lowari_edc/final/lowari_edc.gds"

[[mode]]
name = "func"
sdc = ["constraints/lowari_edc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lowari_edc.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[macro]]
name = "edc_lane"
lef = "build/edc_lane/views/edc_lane.lef"
gds = "build/edc_lane/final/edc_lane.gds"
lib = { slow = "build/edc_lane/views/edc_lane_ss.lib", typical = "build/edc_lane/views/edc_lane_tt.lib", fast = "build/edc_lane/views/edc_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the top's own segment of each chain is stitched after global placement between lane 3's scan_out and the scan_out port; the RTL already runs each chain from scan_in through the lanes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each top scan chain segment, holding the last bit for half a scan_clk cycle ahead of scan_out, as at the end of every lane segment"

# Shift mode: every port is timed against scan_clk's 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [-0.020, 3.0]

# POWER SOURCES
# The bump feed points on the M9 straps under each 16 um pad, 50 um apart per rail.
# Generated: flow/top/pdn.tcl writes them, and scripts/power_sources.py
# (make power-sources) rewrites the table below from that list.
[power]
sources.VDD = [
  ["M9", 7.500, 5.300], ["M9", 7.500, 6.900], ["M9", 7.500, 8.500], ["M9", 7.500, 10.100],
  ["M9", 7.500, 11.700], ["M9", 7.500, 13.300], ["M9", 7.500, 14.900], ["M9", 7.500, 16.500],
  ["M9", 7.500, 18.100], ["M9", 7.500, 19.700], ["M9", 17.500, 5.300], ["M9", 17.500, 6.900],
  ["M9", 17.500, 8.500], ["M9", 17.500, 10.100], ["M9", 17.500, 11.700], ["M9", 17.500, 13.300],
  ["M9", 17.500, 14.900], ["M9", 17.500, 16.500], ["M9", 17.500, 18.100], ["M9", 17.500, 19.700],
  ["M9", 57.500, 5.300], ["M9", 57.500, 6.900], ["M9", 57.500, 8.500], ["M9", 57.500, 10.100],
  ["M9", 57.500, 11.700], ["M9", 57.500, 13.300], ["M9", 57.500, 14.900], ["M9", 57.500, 16.500],
  ["M9", 57.500, 18.100], ["M9", 57.500, 19.700], ["M9", 67.500, 5.300], ["M9", 67.500, 6.900],
  ["M9", 67.500, 8.500], ["M9", 67.500, 10.100], ["M9", 67.500, 11.700], ["M9", 67.500, 13.300],
  ["M9", 67.500, 14.900], ["M9", 67.500, 16.500], ["M9", 67.500, 18.100], ["M9", 67.500, 19.700],
  ["M9", 107.500, 5.300], ["M9", 107.500, 6.900], ["M9", 107.500, 8.500], ["M9", 107.500, 10.100],
  ["M9", 107.500, 11.700], ["M9", 107.500, 13.300], ["M9", 107.500, 14.900], ["M9", 107.500, 16.500],
  ["M9", 107.500, 18.100], ["M9", 107.500, 19.700], ["M9", 117.500, 5.300], ["M9", 117.500, 6.900],
  ["M9", 117.500, 8.500], ["M9", 117.500, 10.100], ["M9", 117.500, 11.700], ["M9", 117.500, 13.300],
  ["M9", 117.500, 14.900], ["M9", 117.500, 16.500], ["M9", 117.500, 18.100], ["M9", 117.500, 19.700],
  ["M9", 157.500, 5.300], ["M9", 157.500, 6.900], ["M9", 157.500, 8.500], ["M9", 157.500, 10.100],
  ["M9", 157.500, 11.700], ["M9", 157.500, 13.300], ["M9", 157.500, 14.900], ["M9", 157.500, 16.500],
  ["M9", 157.500, 18.100], ["M9", 157.500, 19.700], ["M9", 167.500, 5.300], ["M9", 167.500, 6.900],
  ["M9", 167.500, 8.500], ["M9", 167.500, 10.100], ["M9", 167.500, 11.700], ["M9", 167.500, 13.300],
  ["M9", 167.500, 14.900], ["M9", 167.500, 16.500], ["M9", 167.500, 18.100], ["M9", 167.500, 19.700],
  ["M9", 207.500, 5.300], ["M9", 207.500, 6.900], ["M9", 207.500, 8.500], ["M9", 207.500, 10.100],
  ["M9", 207.500, 11.700], ["M9", 207.500, 13.300], ["M9", 207.500, 14.900], ["M9", 207.500, 16.500],
  ["M9", 207.500, 18.100], ["M9", 207.500, 19.700], ["M9", 217.500, 5.300], ["M9", 217.500, 6.900],
  ["M9", 217.500, 8.500], ["M9", 217.500, 10.100], ["M9", 217.500, 11.700], ["M9", 217.500, 13.300],
  ["M9", 217.500, 14.900], ["M9", 217.500, 16.500], ["M9", 217.500, 18.100], ["M9", 217.500, 19.700],
  ["M9", 257.500, 5.300], ["M9", 257.500, 6.900], ["M9", 257.500, 8.500], ["M9", 257.500, 10.100],
  ["M9", 257.500, 11.700], ["M9", 257.500, 13.300], ["M9", 257.500, 14.900], ["M9", 257.500, 16.500],
  ["M9", 257.500, 18.100], ["M9", 257.500, 19.700], ["M9", 267.500, 5.300], ["M9", 267.500, 6.900],
  ["M9", 267.500, 8.500], ["M9", 267.500, 10.100], ["M9", 267.500, 11.700], ["M9", 267.500, 13.300],
  ["M9", 267.500, 14.900], ["M9", 267.500, 16.500], ["M9", 267.500, 18.100], ["M9", 267.500, 19.700],
  ["M9", 307.500, 5.300], ["M9", 307.500, 6.900], ["M9", 307.500, 8.500], ["M9", 307.500, 10.100],
  ["M9", 307.500, 11.700], ["M9", 307.500, 13.300], ["M9", 307.500, 14.900], ["M9", 307.500, 16.500],
  ["M9", 307.500, 18.100], ["M9", 307.500, 19.700], ["M9", 317.500, 5.300], ["M9", 317.500, 6.900],
  ["M9", 317.500, 8.500], ["M9", 317.500, 10.100], ["M9", 317.500, 11.700], ["M9", 317.500, 13.300],
  ["M9", 317.500, 14.900], ["M9", 317.500, 16.500], ["M9", 317.500, 18.100], ["M9", 317.500, 19.700],
  ["M9", 357.500, 5.300], ["M9", 357.500, 6.900], ["M9", 357.500, 8.500], ["M9", 357.500, 10.100],
  ["M9", 357.500, 11.700], ["M9", 357.500, 13.300], ["M9", 357.500, 14.900], ["M9", 357.500, 16.500],
  ["M9", 357.500, 18.100], ["M9", 357.500, 19.700], ["M9", 367.500, 5.300], ["M9", 367.500, 6.900],
  ["M9", 367.500, 8.500], ["M9", 367.500, 10.100], ["M9", 367.500, 11.700], ["M9", 367.500, 13.300],
  ["M9", 367.500, 14.900], ["M9", 367.500, 16.500], ["M9", 367.500, 18.100], ["M9", 367.500, 19.700],
  ["M9", 407.500, 5.300], ["M9", 407.500, 6.900], ["M9", 407.500, 8.500], ["M9", 407.500, 10.100],
  ["M9", 407.500, 11.700], ["M9", 407.500, 13.300], ["M9", 407.500, 14.900], ["M9", 407.500, 16.500],
  ["M9", 407.500, 18.100], ["M9", 407.500, 19.700], ["M9", 417.500, 5.300], ["M9", 417.500, 6.900],
  ["M9", 417.500, 8.500], ["M9", 417.500, 10.100], ["M9", 417.500, 11.700], ["M9", 417.500, 13.300],
  ["M9", 417.500, 14.900], ["M9", 417.500, 16.500], ["M9", 417.500, 18.100], ["M9", 417.500, 19.700],
  ["M9", 457.500, 5.300], ["M9", 457.500, 6.900], ["M9", 457.500, 8.500], ["M9", 457.500, 10.100],
  ["M9", 457.500, 11.700], ["M9", 457.500, 13.300], ["M9", 457.500, 14.900], ["M9", 457.500, 16.500],
  ["M9", 457.500, 18.100], ["M9", 457.500, 19.700], ["M9", 467.500, 5.300], ["M9", 467.500, 6.900],
  ["M9", 467.500, 8.500], ["M9", 467.500, 10.100], ["M9", 467.500, 11.700], ["M9", 467.500, 13.300],
  ["M9", 467.500, 14.900], ["M9", 467.500, 16.500], ["M9", 467.500, 18.100], ["M9", 467.500, 19.700],
  ["M9", 507.500, 5.300], ["M9", 507.500, 6.900], ["M9", 507.500, 8.500], ["M9", 507.500, 10.100],
  ["M9", 507.500, 11.700], ["M9", 507.500, 13.300], ["M9", 507.500, 14.900], ["M9", 507.500, 16.500],
  ["M9", 507.500, 18.100], ["M9", 507.500, 19.700], ["M9", 517.500, 5.300], ["M9", 517.500, 6.900],
  ["M9", 517.500, 8.500], ["M9", 517.500, 10.100], ["M9", 517.500, 11.700], ["M9", 517.500, 13.300],
  ["M9", 517.500, 14.900], ["M9", 517.500, 16.500], ["M9", 517.500, 18.100], ["M9", 517.500, 19.700],
  ["M9", 557.500, 5.300], ["M9", 557.500, 6.900], ["M9", 557.500, 8.500], ["M9", 557.500, 10.100],
  ["M9", 557.500, 11.700], ["M9", 557.500, 13.300], ["M9", 557.500, 14.900], ["M9", 557.500, 16.500],
  ["M9", 557.500, 18.100], ["M9", 557.500, 19.700], ["M9", 567.500, 5.300], ["M9", 567.500, 6.900],
  ["M9", 567.500, 8.500], ["M9", 567.500, 10.100], ["M9", 567.500, 11.700], ["M9", 567.500, 13.300],
  ["M9", 567.500, 14.900], ["M9", 567.500, 16.500], ["M9", 567.500, 18.100], ["M9", 567.500, 19.700],
  ["M9", 607.500, 5.300], ["M9", 607.500, 6.900], ["M9", 607.500, 8.500], ["M9", 607.500, 10.100],
  ["M9", 607.500, 11.700], ["M9", 607.500, 13.300], ["M9", 607.500, 14.900], ["M9", 607.500, 16.500],
  ["M9", 607.500, 18.100], ["M9", 607.500, 19.700], ["M9", 617.500, 5.300], ["M9", 617.500, 6.900],
  ["M9", 617.500, 8.500], ["M9", 617.500, 10.100], ["M9", 617.500, 11.700], ["M9", 617.500, 13.300],
  ["M9", 617.500, 14.900], ["M9", 617.500, 16.500], ["M9", 617.500, 18.100], ["M9", 617.500, 19.700],
  ["M9", 7.500, 55.300], ["M9", 7.500, 56.900], ["M9", 7.500, 58.500], ["M9", 7.500, 60.100],
  ["M9", 7.500, 61.700], ["M9", 7.500, 63.300], ["M9", 7.500, 64.900], ["M9", 7.500, 66.500],
  ["M9", 7.500, 68.100], ["M9", 7.500, 69.700], ["M9", 17.500, 55.300], ["M9", 17.500, 56.900],
  ["M9", 17.500, 58.500], ["M9", 17.500, 60.100], ["M9", 17.500, 61.700], ["M9", 17.500, 63.300],
  ["M9", 17.500, 64.900], ["M9", 17.500, 66.500], ["M9", 17.500, 68.100], ["M9", 17.500, 69.700],
  ["M9", 57.500, 55.300], ["M9", 57.500, 56.900], ["M9", 57.500, 58.500], ["M9", 57.500, 60.100],
  ["M9", 57.500, 61.700], ["M9", 57.500, 63.300], ["M9", 57.500, 64.900], ["M9", 57.500, 66.500],
  ["M9", 57.500, 68.100], ["M9", 57.500, 69.700], ["M9", 67.500, 55.300], ["M9", 67.500, 56.900],
  ["M9", 67.500, 58.500], ["M9", 67.500, 60.100], ["M9", 67.500, 61.700], ["M9", 67.500, 63.300],
  ["M9", 67.500, 64.900], ["M9", 67.500, 66.500], ["M9", 67.500, 68.100], ["M9", 67.500, 69.700],
  ["M9", 107.500, 55.300], ["M9", 107.500, 56.900], ["M9", 107.500, 58.500], ["M9", 107.500, 60.100],
  ["M9", 107.500, 61.700], ["M9", 107.500, 63.300], ["M9", 107.500, 64.900], ["M9", 107.500, 66.500],
  ["M9", 107.500, 68.100], ["M9", 107.500, 69.700], ["M9", 117.500, 55.300], ["M9", 117.500, 56.900],
  ["M9", 117.500, 58.500], ["M9", 117.500, 60.100], ["M9", 117.500, 61.700], ["M9", 117.500, 63.300],
  ["M9", 117.500, 64.900], ["M9", 117.500, 66.500], ["M9", 117.500, 68.100], ["M9", 117.500, 69.700],
  ["M9", 157.500, 55.300], ["M9", 157.500, 56.900], ["M9", 157.500, 58.500], ["M9", 157.500, 60.100],
  ["M9", 157.500, 61.700], ["M9", 157.500, 63.300], ["M9", 157.500, 64.900], ["M9", 157.500, 66.500],
  ["M9", 157.500, 68.100], ["M9", 157.500, 69.700], ["M9", 167.500, 55.300], ["M9", 167.500, 56.900],
  ["M9", 167.500, 58.500], ["M9", 167.500, 60.100], ["M9", 167.500, 61.700], ["M9", 167.500, 63.300],
  ["M9", 167.500, 64.900], ["M9", 167.500, 66.500], ["M9", 167.500, 68.100], ["M9", 167.500, 69.700],
  ["M9", 207.500, 55.300], ["M9", 207.500, 56.900], ["M9", 207.500, 58.500], ["M9", 207.500, 60.100],
  ["M9", 207.500, 61.700], ["M9", 207.500, 63.300], ["M9", 207.500, 64.900], ["M9", 207.500, 66.500],
  ["M9", 207.500, 68.100], ["M9", 207.500, 69.700], ["M9", 217.500, 55.300], ["M9", 217.500, 56.900],
  ["M9", 217.500, 58.500], ["M9", 217.500, 60.100], ["M9", 217.500, 61.700], ["M9", 217.500, 63.300],
  ["M9", 217.500, 64.900], ["M9", 217.500, 66.500], ["M9", 217.500, 68.100], ["M9", 217.500, 69.700],
  ["M9", 257.500, 55.300], ["M9", 257.500, 56.900], ["M9", 257.500, 58.500], ["M9", 257.500, 60.100],
  ["M9", 257.500, 61.700], ["M9", 257.500, 63.300], ["M9", 257.500, 64.900], ["M9", 257.500, 66.500],
  ["M9", 257.500, 68.100], ["M9", 257.500, 69.700], ["M9", 267.500, 55.300], ["M9", 267.500, 56.900],
  ["M9", 267.500, 58.500], ["M9", 267.500, 60.100], ["M9", 267.500, 61.700], ["M9", 267.500, 63.300],
  ["M9", 267.500, 64.900], ["M9", 267.500, 66.500], ["M9", 267.500, 68.100], ["M9", 267.500, 69.700],
  ["M9", 307.500, 55.300], ["M9", 307.500, 56.900], ["M9", 307.500, 58.500], ["M9", 307.500, 60.100],
  ["M9", 307.500, 61.700], ["M9", 307.500, 63.300], ["M9", 307.500, 64.900], ["M9", 307.500, 66.500],
  ["M9", 307.500, 68.100], ["M9", 307.500, 69.700], ["M9", 317.500, 55.300], ["M9", 317.500, 56.900],
  ["M9", 317.500, 58.500], ["M9", 317.500, 60.100], ["M9", 317.500, 61.700], ["M9", 317.500, 63.300],
  ["M9", 317.500, 64.900], ["M9", 317.500, 66.500], ["M9", 317.500, 68.100], ["M9", 317.500, 69.700],
  ["M9", 357.500, 55.300], ["M9", 357.500, 56.900], ["M9", 357.500, 58.500], ["M9", 357.500, 60.100],
  ["M9", 357.500, 61.700], ["M9", 357.500, 63.300], ["M9", 357.500, 64.900], ["M9", 357.500, 66.500],
  ["M9", 357.500, 68.100], ["M9", 357.500, 69.700], ["M9", 367.500, 55.300], ["M9", 367.500, 56.900],
  ["M9", 367.500, 58.500], ["M9", 367.500, 60.100], ["M9", 367.500, 61.700], ["M9", 367.500, 63.300],
  ["M9", 367.500, 64.900], ["M9", 367.500, 66.500], ["M9", 367.500, 68.100], ["M9", 367.500, 69.700],
  ["M9", 407.500, 55.300], ["M9", 407.500, 56.900], ["M9", 407.500, 58.500], ["M9", 407.500, 60.100],
  ["M9", 407.500, 61.700], ["M9", 407.500, 63.300], ["M9", 407.500, 64.900], ["M9", 407.500, 66.500],
  ["M9", 407.500, 68.100], ["M9", 407.500, 69.700], ["M9", 417.500, 55.300], ["M9", 417.500, 56.900],
  ["M9", 417.500, 58.500], ["M9", 417.500, 60.100], ["M9", 417.500, 61.700], ["M9", 417.500, 63.300],
  ["M9", 417.500, 64.900], ["M9", 417.500, 66.500], ["M9", 417.500, 68.100], ["M9", 417.500, 69.700],
  ["M9", 457.500, 55.300], ["M9", 457.500, 56.900], ["M9", 457.500, 58.500], ["M9", 457.500, 60.100],
  ["M9", 457.500, 61.700], ["M9", 457.500, 63.300], ["M9", 457.500, 64.900], ["M9", 457.500, 66.500],
  ["M9", 457.500, 68.100], ["M9", 457.500, 69.700], ["M9", 467.500, 55.300], ["M9", 467.500, 56.900],
  ["M9", 467.500, 58.500], ["M9", 467.500, 60.100], ["M9", 467.500, 61.700], ["M9", 467.500, 63.300],
  ["M9", 467.500, 64.900], ["M9", 467.500, 66.500], ["M9", 467.500, 68.100], ["M9", 467.500, 69.700],
  ["M9", 507.500, 55.300], ["M9", 507.500, 56.900], ["M9", 507.500, 58.500], ["M9", 507.500, 60.100],
  ["M9", 507.500, 61.700], ["M9", 507.500, 63.300], ["M9", 507.500, 64.900], ["M9", 507.500, 66.500],
  ["M9", 507.500, 68.100], ["M9", 507.500, 69.700], ["M9", 517.500, 55.300], ["M9", 517.500, 56.900],
  ["M9", 517.500, 58.500], ["M9", 517.500, 60.100], ["M9", 517.500, 61.700], ["M9", 517.500, 63.300],
  ["M9", 517.500, 64.900], ["M9", 517.500, 66.500], ["M9", 517.500, 68.100], ["M9", 517.500, 69.700],
  ["M9", 557.500, 55.300], ["M9", 557.500, 56.900], ["M9", 557.500, 58.500], ["M9", 557.500, 60.100],
  ["M9", 557.500, 61.700], ["M9", 557.500, 63.300], ["M9", 557.500, 64.900], ["M9", 557.500, 66.500],
  ["M9", 557.500, 68.100], ["M9", 557.500, 69.700], ["M9", 567.500, 55.300], ["M9", 567.500, 56.900],
  ["M9", 567.500, 58.500], ["M9", 567.500, 60.100], ["M9", 567.500, 61.700], ["M9", 567.500, 63.300],
  ["M9", 567.500, 64.900], ["M9", 567.500, 66.500], ["M9", 567.500, 68.100], ["M9", 567.500, 69.700],
  ["M9", 607.500, 55.300], ["M9", 607.500, 56.900], ["M9", 607.500, 58.500], ["M9", 607.500, 60.100],
  ["M9", 607.500, 61.700], ["M9", 607.500, 63.300], ["M9", 607.500, 64.900], ["M9", 607.500, 66.500],
  ["M9", 607.500, 68.100], ["M9", 607.500, 69.700], ["M9", 617.500, 55.300], ["M9", 617.500, 56.900],
  ["M9", 617.500, 58.500], ["M9", 617.500, 60.100], ["M9", 617.500, 61.700], ["M9", 617.500, 63.300],
  ["M9", 617.500, 64.900], ["M9", 617.500, 66.500], ["M9", 617.500, 68.100], ["M9", 617.500, 69.700],
  ["M9", 7.500, 105.300], ["M9", 7.500, 106.900], ["M9", 7.500, 108.500], ["M9", 7.500, 110.100],
  ["M9", 7.500, 111.700], ["M9", 7.500, 113.300], ["M9", 7.500, 114.900], ["M9", 7.500, 116.500],
  ["M9", 7.500, 118.100], ["M9", 7.500, 119.700], ["M9", 17.500, 105.300], ["M9", 17.500, 106.900],
  ["M9", 17.500, 108.500], ["M9", 17.500, 110.100], ["M9", 17.500, 111.700], ["M9", 17.500, 113.300],
  ["M9", 17.500, 114.900], ["M9", 17.500, 116.500], ["M9", 17.500, 118.100], ["M9", 17.500, 119.700],
  ["M9", 7.500, 155.300], ["M9", 7.500, 156.900], ["M9", 7.500, 158.500], ["M9", 7.500, 160.100],
  ["M9", 7.500, 161.700], ["M9", 7.500, 163.300], ["M9", 7.500, 164.900], ["M9", 7.500, 166.500],
  ["M9", 7.500, 168.100], ["M9", 7.500, 169.700], ["M9", 17.500, 155.300], ["M9", 17.500, 156.900],
  ["M9", 17.500, 158.500], ["M9", 17.500, 160.100], ["M9", 17.500, 161.700], ["M9", 17.500, 163.300],
  ["M9", 17.500, 164.900], ["M9", 17.500, 166.500], ["M9", 17.500, 168.100], ["M9", 17.500, 169.700],
  ["M9", 7.500, 205.300], ["M9", 7.500, 206.900], ["M9", 7.500, 208.500], ["M9", 7.500, 210.100],
  ["M9", 7.500, 211.700], ["M9", 7.500, 213.300], ["M9", 7.500, 214.900], ["M9", 7.500, 216.500],
  ["M9", 7.500, 218.100], ["M9", 7.500, 219.700], ["M9", 17.500, 205.300], ["M9", 17.500, 206.900],
  ["M9", 17.500, 208.500], ["M9", 17.500, 210.100], ["M9", 17.500, 211.700], ["M9", 17.500, 213.300],
  ["M9", 17.500, 214.900], ["M9", 17.500, 216.500], ["M9", 17.500, 218.100], ["M9", 17.500, 219.700],
]
sources.VSS = [
  ["M9", 32.500, 5.300], ["M9", 32.500, 6.900], ["M9", 32.500, 8.500], ["M9", 32.500, 10.100],
  ["M9", 32.500, 11.700], ["M9", 32.500, 13.300], ["M9", 32.500, 14.900], ["M9", 32.500, 16.500],
  ["M9", 32.500, 18.100], ["M9", 32.500, 19.700], ["M9", 42.500, 5.300], ["M9", 42.500, 6.900],
  ["M9", 42.500, 8.500], ["M9", 42.500, 10.100], ["M9", 42.500, 11.700], ["M9", 42.500, 13.300],
  ["M9", 42.500, 14.900], ["M9", 42.500, 16.500], ["M9", 42.500, 18.100], ["M9", 42.500, 19.700],
  ["M9", 82.500, 5.300], ["M9", 82.500, 6.900], ["M9", 82.500, 8.500], ["M9", 82.500, 10.100],
  ["M9", 82.500, 11.700], ["M9", 82.500, 13.300], ["M9", 82.500, 14.900], ["M9", 82.500, 16.500],
  ["M9", 82.500, 18.100], ["M9", 82.500, 19.700], ["M9", 92.500, 5.300], ["M9", 92.500, 6.900],
  ["M9", 92.500, 8.500], ["M9", 92.500, 10.100], ["M9", 92.500, 11.700], ["M9", 92.500, 13.300],
  ["M9", 92.500, 14.900], ["M9", 92.500, 16.500], ["M9", 92.500, 18.100], ["M9", 92.500, 19.700],
  ["M9", 132.500, 5.300], ["M9", 132.500, 6.900], ["M9", 132.500, 8.500], ["M9", 132.500, 10.100],
  ["M9", 132.500, 11.700], ["M9", 132.500, 13.300], ["M9", 132.500, 14.900], ["M9", 132.500, 16.500],
  ["M9", 132.500, 18.100], ["M9", 132.500, 19.700], ["M9", 142.500, 5.300], ["M9", 142.500, 6.900],
  ["M9", 142.500, 8.500], ["M9", 142.500, 10.100], ["M9", 142.500, 11.700], ["M9", 142.500, 13.300],
  ["M9", 142.500, 14.900], ["M9", 142.500, 16.500], ["M9", 142.500, 18.100], ["M9", 142.500, 19.700],
  ["M9", 182.500, 5.300], ["M9", 182.500, 6.900], ["M9", 182.500, 8.500], ["M9", 182.500, 10.100],
  ["M9", 182.500, 11.700], ["M9", 182.500, 13.300], ["M9", 182.500, 14.900], ["M9", 182.500, 16.500],
  ["M9", 182.500, 18.100], ["M9", 182.500, 19.700], ["M9", 192.500, 5.300], ["M9", 192.500, 6.900],
  ["M9", 192.500, 8.500], ["M9", 192.500, 10.100], ["M9", 192.500, 11.700], ["M9", 192.500, 13.300],
  ["M9", 192.500, 14.900], ["M9", 192.500, 16.500], ["M9", 192.500, 18.100], ["M9", 192.500, 19.700],
  ["M9", 232.500, 5.300], ["M9", 232.500, 6.900], ["M9", 232.500, 8.500], ["M9", 232.500, 10.100],
  ["M9", 232.500, 11.700], ["M9", 232.500, 13.300], ["M9", 232.500, 14.900], ["M9", 232.500, 16.500],
  ["M9", 232.500, 18.100], ["M9", 232.500, 19.700], ["M9", 242.500, 5.300], ["M9", 242.500, 6.900],
  ["M9", 242.500, 8.500], ["M9", 242.500, 10.100], ["M9", 242.500, 11.700], ["M9", 242.500, 13.300],
  ["M9", 242.500, 14.900], ["M9", 242.500, 16.500], ["M9", 242.500, 18.100], ["M9", 242.500, 19.700],
  ["M9", 282.500, 5.300], ["M9", 282.500, 6.900], ["M9", 282.500, 8.500], ["M9", 282.500, 10.100],
  ["M9", 282.500, 11.700], ["M9", 282.500, 13.300], ["M9", 282.500, 14.900], ["M9", 282.500, 16.500],
  ["M9", 282.500, 18.100], ["M9", 282.500, 19.700], ["M9", 292.500, 5.300], ["M9", 292.500, 6.900],
  ["M9", 292.500, 8.500], ["M9", 292.500, 10.100], ["M9", 292.500, 11.700], ["M9", 292.500, 13.300],
  ["M9", 292.500, 14.900], ["M9", 292.500, 16.500], ["M9", 292.500, 18.100], ["M9", 292.500, 19.700],
  ["M9", 332.500, 5.300], ["M9", 332.500, 6.900], ["M9", 332.500, 8.500], ["M9", 332.500, 10.100],
  ["M9", 332.500, 11.700], ["M9", 332.500, 13.300], ["M9", 332.500, 14.900], ["M9", 332.500, 16.500],
  ["M9", 332.500, 18.100], ["M9", 332.500, 19.700], ["M9", 342.500, 5.300], ["M9", 342.500, 6.900],
  ["M9", 342.500, 8.500], ["M9", 342.500, 10.100], ["M9", 342.500, 11.700], ["M9", 342.500, 13.300],
  ["M9", 342.500, 14.900], ["M9", 342.500, 16.500], ["M9", 342.500, 18.100], ["M9", 342.500, 19.700],
  ["M9", 382.500, 5.300], ["M9", 382.500, 6.900], ["M9", 382.500, 8.500], ["M9", 382.500, 10.100],
  ["M9", 382.500, 11.700], ["M9", 382.500, 13.300], ["M9", 382.500, 14.900], ["M9", 382.500, 16.500],
  ["M9", 382.500, 18.100], ["M9", 382.500, 19.700], ["M9", 392.500, 5.300], ["M9", 392.500, 6.900],
  ["M9", 392.500, 8.500], ["M9", 392.500, 10.100], ["M9", 392.500, 11.700], ["M9", 392.500, 13.300],
  ["M9", 392.500, 14.900], ["M9", 392.500, 16.500], ["M9", 392.500, 18.100], ["M9", 392.500, 19.700],
  ["M9", 432.500, 5.300], ["M9", 432.500, 6.900], ["M9", 432.500, 8.500], ["M9", 432.500, 10.100],
  ["M9", 432.500, 11.700], ["M9", 432.500, 13.300], ["M9", 432.500, 14.900], ["M9", 432.500, 16.500],
  ["M9", 432.500, 18.100], ["M9", 432.500, 19.700], ["M9", 442.500, 5.300], ["M9", 442.500, 6.900],
  ["M9", 442.500, 8.500], ["M9", 442.500, 10.100], ["M9", 442.500, 11.700], ["M9", 442.500, 13.300],
  ["M9", 442.500, 14.900], ["M9", 442.500, 16.500], ["M9", 442.500, 18.100], ["M9", 442.500, 19.700],
  ["M9", 482.500, 5.300], ["M9", 482.500, 6.900], ["M9", 482.500, 8.500], ["M9", 482.500, 10.100],
  ["M9", 482.500, 11.700], ["M9", 482.500, 13.300], ["M9", 482.500, 14.900], ["M9", 482.500, 16.500],
  ["M9", 482.500, 18.100], ["M9", 482.500, 19.700], ["M9", 492.500, 5.300], ["M9", 492.500, 6.900],
  ["M9", 492.500, 8.500], ["M9", 492.500, 10.100], ["M9", 492.500, 11.700], ["M9", 492.500, 13.300],
  ["M9", 492.500, 14.900], ["M9", 492.500, 16.500], ["M9", 492.500, 18.100], ["M9", 492.500, 19.700],
  ["M9", 532.500, 5.300], ["M9", 532.500, 6.900], ["M9", 532.500, 8.500], ["M9", 532.500, 10.100],
  ["M9", 532.500, 11.700], ["M9", 532.500, 13.300], ["M9", 532.500, 14.900], ["M9", 532.500, 16.500],
  ["M9", 532.500, 18.100], ["M9", 532.500, 19.700], ["M9", 542.500, 5.300], ["M9", 542.500, 6.900],
  ["M9", 542.500, 8.500], ["M9", 542.500, 10.100], ["M9", 542.500, 11.700], ["M9", 542.500, 13.300],
  ["M9", 542.500, 14.900], ["M9", 542.500, 16.500], ["M9", 542.500, 18.100], ["M9", 542.500, 19.700],
  ["M9", 582.500, 5.300], ["M9", 582.500, 6.900], ["M9", 582.500, 8.500], ["M9", 582.500, 10.100],
  ["M9", 582.500, 11.700], ["M9", 582.500, 13.300], ["M9", 582.500, 14.900], ["M9", 582.500, 16.500],
  ["M9", 582.500, 18.100], ["M9", 582.500, 19.700], ["M9", 592.500, 5.300], ["M9", 592.500, 6.900],
  ["M9", 592.500, 8.500], ["M9", 592.500, 10.100], ["M9", 592.500, 11.700], ["M9", 592.500, 13.300],
  ["M9", 592.500, 14.900], ["M9", 592.500, 16.500], ["M9", 592.500, 18.100], ["M9", 592.500, 19.700],
  ["M9", 32.500, 55.300], ["M9", 32.500, 56.900], ["M9", 32.500, 58.500], ["M9", 32.500, 60.100],
  ["M9", 32.500, 61.700], ["M9", 32.500, 63.300], ["M9", 32.500, 64.900], ["M9", 32.500, 66.500],
  ["M9", 32.500, 68.100], ["M9", 32.500, 69.700], ["M9", 42.500, 55.300], ["M9", 42.500, 56.900],
  ["M9", 42.500, 58.500], ["M9", 42.500, 60.100], ["M9", 42.500, 61.700], ["M9", 42.500, 63.300],
  ["M9", 42.500, 64.900], ["M9", 42.500, 66.500], ["M9", 42.500, 68.100], ["M9", 42.500, 69.700],
  ["M9", 82.500, 55.300], ["M9", 82.500, 56.900], ["M9", 82.500, 58.500], ["M9", 82.500, 60.100],
  ["M9", 82.500, 61.700], ["M9", 82.500, 63.300], ["M9", 82.500, 64.900], ["M9", 82.500, 66.500],
  ["M9", 82.500, 68.100], ["M9", 82.500, 69.700], ["M9", 92.500, 55.300], ["M9", 92.500, 56.900],
  ["M9", 92.500, 58.500], ["M9", 92.500, 60.100], ["M9", 92.500, 61.700], ["M9", 92.500, 63.300],
  ["M9", 92.500, 64.900], ["M9", 92.500, 66.500], ["M9", 92.500, 68.100], ["M9", 92.500, 69.700],
  ["M9", 132.500, 55.300], ["M9", 132.500, 56.900], ["M9", 132.500, 58.500], ["M9", 132.500, 60.100],
  ["M9", 132.500, 61.700], ["M9", 132.500, 63.300], ["M9", 132.500, 64.900], ["M9", 132.500, 66.500],
  ["M9", 132.500, 68.100], ["M9", 132.500, 69.700], ["M9", 142.500, 55.300], ["M9", 142.500, 56.900],
  ["M9", 142.500, 58.500], ["M9", 142.500, 60.100], ["M9", 142.500, 61.700], ["M9", 142.500, 63.300],
  ["M9", 142.500, 64.900], ["M9", 142.500, 66.500], ["M9", 142.500, 68.100], ["M9", 142.500, 69.700],
  ["M9", 182.500, 55.300], ["M9", 182.500, 56.900], ["M9", 182.500, 58.500], ["M9", 182.500, 60.100],
  ["M9", 182.500, 61.700], ["M9", 182.500, 63.300], ["M9", 182.500, 64.900], ["M9", 182.500, 66.500],
  ["M9", 182.500, 68.100], ["M9", 182.500, 69.700], ["M9", 192.500, 55.300], ["M9", 192.500, 56.900],
  ["M9", 192.500, 58.500], ["M9", 192.500, 60.100], ["M9", 192.500, 61.700], ["M9", 192.500, 63.300],
  ["M9", 192.500, 64.900], ["M9", 192.500, 66.500], ["M9", 192.500, 68.100], ["M9", 192.500, 69.700],
  ["M9", 232.500, 55.300], ["M9", 232.500, 56.900], ["M9", 232.500, 58.500], ["M9", 232.500, 60.100],
  ["M9", 232.500, 61.700], ["M9", 232.500, 63.300], ["M9", 232.500, 64.900], ["M9", 232.500, 66.500],
  ["M9", 232.500, 68.100], ["M9", 232.500, 69.700], ["M9", 242.500, 55.300], ["M9", 242.500, 56.900],
  ["M9", 242.500, 58.500], ["M9", 242.500, 60.100], ["M9", 242.500, 61.700], ["M9", 242.500, 63.300],
  ["M9", 242.500, 64.900], ["M9", 242.500, 66.500], ["M9", 242.500, 68.100], ["M9", 242.500, 69.700],
  ["M9", 282.500, 55.300], ["M9", 282.500, 56.900], ["M9", 282.500, 58.500], ["M9", 282.500, 60.100],
  ["M9", 282.500, 61.700], ["M9", 282.500, 63.300], ["M9", 282.500, 64.900], ["M9", 282.500, 66.500],
  ["M9", 282.500, 68.100], ["M9", 282.500, 69.700], ["M9", 292.500, 55.300], ["M9", 292.500, 56.900],
  ["M9", 292.500, 58.500], ["M9", 292.500, 60.100], ["M9", 292.500, 61.700], ["M9", 292.500, 63.300],
  ["M9", 292.500, 64.900], ["M9", 292.500, 66.500], ["M9", 292.500, 68.100], ["M9", 292.500, 69.700],
  ["M9", 332.500, 55.300], ["M9", 332.500, 56.900], ["M9", 332.500, 58.500], ["M9", 332.500, 60.100],
  ["M9", 332.500, 61.700], ["M9", 332.500, 63.300], ["M9", 332.500, 64.900], ["M9", 332.500, 66.500],
  ["M9", 332.500, 68.100], ["M9", 332.500, 69.700], ["M9", 342.500, 55.300], ["M9", 342.500, 56.900],
  ["M9", 342.500, 58.500], ["M9", 342.500, 60.100], ["M9", 342.500, 61.700], ["M9", 342.500, 63.300],
  ["M9", 342.500, 64.900], ["M9", 342.500, 66.500], ["M9", 342.500, 68.100], ["M9", 342.500, 69.700],
  ["M9", 382.500, 55.300], ["M9", 382.500, 56.900], ["M9", 382.500, 58.500], ["M9", 382.500, 60.100],
  ["M9", 382.500, 61.700], ["M9", 382.500, 63.300], ["M9", 382.500, 64.900], ["M9", 382.500, 66.500],
  ["M9", 382.500, 68.100], ["M9", 382.500, 69.700], ["M9", 392.500, 55.300], ["M9", 392.500, 56.900],
  ["M9", 392.500, 58.500], ["M9", 392.500, 60.100], ["M9", 392.500, 61.700], ["M9", 392.500, 63.300],
  ["M9", 392.500, 64.900], ["M9", 392.500, 66.500], ["M9", 392.500, 68.100], ["M9", 392.500, 69.700],
  ["M9", 432.500, 55.300], ["M9", 432.500, 56.900], ["M9", 432.500, 58.500], ["M9", 432.500, 60.100],
  ["M9", 432.500, 61.700], ["M9", 432.500, 63.300], ["M9", 432.500, 64.900], ["M9", 432.500, 66.500],
  ["M9", 432.500, 68.100], ["M9", 432.500, 69.700], ["M9", 442.500, 55.300], ["M9", 442.500, 56.900],
  ["M9", 442.500, 58.500], ["M9", 442.500, 60.100], ["M9", 442.500, 61.700], ["M9", 442.500, 63.300],
  ["M9", 442.500, 64.900], ["M9", 442.500, 66.500], ["M9", 442.500, 68.100], ["M9", 442.500, 69.700],
  ["M9", 482.500, 55.300], ["M9", 482.500, 56.900], ["M9", 482.500, 58.500], ["M9", 482.500, 60.100],
  ["M9", 482.500, 61.700], ["M9", 482.500, 63.300], ["M9", 482.500, 64.900], ["M9", 482.500, 66.500],
  ["M9", 482.500, 68.100], ["M9", 482.500, 69.700], ["M9", 492.500, 55.300], ["M9", 492.500, 56.900],
  ["M9", 492.500, 58.500], ["M9", 492.500, 60.100], ["M9", 492.500, 61.700], ["M9", 492.500, 63.300],
  ["M9", 492.500, 64.900], ["M9", 492.500, 66.500], ["M9", 492.500, 68.100], ["M9", 492.500, 69.700],
  ["M9", 532.500, 55.300], ["M9", 532.500, 56.900], ["M9", 532.500, 58.500], ["M9", 532.500, 60.100],
  ["M9", 532.500, 61.700], ["M9", 532.500, 63.300], ["M9", 532.500, 64.900], ["M9", 532.500, 66.500],
  ["M9", 532.500, 68.100], ["M9", 532.500, 69.700], ["M9", 542.500, 55.300], ["M9", 542.500, 56.900],
  ["M9", 542.500, 58.500], ["M9", 542.500, 60.100], ["M9", 542.500, 61.700], ["M9", 542.500, 63.300],
  ["M9", 542.500, 64.900], ["M9", 542.500, 66.500], ["M9", 542.500, 68.100], ["M9", 542.500, 69.700],
  ["M9", 582.500, 55.300], ["M9", 582.500, 56.900], ["M9", 582.500, 58.500], ["M9", 582.500, 60.100],
  ["M9", 582.500, 61.700], ["M9", 582.500, 63.300], ["M9", 582.500, 64.900], ["M9", 582.500, 66.500],
  ["M9", 582.500, 68.100], ["M9", 582.500, 69.700], ["M9", 592.500, 55.300], ["M9", 592.500, 56.900],
  ["M9", 592.500, 58.500], ["M9", 592.500, 60.100], ["M9", 592.500, 61.700], ["M9", 592.500, 63.300],
  ["M9", 592.500, 64.900], ["M9", 592.500, 66.500], ["M9", 592.500, 68.100], ["M9", 592.500, 69.700],
  ["M9", 32.500, 105.300], ["M9", 32.500, 106.900], ["M9", 32.500, 108.500], ["M9", 32.500, 110.100],
  ["M9", 32.500, 111.700], ["M9", 32.500, 113.300], ["M9", 32.500, 114.900], ["M9", 32.500, 116.500],
  ["M9", 32.500, 118.100], ["M9", 32.500, 119.700], ["M9", 42.500, 105.300], ["M9", 42.500, 106.900],
  ["M9", 42.500, 108.500], ["M9", 42.500, 110.100], ["M9", 42.500, 111.700], ["M9", 42.500, 113.300],
  ["M9", 42.500, 114.900], ["M9", 42.500, 116.500], ["M9", 42.500, 118.100], ["M9", 42.500, 119.700],
  ["M9", 32.500, 155.300], ["M9", 32.500, 156.900], ["M9", 32.500, 158.500], ["M9", 32.500, 160.100],
  ["M9", 32.500, 161.700], ["M9", 32.500, 163.300], ["M9", 32.500, 164.900], ["M9", 32.500, 166.500],
  ["M9", 32.500, 168.100], ["M9", 32.500, 169.700], ["M9", 42.500, 155.300], ["M9", 42.500, 156.900],
  ["M9", 42.500, 158.500], ["M9", 42.500, 160.100], ["M9", 42.500, 161.700], ["M9", 42.500, 163.300],
  ["M9", 42.500, 164.900], ["M9", 42.500, 166.500], ["M9", 42.500, 168.100], ["M9", 42.500, 169.700],
  ["M9", 32.500, 205.300], ["M9", 32.500, 206.900], ["M9", 32.500, 208.500], ["M9", 32.500, 210.100],
  ["M9", 32.500, 211.700], ["M9", 32.500, 213.300], ["M9", 32.500, 214.900], ["M9", 32.500, 216.500],
  ["M9", 32.500, 218.100], ["M9", 32.500, 219.700], ["M9", 42.500, 205.300], ["M9", 42.500, 206.900],
  ["M9", 42.500, 208.500], ["M9", 42.500, 210.100], ["M9", 42.500, 211.700], ["M9", 42.500, 213.300],
  ["M9", 42.500, 214.900], ["M9", 42.500, 216.500], ["M9", 42.500, 218.100], ["M9", 42.500, 219.700],
]

# Scan ports in functional mode: wired to the chains, read by nothing
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# CROSSINGS
# Inside each lane the crossings are the lane's own and are judged at its
# level; here only the top's registers and the wires between the lanes.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous core reset, synchronized into core_clk by two flops before it reaches any logic"

[[crossing]]
scheme = "other"
from = ["u_lane0.scan_out", "u_lane1.scan_out", "u_lane2.scan_out"]
to = ["u_lane1.scan_in", "u_lane2.scan_in", "u_lane3.scan_in"]
modes = ["func"]
reason = "scan chain wires between the lanes; in functional mode scan_en holds every capturing flop on its D input, so nothing reads them, and shift mode clocks both ends from scan_clk"
