bind lane_fifo fifo_count_check #(.COUNT_LIMIT(6)) fifo_count_check (
  .lane_clk     (lane_clk),
  .write_rst_n  (write_rst_n),
  .running      (running),
  .read_restart (read_restart),
  .read_count   (read_count)
);
