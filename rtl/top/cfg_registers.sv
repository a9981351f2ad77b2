// Top registers, status flags and their read-back mux.
module cfg_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [30:0]      write_data,
  input  logic [7:0]       read_address,
  output logic [31:0]      read_data,
  input  logic             busy_drop,        // events from the decoder and lane feeds
  input  logic             lane_drop,
  input  logic             bad_packet,
  input  logic [3:0]       lane_ready,       // wr_ready of each lane, as sampled
  input  logic [3:0]       lane_overflow,
  input  logic [3:0]       lane_underflow,
  input  logic [3:0]       lane_table_drop,
  input  logic             seq_running,
  input  logic             seq_done,         // playback ends on its own (release 2.1)
  input  logic [15:0]      segment_data,
  output logic             seq_start,
  output logic             seq_stop,
  output logic             seq_wrap,
  output logic [4:0]       seq_last,
  output logic [7:0]       source,
  output logic [1:0]       idle_symbol,
  output logic [3:0][2:0]  prbs_order,
  output logic [3:0]       prbs_invert,
  output logic [3:0]       prbs_load,
  output logic [30:0]      prbs_seed
);

  localparam logic [7:0] SEQ_CTRL = 8'h00;
  localparam logic [7:0] SEQ_LAST = 8'h01;
  localparam logic [7:0] SOURCE = 8'h02;
  localparam logic [7:0] IDLE = 8'h03;
  localparam logic [7:0] PRBS_CFG = 8'h04;
  localparam logic [7:0] PRBS_SEED = 8'h08;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] CLEAR = 8'h11;

  logic             wrap_q;
  logic [4:0]       last_q;
  logic [7:0]       source_q;
  logic [1:0]       idle_q;
  logic [3:0][2:0]  order_q;
  logic [3:0]       invert_q;
  logic [3:0][30:0] seed_q;
  logic             busy_drop_q;
  logic             lane_drop_q;
  logic             bad_packet_q;
  logic [3:0]       reset_seen_q;
  logic             seq_done_q;
  logic [3:0]       overflow_q;
  logic [3:0]       underflow_q;
  logic [3:0]       table_drop_q;
  logic             clear;
  logic [31:0]      status;

  // WRITE DECODE
  assign clear = write_valid && write_address == CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_q <= 1'b0;
      last_q <= '0;
      source_q <= '0;
      idle_q <= '0;
    end else if (write_valid) begin
      case (write_address)
        SEQ_CTRL: wrap_q <= write_data[1];
        SEQ_LAST: last_q <= write_data[4:0];
        SOURCE:   source_q <= write_data[7:0];
        IDLE:     idle_q <= write_data[1:0];
        default:  ;
      endcase
    end
  end

  // The seed copies are read back only, so each is a clock-gated bank.
  for (genvar lane = 0; lane < 4; lane++) begin : g_prbs
    logic [2:0]  order_value;
    logic        invert_value;
    logic        seed_clock;
    logic [30:0] seed_value;

    assign prbs_load[lane] = write_valid && write_address == PRBS_SEED + 8'(lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_value <= '0;
        invert_value <= 1'b0;
      end else if (write_valid && write_address == PRBS_CFG + 8'(lane)) begin
        order_value <= write_data[2:0];
        invert_value <= write_data[3];
      end
    end

    assign order_q[lane] = order_value;
    assign invert_q[lane] = invert_value;

    clock_gate u_seed_gate (
      .clk     (clk),
      .enable  (~rst_n | prbs_load[lane]),
      .scan_en (scan_en),
      .gclk    (seed_clock)
    );

    always_ff @(posedge seed_clock) begin
      seed_value <= rst_n ? write_data : '0;
    end

    assign seed_q[lane] = seed_value;
  end

  // SEQUENCER CONTROL
  // Run written to 1 while playing changes only wrap, so start is sent only
  // from a stopped sequencer.
  assign seq_start = write_valid && write_address == SEQ_CTRL && write_data[0] && !seq_running;
  assign seq_stop = write_valid && write_address == SEQ_CTRL && !write_data[0];

  // STICKY FLAGS
  // An event in the cycle of a clear of the same bit leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_drop_q <= 1'b0;
      lane_drop_q <= 1'b0;
      bad_packet_q <= 1'b0;
      reset_seen_q <= '0;
    end else begin
      busy_drop_q <= busy_drop | (busy_drop_q & ~(clear & write_data[1]));
      lane_drop_q <= lane_drop | (lane_drop_q & ~(clear & write_data[2]));
      bad_packet_q <= bad_packet | (bad_packet_q & ~(clear & write_data[3]));
      reset_seen_q <= ~lane_ready | (reset_seen_q & ~({4{clear}} & write_data[23:20]));
    end
  end

  // From release 2.1: a playback that ended on its own, after the last play
  // of SEQ_LAST with wrap clear. It is made from the spare cells of release
  // 2.0 in the metal layers alone, so it is a sticky flag of the same form
  // as the others, with its own register and synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_done_q <= 1'b0;
    end else begin
      seq_done_q <= seq_done | (seq_done_q & ~(clear & write_data[24]));
    end
  end

  always_ff @(posedge clk) begin
    overflow_q <= lane_overflow;
    underflow_q <= lane_underflow;
    table_drop_q <= lane_table_drop;
  end

  // READ MUX
  assign status = {7'd0, seq_done_q, reset_seen_q, table_drop_q, underflow_q, overflow_q, lane_ready,
                   bad_packet_q, lane_drop_q, busy_drop_q, seq_running};

  // The decoder reads only mapped addresses, so the segment table takes every
  // address that the cases below leave.
  always_comb begin
    case (read_address)
      SEQ_CTRL:                 read_data = {30'd0, wrap_q, seq_running};
      SEQ_LAST:                 read_data = {27'd0, last_q};
      SOURCE:                   read_data = {24'd0, source_q};
      IDLE:                     read_data = {30'd0, idle_q};
      8'h04, 8'h05, 8'h06, 8'h07: read_data = {28'd0, invert_q[read_address[1:0]], order_q[read_address[1:0]]};
      8'h08, 8'h09, 8'h0a, 8'h0b: read_data = {1'b0, seed_q[read_address[1:0]]};
      STATUS:                   read_data = status;
      default:                  read_data = {16'd0, segment_data};
    endcase
  end

  // OUTPUTS
  assign seq_wrap = wrap_q;
  assign seq_last = last_q;
  assign source = source_q;
  assign idle_symbol = idle_q;
  assign prbs_order = order_q;
  assign prbs_invert = invert_q;
  assign prbs_seed = write_data[30:0];

endmodule
