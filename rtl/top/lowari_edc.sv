// Four-channel PAM4 edge-correction core with pattern memory, sequencer and configuration decoder.
module lowari_edc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  output logic [79:0] ser_data0,
  output logic [79:0] ser_data1,
  output logic [79:0] ser_data2,
  output logic [79:0] ser_data3,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        clk;
  logic        rst_n;

  logic        write_valid;
  logic [7:0]  write_address;
  logic [30:0] write_data;
  logic [7:0]  read_address;
  logic [7:0]  table_address;
  logic [31:0] read_data;
  logic        busy_drop;
  logic        bad_packet;
  logic        lane_drop;

  logic        seq_start;
  logic        seq_stop;
  logic        seq_wrap;
  logic [4:0]  seq_last;
  logic        seq_running;
  logic        seq_done;
  logic [10:0] seq_address;
  logic [15:0] segment_data;

  logic        access_valid;
  logic        access_write;
  logic [10:0] access_address;
  logic [63:0] access_data;
  logic [2:0]  access_tag;
  logic        play_valid;
  logic        pattern_read_valid;
  logic [2:0]  pattern_read_tag;
  logic [63:0] pattern_word;

  logic [7:0]       source;
  logic [1:0]       idle_symbol;
  logic [3:0][2:0]  prbs_order;
  logic [3:0]       prbs_invert;
  logic [3:0]       prbs_load;
  logic [30:0]      prbs_seed;
  logic [3:0][15:0] prbs_word;

  logic        lane_valid;
  logic [1:0]  lane_select;
  logic [7:0]  lane_address;
  logic [23:0] lane_data;
  logic [3:0]  lane_dropped;
  logic [3:0]  lane_ready;

  logic [3:0]       wr_rst_n;
  logic [3:0]       wr_valid;
  logic [3:0][15:0] wr_symbols;
  logic [3:0]       wr_cfg_valid;
  logic [3:0][7:0]  wr_cfg_addr;
  logic [3:0][23:0] wr_cfg_data;
  logic [3:0]       wr_ready;
  logic [3:0]       stat_overflow;
  logic [3:0]       stat_underflow;
  logic [3:0]       stat_table_drop;
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][79:0] ser_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][7:0]  lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // CLOCK AND RESET
  clock_mux u_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // CONFIGURATION
  cfg_decoder u_decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_ready      (cfg_out_ready),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_address       (read_address),
    .table_address      (table_address),
    .read_data          (read_data),
    .seq_running        (seq_running),
    .pattern_valid      (access_valid),
    .pattern_write      (access_write),
    .pattern_address    (access_address),
    .pattern_data       (access_data),
    .pattern_tag        (access_tag),
    .pattern_read_valid (pattern_read_valid),
    .pattern_read_tag   (pattern_read_tag),
    .pattern_read_word  (pattern_word),
    .lane_valid         (lane_valid),
    .lane_select        (lane_select),
    .lane_address       (lane_address),
    .lane_data          (lane_data),
    .lane_dropped       (lane_drop),
    .busy_drop          (busy_drop),
    .bad_packet         (bad_packet)
  );

  assign lane_drop = |lane_dropped;

  cfg_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_address    (read_address),
    .read_data       (read_data),
    .busy_drop       (busy_drop),
    .lane_drop       (lane_drop),
    .bad_packet      (bad_packet),
    .lane_ready      (lane_ready),
    .lane_overflow   (stat_overflow),
    .lane_underflow  (stat_underflow),
    .lane_table_drop (stat_table_drop),
    .seq_running     (seq_running),
    .seq_done        (seq_done),
    .segment_data    (segment_data),
    .seq_start       (seq_start),
    .seq_stop        (seq_stop),
    .seq_wrap        (seq_wrap),
    .seq_last        (seq_last),
    .source          (source),
    .idle_symbol     (idle_symbol),
    .prbs_order      (prbs_order),
    .prbs_invert     (prbs_invert),
    .prbs_load       (prbs_load),
    .prbs_seed       (prbs_seed)
  );

  // PLAYBACK
  segment_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data[15:0]),
    .read_address  (table_address),
    .read_data     (segment_data),
    .start         (seq_start),
    .stop          (seq_stop),
    .wrap          (seq_wrap),
    .last_segment  (seq_last),
    .running       (seq_running),
    .done          (seq_done),
    .address       (seq_address)
  );

  pattern_memory u_pattern (
    .clk            (clk),
    .rst_n          (rst_n),
    .play_request   (seq_running),
    .play_address   (seq_address),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_tag     (access_tag),
    .play_valid     (play_valid),
    .read_valid     (pattern_read_valid),
    .read_tag       (pattern_read_tag),
    .word           (pattern_word)
  );

  // LANE FEEDS
  for (genvar lane = 0; lane < 4; lane++) begin : g_feed
    prbs_gen u_prbs (
      .clk    (clk),
      .rst_n  (rst_n),
      .order  (prbs_order[lane]),
      .invert (prbs_invert[lane]),
      .load   (prbs_load[lane]),
      .seed   (prbs_seed),
      .word   (prbs_word[lane])
    );

    lane_feed u_feed (
      .clk           (clk),
      .rst_n         (rst_n),
      .source        (source[2*lane+1:2*lane]),
      .idle_symbol   (idle_symbol),
      .pattern_valid (play_valid),
      .pattern_word  (pattern_word[16*lane+15:16*lane]),
      .prbs_word     (prbs_word[lane]),
      .cfg_valid     (lane_valid && lane_select == 2'(lane)),
      .cfg_address   (lane_address),
      .cfg_data      (lane_data),
      .cfg_dropped   (lane_dropped[lane]),
      .lane_ready    (lane_ready[lane]),
      .wr_rst_n      (wr_rst_n[lane]),
      .wr_valid      (wr_valid[lane]),
      .wr_symbols    (wr_symbols[lane]),
      .wr_cfg_valid  (wr_cfg_valid[lane]),
      .wr_cfg_addr   (wr_cfg_addr[lane]),
      .wr_cfg_data   (wr_cfg_data[lane]),
      .wr_ready      (wr_ready[lane])
    );
  end

  // LANES
  // Each lane takes the raw core_clk and muxes its own clock roots.
  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  edc_lane u_lane0 (
    .core_clk        (core_clk),
    .wr_rst_n        (wr_rst_n[0]),
    .wr_valid        (wr_valid[0]),
    .wr_symbols      (wr_symbols[0]),
    .wr_cfg_valid    (wr_cfg_valid[0]),
    .wr_cfg_addr     (wr_cfg_addr[0]),
    .wr_cfg_data     (wr_cfg_data[0]),
    .wr_ready        (wr_ready[0]),
    .stat_overflow   (stat_overflow[0]),
    .stat_underflow  (stat_underflow[0]),
    .stat_table_drop (stat_table_drop[0]),
    .lane_clk        (lane_clk[0]),
    .lane_rst_n      (lane_rst_n[0]),
    .ser_data        (ser_data[0]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (lane_scan_out[0])
  );

  edc_lane u_lane1 (
    .core_clk        (core_clk),
    .wr_rst_n        (wr_rst_n[1]),
    .wr_valid        (wr_valid[1]),
    .wr_symbols      (wr_symbols[1]),
    .wr_cfg_valid    (wr_cfg_valid[1]),
    .wr_cfg_addr     (wr_cfg_addr[1]),
    .wr_cfg_data     (wr_cfg_data[1]),
    .wr_ready        (wr_ready[1]),
    .stat_overflow   (stat_overflow[1]),
    .stat_underflow  (stat_underflow[1]),
    .stat_table_drop (stat_table_drop[1]),
    .lane_clk        (lane_clk[1]),
    .lane_rst_n      (lane_rst_n[1]),
    .ser_data        (ser_data[1]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_out[0]),
    .scan_out        (lane_scan_out[1])
  );

  edc_lane u_lane2 (
    .core_clk        (core_clk),
    .wr_rst_n        (wr_rst_n[2]),
    .wr_valid        (wr_valid[2]),
    .wr_symbols      (wr_symbols[2]),
    .wr_cfg_valid    (wr_cfg_valid[2]),
    .wr_cfg_addr     (wr_cfg_addr[2]),
    .wr_cfg_data     (wr_cfg_data[2]),
    .wr_ready        (wr_ready[2]),
    .stat_overflow   (stat_overflow[2]),
    .stat_underflow  (stat_underflow[2]),
    .stat_table_drop (stat_table_drop[2]),
    .lane_clk        (lane_clk[2]),
    .lane_rst_n      (lane_rst_n[2]),
    .ser_data        (ser_data[2]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_out[1]),
    .scan_out        (lane_scan_out[2])
  );

  edc_lane u_lane3 (
    .core_clk        (core_clk),
    .wr_rst_n        (wr_rst_n[3]),
    .wr_valid        (wr_valid[3]),
    .wr_symbols      (wr_symbols[3]),
    .wr_cfg_valid    (wr_cfg_valid[3]),
    .wr_cfg_addr     (wr_cfg_addr[3]),
    .wr_cfg_data     (wr_cfg_data[3]),
    .wr_ready        (wr_ready[3]),
    .stat_overflow   (stat_overflow[3]),
    .stat_underflow  (stat_underflow[3]),
    .stat_table_drop (stat_table_drop[3]),
    .lane_clk        (lane_clk[3]),
    .lane_rst_n      (lane_rst_n[3]),
    .ser_data        (ser_data[3]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (lane_scan_out[2]),
    .scan_out        (lane_scan_out[3])
  );

  assign ser_data0 = ser_data[0];
  assign ser_data1 = ser_data[1];
  assign ser_data2 = ser_data[2];
  assign ser_data3 = ser_data[3];

  // SCAN
  // Chain k runs from scan_in[k] through chain k of lanes 0 to 3. The top's
  // own segment is stitched after synthesis between lane 3 and scan_out[k],
  // so scan_out is a placeholder here.
  assign scan_out = 8'd0;

endmodule
