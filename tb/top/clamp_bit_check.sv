module clamp_bit_check #(
  parameter int FIRST_POSITION = 5    // first position whose bit must stay 1
) (
  input logic       lane_clk,
  input logic       valid_s8,
  input logic [3:0] prefix_bit10      // bit 10 of prefix_s8 at positions 4 to 7
);

  int     lane;
  longint ones [4];
  longint zeros [4];
  longint unknown [4];
  longint zeros_valid [4];

  initial begin
    string path;
    lane = -1;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") lane = path.getc(i + 6) - "0";
    end
    if (lane < 0 || lane > 3) $error("clamp bit check at %s: no lane index in the path", path);
    for (int i = 0; i < 4; i++) begin
      ones[i] = 0;
      zeros[i] = 0;
      unknown[i] = 0;
      zeros_valid[i] = 0;
    end
  end

  // Every prefix at positions 5 to 7 lies in its position's code range, 1152
  // to 1919, where bit 10 is 1. Position 4 (896 to 1151) is counted too, as a
  // position where the bit does change.
  always @(posedge lane_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (prefix_bit10[i] === 1'b1) ones[i]++;
      else if (prefix_bit10[i] === 1'b0) begin
        zeros[i]++;
        if (valid_s8 === 1'b1) zeros_valid[i]++;
        if (i + 4 >= FIRST_POSITION && zeros[i] <= 5)
          $error("lane %0d: bit 10 of the clamp prefix at position %0d is 0 (word valid %b)", lane, i + 4, valid_s8);
      end else unknown[i]++;
    end
  end

  final begin
    for (int i = 0; i < 4; i++) begin
      if (i + 4 >= FIRST_POSITION && ones[i] == 0) $error("lane %0d: no known prefix at position %0d", lane, i + 4);
      $display("FIGURE clamp_prefix_bit10_lane%0d_position%0d ones %0d zeros %0d (%0d with a word) unknown %0d", lane,
               i + 4, ones[i], zeros[i], zeros_valid[i], unknown[i]);
    end
  end

endmodule
