module clamp_range_check (
  input logic               lane_clk,
  input logic signed [13:0] level2_s7 [8]
);

  logic [1:0] loaded = 2'd0;

  always_ff @(posedge lane_clk) begin
    if (loaded != 2'd3) loaded <= loaded + 2'd1;
  end

  // Every level-2 value at positions 4 to 7 lies between 896 and 1919 once the
  // target, level-1 and level-2 registers have been loaded, so bit 13 is 0
  always_comb begin
    if (loaded == 2'd3) begin
      for (int position = 4; position < 8; position++) begin
        assert (!level2_s7[position][13]);
      end
    end
  end

endmodule

// Sum and clamp as the lane connects them, every other input free
module clamp_range_top #(
  parameter int TAIL_DEPTH = 5,
  localparam int COEFFICIENTS = TAIL_DEPTH + TAIL_DEPTH * (TAIL_DEPTH + 1) / 2
) (
  input  logic                               lane_clk,
  input  logic                               rst_n,
  input  logic [7:0][COEFFICIENTS-1:0][15:0] term_s3,
  input  logic [7:0][COEFFICIENTS-1:0]       negate_s3,
  input  logic [7:0][20:0]                   table_s3,
  input  logic                               enable_s4,
  input  logic [7:0]                         width_s5,
  input  logic [7:0]                         width_s6,
  input  logic [7:0]                         width_s7,
  input  logic                               valid_s8,
  input  logic [7:0]                         width_loop_s8,
  input  logic [7:0]                         width_final_s8,
  input  logic [9:0]                         width_x3_s8,
  input  logic [10:0]                        width_x5_s8,
  input  logic [10:0]                        width_x7_s8,
  output logic [7:0][7:0]                    code_s9
);

  logic [7:0][13:0] target_s5;

  edge_sum #(
    .TAIL_DEPTH (TAIL_DEPTH)
  ) u_sum (
    .lane_clk  (lane_clk),
    .term_s3   (term_s3),
    .negate_s3 (negate_s3),
    .table_s3  (table_s3),
    .enable_s4 (enable_s4),
    .target_s5 (target_s5)
  );

  edge_clamp u_clamp (
    .lane_clk       (lane_clk),
    .rst_n          (rst_n),
    .target_s5      (target_s5),
    .width_s5       (width_s5),
    .width_s6       (width_s6),
    .width_s7       (width_s7),
    .valid_s8       (valid_s8),
    .width_loop_s8  (width_loop_s8),
    .width_final_s8 (width_final_s8),
    .width_x3_s8    (width_x3_s8),
    .width_x5_s8    (width_x5_s8),
    .width_x7_s8    (width_x7_s8),
    .code_s9        (code_s9)
  );

  bind edge_clamp clamp_range_check u_range (
    .lane_clk  (lane_clk),
    .level2_s7 (level2_s7)
  );

endmodule
