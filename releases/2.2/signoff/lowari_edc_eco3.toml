include = "signoff/lowari_edc.limits.toml"
design = "build/lowari_edc_eco2/src/designs/lowari_edc.json"
patience = 3

[files]
synth = "build/lowari_edc_eco2/synth/lowari_edc.v"
def = "build/lowari_edc_eco3/final/lowari_edc.def"
gds = "build/lowari_edc_eco3/final/lowari_edc.gds"

[[mode]]
name = "func"
sdc = ["constraints/lowari_edc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lowari_edc.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/lowari_edc_eco2/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["build/lowari_edc_eco2/src/tb/models/fakeram7_64x21.sv"]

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
  ["M9", 17.500, 30.300], ["M9", 17.500, 31.900], ["M9", 17.500, 33.500], ["M9", 17.500, 35.100],
  ["M9", 17.500, 36.700], ["M9", 17.500, 38.300], ["M9", 17.500, 39.900], ["M9", 17.500, 41.500],
  ["M9", 17.500, 43.100], ["M9", 17.500, 44.700], ["M9", 27.500, 30.300], ["M9", 27.500, 31.900],
  ["M9", 27.500, 33.500], ["M9", 27.500, 35.100], ["M9", 27.500, 36.700], ["M9", 27.500, 38.300],
  ["M9", 27.500, 39.900], ["M9", 27.500, 41.500], ["M9", 27.500, 43.100], ["M9", 27.500, 44.700],
  ["M9", 67.500, 30.300], ["M9", 67.500, 31.900], ["M9", 67.500, 33.500], ["M9", 67.500, 35.100],
  ["M9", 67.500, 36.700], ["M9", 67.500, 38.300], ["M9", 67.500, 39.900], ["M9", 67.500, 41.500],
  ["M9", 67.500, 43.100], ["M9", 67.500, 44.700], ["M9", 77.500, 30.300], ["M9", 77.500, 31.900],
  ["M9", 77.500, 33.500], ["M9", 77.500, 35.100], ["M9", 77.500, 36.700], ["M9", 77.500, 38.300],
  ["M9", 77.500, 39.900], ["M9", 77.500, 41.500], ["M9", 77.500, 43.100], ["M9", 77.500, 44.700],
  ["M9", 117.500, 30.300], ["M9", 117.500, 31.900], ["M9", 117.500, 33.500], ["M9", 117.500, 35.100],
  ["M9", 117.500, 36.700], ["M9", 117.500, 38.300], ["M9", 117.500, 39.900], ["M9", 117.500, 41.500],
  ["M9", 117.500, 43.100], ["M9", 117.500, 44.700], ["M9", 127.500, 30.300], ["M9", 127.500, 31.900],
  ["M9", 127.500, 33.500], ["M9", 127.500, 35.100], ["M9", 127.500, 36.700], ["M9", 127.500, 38.300],
  ["M9", 127.500, 39.900], ["M9", 127.500, 41.500], ["M9", 127.500, 43.100], ["M9", 127.500, 44.700],
  ["M9", 167.500, 30.300], ["M9", 167.500, 31.900], ["M9", 167.500, 33.500], ["M9", 167.500, 35.100],
  ["M9", 167.500, 36.700], ["M9", 167.500, 38.300], ["M9", 167.500, 39.900], ["M9", 167.500, 41.500],
  ["M9", 167.500, 43.100], ["M9", 167.500, 44.700], ["M9", 177.500, 30.300], ["M9", 177.500, 31.900],
  ["M9", 177.500, 33.500], ["M9", 177.500, 35.100], ["M9", 177.500, 36.700], ["M9", 177.500, 38.300],
  ["M9", 177.500, 39.900], ["M9", 177.500, 41.500], ["M9", 177.500, 43.100], ["M9", 177.500, 44.700],
  ["M9", 217.500, 30.300], ["M9", 217.500, 31.900], ["M9", 217.500, 33.500], ["M9", 217.500, 35.100],
  ["M9", 217.500, 36.700], ["M9", 217.500, 38.300], ["M9", 217.500, 39.900], ["M9", 217.500, 41.500],
  ["M9", 217.500, 43.100], ["M9", 217.500, 44.700], ["M9", 227.500, 30.300], ["M9", 227.500, 31.900],
  ["M9", 227.500, 33.500], ["M9", 227.500, 35.100], ["M9", 227.500, 36.700], ["M9", 227.500, 38.300],
  ["M9", 227.500, 39.900], ["M9", 227.500, 41.500], ["M9", 227.500, 43.100], ["M9", 227.500, 44.700],
  ["M9", 267.500, 30.300], ["M9", 267.500, 31.900], ["M9", 267.500, 33.500], ["M9", 267.500, 35.100],
  ["M9", 267.500, 36.700], ["M9", 267.500, 38.300], ["M9", 267.500, 39.900], ["M9", 267.500, 41.500],
  ["M9", 267.500, 43.100], ["M9", 267.500, 44.700], ["M9", 277.500, 30.300], ["M9", 277.500, 31.900],
  ["M9", 277.500, 33.500], ["M9", 277.500, 35.100], ["M9", 277.500, 36.700], ["M9", 277.500, 38.300],
  ["M9", 277.500, 39.900], ["M9", 277.500, 41.500], ["M9", 277.500, 43.100], ["M9", 277.500, 44.700],
  ["M9", 317.500, 30.300], ["M9", 317.500, 31.900], ["M9", 317.500, 33.500], ["M9", 317.500, 35.100],
  ["M9", 317.500, 36.700], ["M9", 317.500, 38.300], ["M9", 317.500, 39.900], ["M9", 317.500, 41.500],
  ["M9", 317.500, 43.100], ["M9", 317.500, 44.700], ["M9", 327.500, 30.300], ["M9", 327.500, 31.900],
  ["M9", 327.500, 33.500], ["M9", 327.500, 35.100], ["M9", 327.500, 36.700], ["M9", 327.500, 38.300],
  ["M9", 327.500, 39.900], ["M9", 327.500, 41.500], ["M9", 327.500, 43.100], ["M9", 327.500, 44.700],
  ["M9", 367.500, 30.300], ["M9", 367.500, 31.900], ["M9", 367.500, 33.500], ["M9", 367.500, 35.100],
  ["M9", 367.500, 36.700], ["M9", 367.500, 38.300], ["M9", 367.500, 39.900], ["M9", 367.500, 41.500],
  ["M9", 367.500, 43.100], ["M9", 367.500, 44.700], ["M9", 377.500, 30.300], ["M9", 377.500, 31.900],
  ["M9", 377.500, 33.500], ["M9", 377.500, 35.100], ["M9", 377.500, 36.700], ["M9", 377.500, 38.300],
  ["M9", 377.500, 39.900], ["M9", 377.500, 41.500], ["M9", 377.500, 43.100], ["M9", 377.500, 44.700],
  ["M9", 417.500, 30.300], ["M9", 417.500, 31.900], ["M9", 417.500, 33.500], ["M9", 417.500, 35.100],
  ["M9", 417.500, 36.700], ["M9", 417.500, 38.300], ["M9", 417.500, 39.900], ["M9", 417.500, 41.500],
  ["M9", 417.500, 43.100], ["M9", 417.500, 44.700], ["M9", 427.500, 30.300], ["M9", 427.500, 31.900],
  ["M9", 427.500, 33.500], ["M9", 427.500, 35.100], ["M9", 427.500, 36.700], ["M9", 427.500, 38.300],
  ["M9", 427.500, 39.900], ["M9", 427.500, 41.500], ["M9", 427.500, 43.100], ["M9", 427.500, 44.700],
  ["M9", 467.500, 30.300], ["M9", 467.500, 31.900], ["M9", 467.500, 33.500], ["M9", 467.500, 35.100],
  ["M9", 467.500, 36.700], ["M9", 467.500, 38.300], ["M9", 467.500, 39.900], ["M9", 467.500, 41.500],
  ["M9", 467.500, 43.100], ["M9", 467.500, 44.700], ["M9", 477.500, 30.300], ["M9", 477.500, 31.900],
  ["M9", 477.500, 33.500], ["M9", 477.500, 35.100], ["M9", 477.500, 36.700], ["M9", 477.500, 38.300],
  ["M9", 477.500, 39.900], ["M9", 477.500, 41.500], ["M9", 477.500, 43.100], ["M9", 477.500, 44.700],
  ["M9", 517.500, 30.300], ["M9", 517.500, 31.900], ["M9", 517.500, 33.500], ["M9", 517.500, 35.100],
  ["M9", 517.500, 36.700], ["M9", 517.500, 38.300], ["M9", 517.500, 39.900], ["M9", 517.500, 41.500],
  ["M9", 517.500, 43.100], ["M9", 517.500, 44.700], ["M9", 527.500, 30.300], ["M9", 527.500, 31.900],
  ["M9", 527.500, 33.500], ["M9", 527.500, 35.100], ["M9", 527.500, 36.700], ["M9", 527.500, 38.300],
  ["M9", 527.500, 39.900], ["M9", 527.500, 41.500], ["M9", 527.500, 43.100], ["M9", 527.500, 44.700],
  ["M9", 567.500, 30.300], ["M9", 567.500, 31.900], ["M9", 567.500, 33.500], ["M9", 567.500, 35.100],
  ["M9", 567.500, 36.700], ["M9", 567.500, 38.300], ["M9", 567.500, 39.900], ["M9", 567.500, 41.500],
  ["M9", 567.500, 43.100], ["M9", 567.500, 44.700], ["M9", 577.500, 30.300], ["M9", 577.500, 31.900],
  ["M9", 577.500, 33.500], ["M9", 577.500, 35.100], ["M9", 577.500, 36.700], ["M9", 577.500, 38.300],
  ["M9", 577.500, 39.900], ["M9", 577.500, 41.500], ["M9", 577.500, 43.100], ["M9", 577.500, 44.700],
  ["M9", 617.500, 30.300], ["M9", 617.500, 31.900], ["M9", 617.500, 33.500], ["M9", 617.500, 35.100],
  ["M9", 617.500, 36.700], ["M9", 617.500, 38.300], ["M9", 617.500, 39.900], ["M9", 617.500, 41.500],
  ["M9", 617.500, 43.100], ["M9", 617.500, 44.700], ["M9", 627.500, 30.300], ["M9", 627.500, 31.900],
  ["M9", 627.500, 33.500], ["M9", 627.500, 35.100], ["M9", 627.500, 36.700], ["M9", 627.500, 38.300],
  ["M9", 627.500, 39.900], ["M9", 627.500, 41.500], ["M9", 627.500, 43.100], ["M9", 627.500, 44.700],
  ["M9", 17.500, 80.300], ["M9", 17.500, 81.900], ["M9", 17.500, 83.500], ["M9", 17.500, 85.100],
  ["M9", 17.500, 86.700], ["M9", 17.500, 88.300], ["M9", 17.500, 89.900], ["M9", 17.500, 91.500],
  ["M9", 17.500, 93.100], ["M9", 17.500, 94.700], ["M9", 27.500, 80.300], ["M9", 27.500, 81.900],
  ["M9", 27.500, 83.500], ["M9", 27.500, 85.100], ["M9", 27.500, 86.700], ["M9", 27.500, 88.300],
  ["M9", 27.500, 89.900], ["M9", 27.500, 91.500], ["M9", 27.500, 93.100], ["M9", 27.500, 94.700],
  ["M9", 17.500, 130.300], ["M9", 17.500, 131.900], ["M9", 17.500, 133.500], ["M9", 17.500, 135.100],
  ["M9", 17.500, 136.700], ["M9", 17.500, 138.300], ["M9", 17.500, 139.900], ["M9", 17.500, 141.500],
  ["M9", 17.500, 143.100], ["M9", 17.500, 144.700], ["M9", 27.500, 130.300], ["M9", 27.500, 131.900],
  ["M9", 27.500, 133.500], ["M9", 27.500, 135.100], ["M9", 27.500, 136.700], ["M9", 27.500, 138.300],
  ["M9", 27.500, 139.900], ["M9", 27.500, 141.500], ["M9", 27.500, 143.100], ["M9", 27.500, 144.700],
  ["M9", 17.500, 180.300], ["M9", 17.500, 181.900], ["M9", 17.500, 183.500], ["M9", 17.500, 185.100],
  ["M9", 17.500, 186.700], ["M9", 17.500, 188.300], ["M9", 17.500, 189.900], ["M9", 17.500, 191.500],
  ["M9", 17.500, 193.100], ["M9", 17.500, 194.700], ["M9", 27.500, 180.300], ["M9", 27.500, 181.900],
  ["M9", 27.500, 183.500], ["M9", 27.500, 185.100], ["M9", 27.500, 186.700], ["M9", 27.500, 188.300],
  ["M9", 27.500, 189.900], ["M9", 27.500, 191.500], ["M9", 27.500, 193.100], ["M9", 27.500, 194.700],
  ["M9", 17.500, 230.300], ["M9", 17.500, 231.900], ["M9", 17.500, 233.500], ["M9", 17.500, 235.100],
  ["M9", 17.500, 236.700], ["M9", 17.500, 238.300], ["M9", 17.500, 239.900], ["M9", 17.500, 241.500],
  ["M9", 17.500, 243.100], ["M9", 17.500, 244.700], ["M9", 27.500, 230.300], ["M9", 27.500, 231.900],
  ["M9", 27.500, 233.500], ["M9", 27.500, 235.100], ["M9", 27.500, 236.700], ["M9", 27.500, 238.300],
  ["M9", 27.500, 239.900], ["M9", 27.500, 241.500], ["M9", 27.500, 243.100], ["M9", 27.500, 244.700],
]
sources.VSS = [
  ["M9", 22.500, 5.300], ["M9", 22.500, 6.900], ["M9", 22.500, 8.500], ["M9", 22.500, 10.100],
  ["M9", 22.500, 11.700], ["M9", 22.500, 13.300], ["M9", 22.500, 14.900], ["M9", 22.500, 16.500],
  ["M9", 22.500, 18.100], ["M9", 22.500, 19.700], ["M9", 32.500, 5.300], ["M9", 32.500, 6.900],
  ["M9", 32.500, 8.500], ["M9", 32.500, 10.100], ["M9", 32.500, 11.700], ["M9", 32.500, 13.300],
  ["M9", 32.500, 14.900], ["M9", 32.500, 16.500], ["M9", 32.500, 18.100], ["M9", 32.500, 19.700],
  ["M9", 72.500, 5.300], ["M9", 72.500, 6.900], ["M9", 72.500, 8.500], ["M9", 72.500, 10.100],
  ["M9", 72.500, 11.700], ["M9", 72.500, 13.300], ["M9", 72.500, 14.900], ["M9", 72.500, 16.500],
  ["M9", 72.500, 18.100], ["M9", 72.500, 19.700], ["M9", 82.500, 5.300], ["M9", 82.500, 6.900],
  ["M9", 82.500, 8.500], ["M9", 82.500, 10.100], ["M9", 82.500, 11.700], ["M9", 82.500, 13.300],
  ["M9", 82.500, 14.900], ["M9", 82.500, 16.500], ["M9", 82.500, 18.100], ["M9", 82.500, 19.700],
  ["M9", 122.500, 5.300], ["M9", 122.500, 6.900], ["M9", 122.500, 8.500], ["M9", 122.500, 10.100],
  ["M9", 122.500, 11.700], ["M9", 122.500, 13.300], ["M9", 122.500, 14.900], ["M9", 122.500, 16.500],
  ["M9", 122.500, 18.100], ["M9", 122.500, 19.700], ["M9", 132.500, 5.300], ["M9", 132.500, 6.900],
  ["M9", 132.500, 8.500], ["M9", 132.500, 10.100], ["M9", 132.500, 11.700], ["M9", 132.500, 13.300],
  ["M9", 132.500, 14.900], ["M9", 132.500, 16.500], ["M9", 132.500, 18.100], ["M9", 132.500, 19.700],
  ["M9", 172.500, 5.300], ["M9", 172.500, 6.900], ["M9", 172.500, 8.500], ["M9", 172.500, 10.100],
  ["M9", 172.500, 11.700], ["M9", 172.500, 13.300], ["M9", 172.500, 14.900], ["M9", 172.500, 16.500],
  ["M9", 172.500, 18.100], ["M9", 172.500, 19.700], ["M9", 182.500, 5.300], ["M9", 182.500, 6.900],
  ["M9", 182.500, 8.500], ["M9", 182.500, 10.100], ["M9", 182.500, 11.700], ["M9", 182.500, 13.300],
  ["M9", 182.500, 14.900], ["M9", 182.500, 16.500], ["M9", 182.500, 18.100], ["M9", 182.500, 19.700],
  ["M9", 222.500, 5.300], ["M9", 222.500, 6.900], ["M9", 222.500, 8.500], ["M9", 222.500, 10.100],
  ["M9", 222.500, 11.700], ["M9", 222.500, 13.300], ["M9", 222.500, 14.900], ["M9", 222.500, 16.500],
  ["M9", 222.500, 18.100], ["M9", 222.500, 19.700], ["M9", 232.500, 5.300], ["M9", 232.500, 6.900],
  ["M9", 232.500, 8.500], ["M9", 232.500, 10.100], ["M9", 232.500, 11.700], ["M9", 232.500, 13.300],
  ["M9", 232.500, 14.900], ["M9", 232.500, 16.500], ["M9", 232.500, 18.100], ["M9", 232.500, 19.700],
  ["M9", 272.500, 5.300], ["M9", 272.500, 6.900], ["M9", 272.500, 8.500], ["M9", 272.500, 10.100],
  ["M9", 272.500, 11.700], ["M9", 272.500, 13.300], ["M9", 272.500, 14.900], ["M9", 272.500, 16.500],
  ["M9", 272.500, 18.100], ["M9", 272.500, 19.700], ["M9", 282.500, 5.300], ["M9", 282.500, 6.900],
  ["M9", 282.500, 8.500], ["M9", 282.500, 10.100], ["M9", 282.500, 11.700], ["M9", 282.500, 13.300],
  ["M9", 282.500, 14.900], ["M9", 282.500, 16.500], ["M9", 282.500, 18.100], ["M9", 282.500, 19.700],
  ["M9", 322.500, 5.300], ["M9", 322.500, 6.900], ["M9", 322.500, 8.500], ["M9", 322.500, 10.100],
  ["M9", 322.500, 11.700], ["M9", 322.500, 13.300], ["M9", 322.500, 14.900], ["M9", 322.500, 16.500],
  ["M9", 322.500, 18.100], ["M9", 322.500, 19.700], ["M9", 332.500, 5.300], ["M9", 332.500, 6.900],
  ["M9", 332.500, 8.500], ["M9", 332.500, 10.100], ["M9", 332.500, 11.700], ["M9", 332.500, 13.300],
  ["M9", 332.500, 14.900], ["M9", 332.500, 16.500], ["M9", 332.500, 18.100], ["M9", 332.500, 19.700],
  ["M9", 372.500, 5.300], ["M9", 372.500, 6.900], ["M9", 372.500, 8.500], ["M9", 372.500, 10.100],
  ["M9", 372.500, 11.700], ["M9", 372.500, 13.300], ["M9", 372.500, 14.900], ["M9", 372.500, 16.500],
  ["M9", 372.500, 18.100], ["M9", 372.500, 19.700], ["M9", 382.500, 5.300], ["M9", 382.500, 6.900],
  ["M9", 382.500, 8.500], ["M9", 382.500, 10.100], ["M9", 382.500, 11.700], ["M9", 382.500, 13.300],
  ["M9", 382.500, 14.900], ["M9", 382.500, 16.500], ["M9", 382.500, 18.100], ["M9", 382.500, 19.700],
  ["M9", 422.500, 5.300], ["M9", 422.500, 6.900], ["M9", 422.500, 8.500], ["M9", 422.500, 10.100],
  ["M9", 422.500, 11.700], ["M9", 422.500, 13.300], ["M9", 422.500, 14.900], ["M9", 422.500, 16.500],
  ["M9", 422.500, 18.100], ["M9", 422.500, 19.700], ["M9", 432.500, 5.300], ["M9", 432.500, 6.900],
  ["M9", 432.500, 8.500], ["M9", 432.500, 10.100], ["M9", 432.500, 11.700], ["M9", 432.500, 13.300],
  ["M9", 432.500, 14.900], ["M9", 432.500, 16.500], ["M9", 432.500, 18.100], ["M9", 432.500, 19.700],
  ["M9", 472.500, 5.300], ["M9", 472.500, 6.900], ["M9", 472.500, 8.500], ["M9", 472.500, 10.100],
  ["M9", 472.500, 11.700], ["M9", 472.500, 13.300], ["M9", 472.500, 14.900], ["M9", 472.500, 16.500],
  ["M9", 472.500, 18.100], ["M9", 472.500, 19.700], ["M9", 482.500, 5.300], ["M9", 482.500, 6.900],
  ["M9", 482.500, 8.500], ["M9", 482.500, 10.100], ["M9", 482.500, 11.700], ["M9", 482.500, 13.300],
  ["M9", 482.500, 14.900], ["M9", 482.500, 16.500], ["M9", 482.500, 18.100], ["M9", 482.500, 19.700],
  ["M9", 522.500, 5.300], ["M9", 522.500, 6.900], ["M9", 522.500, 8.500], ["M9", 522.500, 10.100],
  ["M9", 522.500, 11.700], ["M9", 522.500, 13.300], ["M9", 522.500, 14.900], ["M9", 522.500, 16.500],
  ["M9", 522.500, 18.100], ["M9", 522.500, 19.700], ["M9", 532.500, 5.300], ["M9", 532.500, 6.900],
  ["M9", 532.500, 8.500], ["M9", 532.500, 10.100], ["M9", 532.500, 11.700], ["M9", 532.500, 13.300],
  ["M9", 532.500, 14.900], ["M9", 532.500, 16.500], ["M9", 532.500, 18.100], ["M9", 532.500, 19.700],
  ["M9", 572.500, 5.300], ["M9", 572.500, 6.900], ["M9", 572.500, 8.500], ["M9", 572.500, 10.100],
  ["M9", 572.500, 11.700], ["M9", 572.500, 13.300], ["M9", 572.500, 14.900], ["M9", 572.500, 16.500],
  ["M9", 572.500, 18.100], ["M9", 572.500, 19.700], ["M9", 582.500, 5.300], ["M9", 582.500, 6.900],
  ["M9", 582.500, 8.500], ["M9", 582.500, 10.100], ["M9", 582.500, 11.700], ["M9", 582.500, 13.300],
  ["M9", 582.500, 14.900], ["M9", 582.500, 16.500], ["M9", 582.500, 18.100], ["M9", 582.500, 19.700],
  ["M9", 22.500, 55.300], ["M9", 22.500, 56.900], ["M9", 22.500, 58.500], ["M9", 22.500, 60.100],
  ["M9", 22.500, 61.700], ["M9", 22.500, 63.300], ["M9", 22.500, 64.900], ["M9", 22.500, 66.500],
  ["M9", 22.500, 68.100], ["M9", 22.500, 69.700], ["M9", 32.500, 55.300], ["M9", 32.500, 56.900],
  ["M9", 32.500, 58.500], ["M9", 32.500, 60.100], ["M9", 32.500, 61.700], ["M9", 32.500, 63.300],
  ["M9", 32.500, 64.900], ["M9", 32.500, 66.500], ["M9", 32.500, 68.100], ["M9", 32.500, 69.700],
  ["M9", 72.500, 55.300], ["M9", 72.500, 56.900], ["M9", 72.500, 58.500], ["M9", 72.500, 60.100],
  ["M9", 72.500, 61.700], ["M9", 72.500, 63.300], ["M9", 72.500, 64.900], ["M9", 72.500, 66.500],
  ["M9", 72.500, 68.100], ["M9", 72.500, 69.700], ["M9", 82.500, 55.300], ["M9", 82.500, 56.900],
  ["M9", 82.500, 58.500], ["M9", 82.500, 60.100], ["M9", 82.500, 61.700], ["M9", 82.500, 63.300],
  ["M9", 82.500, 64.900], ["M9", 82.500, 66.500], ["M9", 82.500, 68.100], ["M9", 82.500, 69.700],
  ["M9", 122.500, 55.300], ["M9", 122.500, 56.900], ["M9", 122.500, 58.500], ["M9", 122.500, 60.100],
  ["M9", 122.500, 61.700], ["M9", 122.500, 63.300], ["M9", 122.500, 64.900], ["M9", 122.500, 66.500],
  ["M9", 122.500, 68.100], ["M9", 122.500, 69.700], ["M9", 132.500, 55.300], ["M9", 132.500, 56.900],
  ["M9", 132.500, 58.500], ["M9", 132.500, 60.100], ["M9", 132.500, 61.700], ["M9", 132.500, 63.300],
  ["M9", 132.500, 64.900], ["M9", 132.500, 66.500], ["M9", 132.500, 68.100], ["M9", 132.500, 69.700],
  ["M9", 172.500, 55.300], ["M9", 172.500, 56.900], ["M9", 172.500, 58.500], ["M9", 172.500, 60.100],
  ["M9", 172.500, 61.700], ["M9", 172.500, 63.300], ["M9", 172.500, 64.900], ["M9", 172.500, 66.500],
  ["M9", 172.500, 68.100], ["M9", 172.500, 69.700], ["M9", 182.500, 55.300], ["M9", 182.500, 56.900],
  ["M9", 182.500, 58.500], ["M9", 182.500, 60.100], ["M9", 182.500, 61.700], ["M9", 182.500, 63.300],
  ["M9", 182.500, 64.900], ["M9", 182.500, 66.500], ["M9", 182.500, 68.100], ["M9", 182.500, 69.700],
  ["M9", 222.500, 55.300], ["M9", 222.500, 56.900], ["M9", 222.500, 58.500], ["M9", 222.500, 60.100],
  ["M9", 222.500, 61.700], ["M9", 222.500, 63.300], ["M9", 222.500, 64.900], ["M9", 222.500, 66.500],
  ["M9", 222.500, 68.100], ["M9", 222.500, 69.700], ["M9", 232.500, 55.300], ["M9", 232.500, 56.900],
  ["M9", 232.500, 58.500], ["M9", 232.500, 60.100], ["M9", 232.500, 61.700], ["M9", 232.500, 63.300],
  ["M9", 232.500, 64.900], ["M9", 232.500, 66.500], ["M9", 232.500, 68.100], ["M9", 232.500, 69.700],
  ["M9", 272.500, 55.300], ["M9", 272.500, 56.900], ["M9", 272.500, 58.500], ["M9", 272.500, 60.100],
  ["M9", 272.500, 61.700], ["M9", 272.500, 63.300], ["M9", 272.500, 64.900], ["M9", 272.500, 66.500],
  ["M9", 272.500, 68.100], ["M9", 272.500, 69.700], ["M9", 282.500, 55.300], ["M9", 282.500, 56.900],
  ["M9", 282.500, 58.500], ["M9", 282.500, 60.100], ["M9", 282.500, 61.700], ["M9", 282.500, 63.300],
  ["M9", 282.500, 64.900], ["M9", 282.500, 66.500], ["M9", 282.500, 68.100], ["M9", 282.500, 69.700],
  ["M9", 322.500, 55.300], ["M9", 322.500, 56.900], ["M9", 322.500, 58.500], ["M9", 322.500, 60.100],
  ["M9", 322.500, 61.700], ["M9", 322.500, 63.300], ["M9", 322.500, 64.900], ["M9", 322.500, 66.500],
  ["M9", 322.500, 68.100], ["M9", 322.500, 69.700], ["M9", 332.500, 55.300], ["M9", 332.500, 56.900],
  ["M9", 332.500, 58.500], ["M9", 332.500, 60.100], ["M9", 332.500, 61.700], ["M9", 332.500, 63.300],
  ["M9", 332.500, 64.900], ["M9", 332.500, 66.500], ["M9", 332.500, 68.100], ["M9", 332.500, 69.700],
  ["M9", 372.500, 55.300], ["M9", 372.500, 56.900], ["M9", 372.500, 58.500], ["M9", 372.500, 60.100],
  ["M9", 372.500, 61.700], ["M9", 372.500, 63.300], ["M9", 372.500, 64.900], ["M9", 372.500, 66.500],
  ["M9", 372.500, 68.100], ["M9", 372.500, 69.700], ["M9", 382.500, 55.300], ["M9", 382.500, 56.900],
  ["M9", 382.500, 58.500], ["M9", 382.500, 60.100], ["M9", 382.500, 61.700], ["M9", 382.500, 63.300],
  ["M9", 382.500, 64.900], ["M9", 382.500, 66.500], ["M9", 382.500, 68.100], ["M9", 382.500, 69.700],
  ["M9", 422.500, 55.300], ["M9", 422.500, 56.900], ["M9", 422.500, 58.500], ["M9", 422.500, 60.100],
  ["M9", 422.500, 61.700], ["M9", 422.500, 63.300], ["M9", 422.500, 64.900], ["M9", 422.500, 66.500],
  ["M9", 422.500, 68.100], ["M9", 422.500, 69.700], ["M9", 432.500, 55.300], ["M9", 432.500, 56.900],
  ["M9", 432.500, 58.500], ["M9", 432.500, 60.100], ["M9", 432.500, 61.700], ["M9", 432.500, 63.300],
  ["M9", 432.500, 64.900], ["M9", 432.500, 66.500], ["M9", 432.500, 68.100], ["M9", 432.500, 69.700],
  ["M9", 472.500, 55.300], ["M9", 472.500, 56.900], ["M9", 472.500, 58.500], ["M9", 472.500, 60.100],
  ["M9", 472.500, 61.700], ["M9", 472.500, 63.300], ["M9", 472.500, 64.900], ["M9", 472.500, 66.500],
  ["M9", 472.500, 68.100], ["M9", 472.500, 69.700], ["M9", 482.500, 55.300], ["M9", 482.500, 56.900],
  ["M9", 482.500, 58.500], ["M9", 482.500, 60.100], ["M9", 482.500, 61.700], ["M9", 482.500, 63.300],
  ["M9", 482.500, 64.900], ["M9", 482.500, 66.500], ["M9", 482.500, 68.100], ["M9", 482.500, 69.700],
  ["M9", 522.500, 55.300], ["M9", 522.500, 56.900], ["M9", 522.500, 58.500], ["M9", 522.500, 60.100],
  ["M9", 522.500, 61.700], ["M9", 522.500, 63.300], ["M9", 522.500, 64.900], ["M9", 522.500, 66.500],
  ["M9", 522.500, 68.100], ["M9", 522.500, 69.700], ["M9", 532.500, 55.300], ["M9", 532.500, 56.900],
  ["M9", 532.500, 58.500], ["M9", 532.500, 60.100], ["M9", 532.500, 61.700], ["M9", 532.500, 63.300],
  ["M9", 532.500, 64.900], ["M9", 532.500, 66.500], ["M9", 532.500, 68.100], ["M9", 532.500, 69.700],
  ["M9", 572.500, 55.300], ["M9", 572.500, 56.900], ["M9", 572.500, 58.500], ["M9", 572.500, 60.100],
  ["M9", 572.500, 61.700], ["M9", 572.500, 63.300], ["M9", 572.500, 64.900], ["M9", 572.500, 66.500],
  ["M9", 572.500, 68.100], ["M9", 572.500, 69.700], ["M9", 582.500, 55.300], ["M9", 582.500, 56.900],
  ["M9", 582.500, 58.500], ["M9", 582.500, 60.100], ["M9", 582.500, 61.700], ["M9", 582.500, 63.300],
  ["M9", 582.500, 64.900], ["M9", 582.500, 66.500], ["M9", 582.500, 68.100], ["M9", 582.500, 69.700],
  ["M9", 22.500, 105.300], ["M9", 22.500, 106.900], ["M9", 22.500, 108.500], ["M9", 22.500, 110.100],
  ["M9", 22.500, 111.700], ["M9", 22.500, 113.300], ["M9", 22.500, 114.900], ["M9", 22.500, 116.500],
  ["M9", 22.500, 118.100], ["M9", 22.500, 119.700], ["M9", 32.500, 105.300], ["M9", 32.500, 106.900],
  ["M9", 32.500, 108.500], ["M9", 32.500, 110.100], ["M9", 32.500, 111.700], ["M9", 32.500, 113.300],
  ["M9", 32.500, 114.900], ["M9", 32.500, 116.500], ["M9", 32.500, 118.100], ["M9", 32.500, 119.700],
  ["M9", 22.500, 155.300], ["M9", 22.500, 156.900], ["M9", 22.500, 158.500], ["M9", 22.500, 160.100],
  ["M9", 22.500, 161.700], ["M9", 22.500, 163.300], ["M9", 22.500, 164.900], ["M9", 22.500, 166.500],
  ["M9", 22.500, 168.100], ["M9", 22.500, 169.700], ["M9", 32.500, 155.300], ["M9", 32.500, 156.900],
  ["M9", 32.500, 158.500], ["M9", 32.500, 160.100], ["M9", 32.500, 161.700], ["M9", 32.500, 163.300],
  ["M9", 32.500, 164.900], ["M9", 32.500, 166.500], ["M9", 32.500, 168.100], ["M9", 32.500, 169.700],
  ["M9", 22.500, 205.300], ["M9", 22.500, 206.900], ["M9", 22.500, 208.500], ["M9", 22.500, 210.100],
  ["M9", 22.500, 211.700], ["M9", 22.500, 213.300], ["M9", 22.500, 214.900], ["M9", 22.500, 216.500],
  ["M9", 22.500, 218.100], ["M9", 22.500, 219.700], ["M9", 32.500, 205.300], ["M9", 32.500, 206.900],
  ["M9", 32.500, 208.500], ["M9", 32.500, 210.100], ["M9", 32.500, 211.700], ["M9", 32.500, 213.300],
  ["M9", 32.500, 214.900], ["M9", 32.500, 216.500], ["M9", 32.500, 218.100], ["M9", 32.500, 219.700],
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

# FROZEN RELEASE 2.0 LAYOUT
# Release 2.2 makes release 2.1's change again on release 2.0's routed top
# with every wire of every untouched net held and the touched nets' wires
# kept where their pins stay. Its layer budget (flow/eco3/change.txt) is
# M1 to M4 and V1 to V3, so every layer above is held here, each a release
# 2.0 mask that the chip reuses.
[frozen]
start = "build/lowari_edc/final/lowari_edc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_leg_column_0_1_flop_0"]
reason = "the spare flop that holds seq_done_q leaves its group's tie net for the core_clk leaf clknet_leaf_40__03359_, so the clock tree gains this one sink and no cell"

# CHANGE SIZE
# Written from the change's mapping before the layout ran: five spare cells
# join the design, and 17 nets change pins (five new nets, six release 2.0
# nets that gain a load, the clock leaf, the scan enable net, the chain net
# that the flop cuts, the read bit's old net and the two groups' tie nets).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17
