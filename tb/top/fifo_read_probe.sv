module fifo_read_probe (
  input logic        lane_clk,
  input logic [15:0] fifo_symbols,    // FIFO output register, symbol bits
  input logic [79:0] ser_data
);

  localparam int HISTORY = 64;
  localparam int REPORTED_MISSES = 5;

  int          lane;
  longint      edges;
  logic [15:0] read_words [longint];
  longint      first_read;
  longint      first_launch;
  longint      latency;
  longint      checked;
  longint      data_words;       // words checked that are not idle
  longint      misses;

  function automatic logic [15:0] ser_symbols(logic [79:0] word);
    logic [15:0] symbols;
    for (int p = 0; p < 8; p++) symbols[2 * p +: 2] = word[10 * p + 8 +: 2];
    return symbols;
  endfunction

  initial begin
    string path;
    lane = -1;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") lane = path.getc(i + 6) - "0";
    end
    if (lane < 0 || lane > 3) $error("latency probe at %s: no lane index in the path", path);
    edges = 0;
    first_read = -1;
    first_launch = -1;
    checked = 0;
    data_words = 0;
    misses = 0;
  end

  always @(posedge lane_clk) edges++;

  // Both registers are sampled half a lane cycle after the edge that loads
  // them. The first word that is not idle is the first word read after the
  // start, and every later word must follow it at the same distance.
  always @(negedge lane_clk) begin
    logic [15:0] symbols;
    symbols = ser_symbols(ser_data);
    read_words[edges] = fifo_symbols;
    if (read_words.exists(edges - HISTORY)) read_words.delete(edges - HISTORY);

    if (first_read < 0 && !$isunknown(fifo_symbols) && fifo_symbols != 16'd0) first_read = edges;

    if (first_launch < 0 && !$isunknown(symbols) && symbols != 16'd0) begin
      first_launch = edges;
      if (first_read < 0) $error("lane %0d: a word on ser_data at edge %0d before any word was read", lane, edges);
      else begin
        latency = first_launch - first_read;
        $display("FIGURE fifo_read_lane%0d_edge %0d", lane, first_read);
        $display("FIGURE fifo_to_ser_lane%0d_cycles %0d", lane, latency);
      end
    end

    if (first_launch >= 0 && first_read >= 0) begin
      checked++;
      if (symbols != 16'd0) data_words++;
      if (!read_words.exists(edges - latency) || symbols !== read_words[edges - latency]) begin
        misses++;
        if (misses <= REPORTED_MISSES)
          $error("lane %0d: ser_data symbols %h at edge %0d, but the FIFO read %h at edge %0d", lane, symbols, edges,
                 read_words.exists(edges - latency) ? read_words[edges - latency] : 16'hxxxx, edges - latency);
      end
    end
  end

  final begin
    $display("FIGURE fifo_to_ser_lane%0d_words %0d", lane, checked);
    $display("FIGURE fifo_to_ser_lane%0d_data_words %0d", lane, data_words);
    $display("FIGURE fifo_to_ser_lane%0d_misses %0d", lane, misses);
  end

endmodule

// The netlist keeps the register names, and each scan flop drives only its
// inverted output.
bind edc_lane fifo_read_probe latency_probe (
  .lane_clk     (lane_clk),
`ifdef LATENCY_NETLIST
  .fifo_symbols (~{\u_fifo.out_data[15]$_DFFE_PP_ .QN, \u_fifo.out_data[14]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[13]$_DFFE_PP_ .QN, \u_fifo.out_data[12]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[11]$_DFFE_PP_ .QN, \u_fifo.out_data[10]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[9]$_DFFE_PP_ .QN, \u_fifo.out_data[8]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[7]$_DFFE_PP_ .QN, \u_fifo.out_data[6]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[5]$_DFFE_PP_ .QN, \u_fifo.out_data[4]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[3]$_DFFE_PP_ .QN, \u_fifo.out_data[2]$_DFFE_PP_ .QN,
                   \u_fifo.out_data[1]$_DFFE_PP_ .QN, \u_fifo.out_data[0]$_DFFE_PP_ .QN}),
`else
  .fifo_symbols (u_fifo.out_data[15:0]),
`endif
  .ser_data     (ser_data)
);
