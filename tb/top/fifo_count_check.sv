module fifo_count_check #(
  parameter int COUNT_LIMIT = 16      // read side's count must stay below this while it reads
) (
  input logic       lane_clk,
  input logic       write_rst_n,
  input logic       running,
  input logic       read_restart,
  input logic [4:0] read_count
);

  int     lane;
  longint running_edges;
  longint high_count;
  longint over_limit;
  int     since_write_reset;

  initial begin
    string path;
    lane = -1;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") lane = path.getc(i + 6) - "0";
    end
    if (lane < 0 || lane > 3) $error("FIFO count check at %s: no lane index in the path", path);
    running_edges = 0;
    high_count = 0;
    over_limit = 0;
    since_write_reset = 0;
  end

  // The write side never lets 16 words stand ahead of the read pointer that
  // it sees, and the read side sees the write pointer late, so a running read
  // side that is not restarting never counts 16. Only there would an empty
  // test on the low four bits of the count differ from the full one. The
  // count may wrap at the edge that brings a write restart, and while a reset
  // of the write half alone crosses to the read half, which then clears the
  // words read, so neither is judged.
  always @(posedge lane_clk) begin
    if (write_rst_n !== 1'b1) since_write_reset = 0;
    else if (since_write_reset < 4) since_write_reset++;
    if (running === 1'b1 && read_restart === 1'b0 && since_write_reset >= 4) begin
      running_edges++;
      if (!$isunknown(read_count) && read_count > high_count) high_count = read_count;
      if ($isunknown(read_count) || read_count >= COUNT_LIMIT) begin
        over_limit++;
        if (over_limit <= 5) $error("lane %0d: the running read side counts %0d words", lane, read_count);
      end
    end
  end

  final begin
    if (running_edges == 0) $error("lane %0d: the read side never ran", lane);
    $display("FIGURE fifo_read_count_lane%0d running %0d highest %0d over %0d", lane, running_edges, high_count,
             over_limit);
  end

endmodule
