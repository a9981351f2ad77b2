bind edge_clamp clamp_bit_check clamp_bit_check (
  .lane_clk     (lane_clk),
  .valid_s8     (valid_s8),
  .prefix_bit10 ({prefix_s8[7][10], prefix_s8[6][10], prefix_s8[5][10], prefix_s8[4][10]})
);
