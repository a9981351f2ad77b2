# Sign-off configuration of the lane that both grades share. Each grade's
# own file (signoff/edc_lane.toml for 9 GBd, signoff/edc_lane_8gbd.toml for
# 8 GBd) includes it with that grade's limits, and adds its constraints
# and its share of the core_clk interface.
# The sign-off's proofs of equivalent mutants share its time-outs, which
# patience multiplies. At 2 the proof of mutant 20, a clamp bit that the
# level-2 prefix never sets, ran out in a run with others beside it.
patience = 6

[files]
synth = "build/edc_lane/synth/edc_lane.v"
def = "build/edc_lane/final/edc_lane.def"
gds = "build/edc_lane/final/edc_lane.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Shift mode: the functional ports are quiet, and scan_clk's 10 ns period
# leaves them a wide budget
[[timing.port]]
name = ["wr_*", "lane_rst_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["wr_ready", "stat_*", "ser_data*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# The chain leaves from a lockup latch that opens at mid-period
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

# REGISTER NAMES
# Synthesis names the bits of each group-sum array by group and bit, where
# the RTL reader numbers them across the whole array, so the two sides find
# no partner for them. The equivalence proof of the routed lane against its
# RTL matches them and proves the lane equal.
[[retimed]]
registers = ["u_sum.g_position[*].partial_s4"]
reason = "the group sums of each position are an unpacked array, whose bits synthesis names by group and bit and the RTL reader by their place in the whole array"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing per word, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_request", "u_fifo.read_request", "u_fifo.read_request_seen", "u_fifo.write_request_seen"]
reason = "FIFO restart request and its echo, levels held until the other side answers; the echo leaves from the register that is set with the cleared pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.underflow_flag", "u_config.table_drop_flag"]
reason = "sticky status flags, levels that only rise until a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.wr_rst_core_n", "u_reset.u_lane_rst_lane.stage2_n", "u_reset.u_wr_rst_lane.stage2_n"]
reason = "reset levels of one domain brought into the other through two-stage synchronizers on both edges"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_data"]
to = ["u_fifo.out_data"]
reason = "FIFO words, written before the pointer that announces them and read only after that pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the asynchronous lane reset, synchronized on both edges into core_clk and lane_clk"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, holding the last bit for half a scan_clk cycle so that the next segment on another clock tree samples it safely"

[[allow]]
what = "unread_input"
names = ["wr_cfg_data[21]", "wr_cfg_data[22]", "wr_cfg_data[23]"]
reason = "configuration data bits 23 to 21 name no lane setting, so they are not stored"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chains end in lockup latches on either clock, and their scan_out ports are timed against core_clk in functional mode although nothing reads them there; in shift mode the whole chain runs on scan_clk"
