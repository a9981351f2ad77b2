[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang clamp_range.sv edge_sum.sv edge_clamp.sv --top clamp_range_top
prep -top clamp_range_top

[files]
tb/lane/clamp_range.sv
rtl/lane/edge_sum.sv
rtl/lane/edge_clamp.sv
