module edc_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import edc_lane_model_pkg::*;

  // DUT PORTS
  logic        core_clk;
  logic        wr_rst_n;
  logic        wr_valid;
  logic [15:0] wr_symbols;
  logic        wr_cfg_valid;
  logic [7:0]  wr_cfg_addr;
  logic [23:0] wr_cfg_data;
  logic        wr_ready;
  logic        stat_overflow;
  logic        stat_underflow;
  logic        stat_table_drop;
  logic        lane_clk;
  logic        lane_rst_n;
  logic [79:0] ser_data;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  edc_lane dut (
    .core_clk        (core_clk),
    .wr_rst_n        (wr_rst_n),
    .wr_valid        (wr_valid),
    .wr_symbols      (wr_symbols),
    .wr_cfg_valid    (wr_cfg_valid),
    .wr_cfg_addr     (wr_cfg_addr),
    .wr_cfg_data     (wr_cfg_data),
    .wr_ready        (wr_ready),
    .stat_overflow   (stat_overflow),
    .stat_underflow  (stat_underflow),
    .stat_table_drop (stat_table_drop),
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .ser_data        (ser_data),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SPECIFIED FIGURES
  localparam int PRIME_LEVEL = 6;          // words seen by the read side before it starts
  localparam int FIFO_DEPTH = 16;
  localparam int LATENCY = 10;             // lane edges from the read edge to ser_data
  localparam int RESET_CYCLES = 8;
  localparam int READY_RISE_CYCLES = 8;
  localparam int FLAG_CLEAR_CYCLES = 10;
  localparam int IDLE_AFTER_RESET_EDGES = 5;
  localparam int RESTART_CYCLES = 9;       // restart window after a FIFO error, in cycles of each clock
  localparam int SYNC_EDGES = 2;           // core edges at which a falling lane_rst_n cannot yet reach the write half
  localparam int SCAN_PERIOD_PS = 10_000;

  // Bounds that the specification leaves open, chosen with margin
  localparam int LANE_SYNC_DELAY = 3;      // core edges for lane_rst_n to reach the write half
  localparam int READY_LOW_AFTER_RELEASE = 2;
  localparam int OVERFLOW_FLAG_CYCLES = 3;
  localparam int UNDERFLOW_FLAG_CYCLES = 6;
  localparam int DROP_FLAG_CYCLES = 20;    // from the read edge, through the table stage
  localparam int ERROR_DRAIN_EDGES = 25;
  localparam int RESYNC_WORDS = 80;
  localparam int SNAPSHOT_READS = 8;
  localparam int MAX_ERRORS = 20;
  localparam int HELD_AFTER_WORDS = 14;
  localparam int CORE_STOP_EDGES = 2;
  localparam int CORE_STOP_CYCLES = 12;
  localparam int LANE_STOP_CYCLES = 8;     // longest lane clock stop after an underflow, in core cycles
  localparam int STOP_GAP_CYCLES = 20;      // ends at the underflow that it causes
  localparam int UNDERFLOW_KEEP_EDGE = 6;    // core edge after an underflow from which offered words are kept
  localparam int UNDERFLOW_PRIME_EDGES = 4;  // fewest lane edges after an underflow before the read side can prime
  localparam int HANDSHAKE_CORE_EDGES = 4;  // fewest core edges in which a restart handshake can end
  localparam int HANDSHAKE_LANE_EDGES = 2;  // fewest lane edges, the echo's crossing
  localparam int SEQUENCE_CORE_STOP_CYCLES = 30;
  localparam int UNIQUE_SYMBOL_DRAWS = 1024; // past the longest queue of offered words and a restart's

  localparam int OVERFLOW = 0;
  localparam int UNDERFLOW = 1;
  localparam int TABLE_DROP = 2;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // CANDIDATE MODELS
  // A reset or a FIFO restart can leave more than one legal lane state (a table write
  // caught by the reset, or settings kept or cleared by a restart). Each legal state
  // has its own model, and every checked word removes the models that disagree.
  class candidate_set;
    edc_lane_model models[$];
    bit alive[$];

    function void add(edc_lane_model model);
      models.push_back(model);
      alive.push_back(1);
    endfunction

    function int alive_count();
      int count = 0;
      foreach (alive[i]) count += alive[i];
      return count;
    endfunction

    function candidate_set clone();
      candidate_set twin = new();
      foreach (models[i])
        if (alive[i]) twin.add(models[i].copy());
      return twin;
    endfunction
  endclass

  class expected_word;
    int entry_index;
    candidate_set set;
    bit [79:0] words[$];
    bit known[$];
    bit [7:0] widths[$];
  endclass

  // RUN SETTINGS
  string test_name;
  int seed;
  longint period_ps;
  bit started = 1'b0;
  int error_count;
  int words_checked;
  int words_accepted;
  bit fifo_errors_allowed;

  // CLOCK STATE
  longint lane_next_ps;
  longint lane_last_rise_ps;
  longint lane_drift_ps;
  longint lane_jump_ps;
  bit lane_hold;
  bit core_hold;
  longint lane_resume_ps;                  // first lane edge after a hold, from its release
  bit scan_phase;
  int core_index;
  int lane_index;
  longint core_time[int];
  longint lane_time[int];

  // WRITE SIDE
  typedef enum {ACCEPT_EPOCH, ACCEPT_PENDING, ACCEPT_LOST} accept_mode_t;
  accept_mode_t accept_mode;
  entry_t tx_queue[$];
  int gap_cycles;
  bit ready_before;
  int rsync1;
  int rsync2;
  bit input_valid;
  entry_t input_entry;
  int symbols_drawn;
  int symbol_draw[bit [15:0]];             // draw that last gave each symbol pattern

  // READ SIDE
  // The pointer synchronizers have two stages, wsync1 and wsync2 here
  typedef enum {STOPPED, PRIMING, RUNNING, WAIT_RESYNC} read_state_t;
  read_state_t read_state;
  entry_t epoch_entry[$];
  longint epoch_time[$];
  longint read_time[$];
  int rptr;
  int wsync1;
  int wsync2;
  int prime_index;
  bit latency_pending;
  int scheduled_entries;
  candidate_set models;
  candidate_set snapshots[$];
  int snapshot_entry[$];
  expected_word schedule[int];

  // RESETS AND RESTARTS
  entry_t pending_entry[$];
  longint pending_time[$];
  entry_t lost_entry[$];
  candidate_set reset_base;
  entry_t reset_sequence[$];
  candidate_set restart_models;
  longint restart_ps;
  int restart_lane_index;
  int restart_core_index;
  int restarts_resynced;
  int restarts_kept_settings;
  int restarts_cleared_settings;
  bit drain_active;
  bit drain_any;
  candidate_set restart_set;
  candidate_set reset_set;
  int drain_deadline;
  expected_word drain_schedule[int];
  entry_t drain_tail[$];
  int stream_previous_index;
  int stream_previous_e7;
  bit in_reset;
  int resets_done;

  // PORT EXPECTATIONS
  int ready_low_from;
  int ready_low_until;
  int ready_high_from;
  int ready_free_until;
  int read_release_edge;
  longint flag_allowed[3];
  longint flag_due[3];
  bit flag_seen[3];
  int flag_quiet_until[3];
  longint lane_fall_ps;
  int ready_hold_edges;

  // CLOCK CHANGES AT A FIFO ERROR
  longint error_drift_ps;                  // lane drift from a predicted overflow on
  int error_drift_edges;
  int error_drift_until;
  int overflows_predicted;
  bit writes_held;
  bit release_at_error;
  int core_stop_edges;                     // core edges after a predicted underflow before the core clock stops
  int core_stop_countdown;
  int lane_stop_cycles;                    // core edges after a predicted underflow with the lane clock stopped
  int lane_stop_countdown;
  int gap_at_written;                      // pointer value, modulo 32, at which the next gap starts
  int underflows_predicted;
  bit core_after_lane_stop;                // the core clock stops as the lane clock's stop ends
  longint core_stop_from_ps;
  int core_stop_core_edge;
  int core_stop_lane_edge;
  int core_resume_edge;                    // first core edge after the last core clock stop
  longint underflow_unexplained_ps;        // stat_underflow seen rising during a restart, not yet predicted
  longint overflow_in_restart_ps;          // stat_overflow seen rising during a restart
  bit restart_from_underflow;
  int restart_kept;                        // words kept by the write side in an underflow restart
  int restart_full_edge;                   // core edge at which those words could fill the FIFO, or -1

  // LATENCY
  int latency_measured[$];

  // HELPERS
  function automatic void finish_run();
    judge_restart();
    judge_reset();
    judge_unexplained_underflow();
    $display("FIGURE cycles %0d", core_index);
    $display("summary: test %s seed %0d, %0d words accepted, %0d words checked, %0d resets, %0d restarts",
             test_name, seed, words_accepted, words_checked, resets_done, restarts_resynced);
    if (restarts_resynced > 0)
      $display("summary: after a FIFO restart the lane kept its settings %0d times and cleared them %0d times",
               restarts_kept_settings, restarts_cleared_settings);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("edc_lane_tb: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0d ps (core edge %0d, lane edge %0d): %s", $time, core_index, lane_index, message);
    if (error_count >= MAX_ERRORS) finish_run();
  endfunction

  function automatic bit [15:0] symbols_of(logic [79:0] word);
    bit [15:0] symbols;
    for (int p = 0; p < 8; p++) symbols[2*p +: 2] = word[10*p + 8 +: 2];
    return symbols;
  endfunction

  function automatic bit is_table_write(entry_t entry);
    return entry[32] && entry[31:24] >= ADDR_TABLE && entry[31:24] < ADDR_TABLE + 64;
  endfunction

  // A word after a restart is found among the offered ones by its symbols, so no symbols repeat
  // within UNIQUE_SYMBOL_DRAWS words drawn
  function automatic bit [15:0] random_symbols();
    bit [15:0] symbols;
    do begin
      symbols = 16'($urandom);
      if (symbols == 16'h0000) symbols = 16'h0001;
    end while (symbol_draw.exists(symbols) && symbols_drawn - symbol_draw[symbols] < UNIQUE_SYMBOL_DRAWS);
    symbol_draw[symbols] = symbols_drawn;
    symbols_drawn++;
    return symbols;
  endfunction

  function automatic entry_t filler();
    return pack_entry(random_symbols(), 1'b0, 8'($urandom), 24'($urandom));
  endfunction

  function automatic entry_t config_word(bit [7:0] addr, bit [23:0] data);
    return pack_entry(random_symbols(), 1'b1, addr, data);
  endfunction

  function automatic int accepts_before(longint t);
    int count = epoch_time.size();
    while (count > 0 && epoch_time[count - 1] >= t) count--;
    return count;
  endfunction

  function automatic int reads_before(longint t);
    int count = read_time.size();
    while (count > 0 && read_time[count - 1] >= t) count--;
    return count;
  endfunction

  function automatic int lane_edges_before(longint t);
    int edge_index = lane_index;
    while (edge_index > 0 && lane_time[edge_index] >= t) edge_index--;
    return edge_index;
  endfunction

  function automatic longint clear_of_core(longint t);
    longint distance;
    for (int step = 0; step < 1000; step++) begin
      distance = (t - period_ps / 2) % period_ps;
      if (distance < 0) distance += period_ps;
      if (distance > 3 && distance < period_ps - 3) break;
      t += 7;
    end
    return t;
  endfunction

  // CLOCKS
  initial begin : core_clock
    core_clk = 1'b0;
    wait (started);
    forever begin
      #(period_ps / 2);
      while (core_hold) #(period_ps);
      core_clk = 1'b1;
      #(period_ps - period_ps / 2);
      core_clk = 1'b0;
    end
  end

  initial begin : lane_clock
    lane_clk = 1'b0;
    wait (started);
    forever begin
      if (lane_next_ps > $time) #(lane_next_ps - $time);
      if (lane_hold) begin
        wait (!lane_hold);
        lane_next_ps = clear_of_core($time + lane_resume_ps);
      end else begin
        lane_clk = 1'b1;
        lane_last_rise_ps = $time;
        #((period_ps + lane_drift_ps) / 2);
        lane_clk = 1'b0;
        lane_next_ps = lane_last_rise_ps + period_ps + lane_drift_ps + lane_jump_ps;

        // Keep the low phase to a quarter cycle at least. A drift that ends inside a slowed
        // cycle can leave none, and a pulse of zero width is an edge to some processes and
        // not to others, so the bench and the lane would count lane edges apart.
        if (lane_next_ps < longint'($time) + period_ps / 4) lane_next_ps = longint'($time) + period_ps / 4;
        lane_next_ps = clear_of_core(lane_next_ps);
        lane_jump_ps = 0;
      end
    end
  end

  initial begin : core_monitor
    wait (started);
    forever begin
      @(posedge core_clk);
      core_index++;
      core_time[core_index] = $time;
      #1;
      if (!scan_phase) core_step();
    end
  end

  initial begin : lane_monitor
    wait (started);
    forever begin
      @(posedge lane_clk);
      lane_index++;
      lane_time[lane_index] = $time;
      #1;
      if (!scan_phase) lane_step();
    end
  end

  initial begin : watchdog
    wait (started);
    #(longint'(400_000) * period_ps);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // WRITE SIDE, ONE STEP PER CORE EDGE
  // An accepted word is registered at the pins and reaches the FIFO, and the write
  // pointer, one core edge after the edge that accepted it.
  function automatic void take_word(entry_t entry, longint t);
    case (accept_mode)
      ACCEPT_EPOCH: begin
        if (epoch_entry.size() - rsync2 >= FIFO_DEPTH) begin
          lost_entry.push_back(entry);
          overflow_event(t);
        end else begin
          epoch_entry.push_back(entry);
          epoch_time.push_back(t);
        end
      end
      ACCEPT_PENDING: begin
        pending_entry.push_back(entry);
        pending_time.push_back(t);

        // Until the read side primes again, the write side counts only the words written since
        // its own restart, so 16 of them must be in the FIFO before an overflow. Before the read
        // side can prime after an underflow, the count is exact and the overflow starts a restart.
        if (pending_entry.size() == FIFO_DEPTH + 1 && t < flag_allowed[OVERFLOW]) flag_allowed[OVERFLOW] = t;
        if (restart_from_underflow && core_time.exists(restart_core_index + UNDERFLOW_KEEP_EDGE + 1) &&
            t >= core_time[restart_core_index + UNDERFLOW_KEEP_EDGE + 1]) begin
          restart_kept++;
          if (restart_kept == FIFO_DEPTH + 1) restart_full_edge = core_index;
          if (restart_kept == FIFO_DEPTH + 1 && lane_edges_before(core_time[core_index - 2]) < restart_lane_index + UNDERFLOW_PRIME_EDGES) begin
            $display("info: overflow predicted at core edge %0d, inside the underflow restart", core_index);
            overflows_predicted++;
            flag_event(OVERFLOW, t, OVERFLOW_FLAG_CYCLES * period_ps);
            pending_entry.delete();
            pending_time.delete();
            restart_ps = t;
            restart_core_index = core_index;
            restart_lane_index = lane_index;
            restart_from_underflow = 0;
            restart_full_edge = -1;
          end
        end
        // Enough words to prime, then none until the lane clock is back at its rate, so that
        // the FIFO cannot fill again before the first word leaves
        if (error_drift_until > 0 && pending_entry.size() == HELD_AFTER_WORDS) writes_held = 1;
        if (pending_entry.size() == RESYNC_WORDS)
          fail($sformatf("no word came out after the FIFO restart at %0d ps", restart_ps));
      end
      default: lost_entry.push_back(entry);
    endcase
  endfunction

  function automatic void drive(bit accepted);
    entry_t next;

    if (gap_cycles > 0 || writes_held) begin
      if (gap_cycles > 0) gap_cycles--;
      wr_valid = 1'b0;

      // The sign-off command's plain Verilator build copies a function call into each part of a
      // concatenated target and its coverage build does not, so the two would draw different
      // random numbers from here on. The word is taken into a variable first.
      next = filler();
      {wr_symbols, wr_cfg_valid, wr_cfg_addr, wr_cfg_data} = next;
      wr_cfg_valid = 1'($urandom);
      return;
    end

    // An offered word stays on the port until it is accepted
    if (wr_valid === 1'b1 && !accepted) return;

    if (tx_queue.size() > 0) next = tx_queue.pop_front();
    else next = filler();
    wr_valid = 1'b1;
    {wr_symbols, wr_cfg_valid, wr_cfg_addr, wr_cfg_data} = next;
  endfunction

  function automatic void check_ready();
    bit must_low;
    bit must_high;

    // A falling lane_rst_n passes a two-stage synchronizer before it reaches the write half
    if (ready_hold_edges > 0 && core_time[core_index] >= lane_fall_ps) begin
      ready_hold_edges--;
      if (wr_ready !== 1'b1)
        fail($sformatf("wr_ready is %b %0d ps after lane_rst_n fell, before the reset can pass its synchronizer",
                       wr_ready, core_time[core_index] - lane_fall_ps));
    end

    if (core_index <= ready_free_until) return;
    must_low = (in_reset && core_index >= ready_low_from) || (!in_reset && core_index <= ready_low_until);
    must_high = !in_reset && core_index >= ready_high_from;
    if (must_low && wr_ready !== 1'b0)
      fail($sformatf("wr_ready is %b while the lane is in reset", wr_ready));
    if (must_high && wr_ready !== 1'b1)
      fail($sformatf("wr_ready is %b, expected high", wr_ready));
  endfunction

  function automatic void check_flag(int flag, logic value, longint t);
    string name;
    name = (flag == OVERFLOW) ? "stat_overflow" : (flag == UNDERFLOW) ? "stat_underflow" : "stat_table_drop";
    if (core_index < flag_quiet_until[flag]) return;
    if (value === 1'b1) begin
      // The bench learns of an underflow after a restart only from the first word out, so a rise
      // before then is judged when the reads are replayed
      if (!flag_seen[flag] && t < flag_allowed[flag]) begin
        if (flag == UNDERFLOW && read_state == WAIT_RESYNC) underflow_unexplained_ps = t;
        else fail($sformatf("%s set without cause", name));
      end
      if (!flag_seen[flag] && flag == OVERFLOW && accept_mode == ACCEPT_PENDING) overflow_in_restart_ps = t;
      flag_seen[flag] = 1;
    end else if (value === 1'b0) begin
      if (flag_seen[flag]) fail($sformatf("%s cleared without a reset", name));
      else if (t >= flag_due[flag]) fail($sformatf("%s not set in time", name));
    end else begin
      fail($sformatf("%s is unknown", name));
    end
  endfunction

  function automatic void flag_event(int flag, longint t, longint window);
    if (t < flag_allowed[flag]) flag_allowed[flag] = t;
    if (t + window < flag_due[flag]) flag_due[flag] = t + window;
  endfunction

  function automatic void core_step();
    longint t;
    entry_t offered;
    bit accepted;

    t = core_time[core_index];
    offered = {wr_symbols, wr_cfg_valid, wr_cfg_addr, wr_cfg_data};
    accepted = (wr_valid === 1'b1) && ready_before;
    if (input_valid) take_word(input_entry, t);
    input_valid = accepted;
    input_entry = offered;
    if (accepted) words_accepted++;

    rsync2 = rsync1;
    rsync1 = reads_before(t);

    check_ready();
    check_flag(OVERFLOW, stat_overflow, t);
    check_flag(UNDERFLOW, stat_underflow, t);
    check_flag(TABLE_DROP, stat_table_drop, t);

    ready_before = (wr_ready === 1'b1);
    if (gap_at_written >= 0 && accept_mode == ACCEPT_EPOCH && read_state == RUNNING &&
        (epoch_entry.size() + int'(input_valid)) % 32 == gap_at_written) begin
      gap_cycles = STOP_GAP_CYCLES;
      gap_at_written = -1;
    end
    drive(accepted);

    if (lane_stop_countdown > 0) begin
      lane_stop_countdown--;
      if (lane_stop_countdown == 0) begin
        if (core_after_lane_stop) stop_core();
        lane_hold = 0;
      end
    end

    if (core_stop_countdown > 0) begin
      core_stop_countdown--;
      if (core_stop_countdown == 0) stop_core();
    end
  endfunction

  function automatic void stop_core();
    core_hold = 1;
    core_stop_from_ps = $time;
    core_stop_core_edge = core_index;
    core_stop_lane_edge = lane_index;
    core_resume_edge = -1;
  endfunction

  // READ SIDE, ONE STEP PER LANE EDGE
  function automatic void do_read(int index, longint t);
    entry_t entry;
    expected_word expected;
    bit [79:0] word;
    bit produced;
    bit dropped;

    if (rptr >= epoch_entry.size()) begin
      fail("read side predicted a read of a word that was never written");
      read_state = STOPPED;
      return;
    end
    entry = epoch_entry[rptr];

    snapshots.push_back(models.clone());
    snapshot_entry.push_back(rptr);
    if (snapshots.size() > SNAPSHOT_READS) begin
      void'(snapshots.pop_front());
      void'(snapshot_entry.pop_front());
    end

    expected = new();
    expected.entry_index = rptr - 1;
    expected.set = models;
    produced = 0;
    dropped = 0;
    foreach (models.models[i]) begin
      word = IDLE_WORD;
      if (models.alive[i]) begin
        produced = models.models[i].push(entry, word);
        dropped |= models.models[i].table_drop_event;
      end
      expected.words.push_back(word);
      expected.known.push_back(models.models[i].word_known);
      expected.widths.push_back(models.models[i].word_width);
    end
    if (produced) begin
      schedule[index + LATENCY - 1] = expected;
      scheduled_entries++;
    end
    if (dropped) flag_event(TABLE_DROP, t, DROP_FLAG_CYCLES * period_ps);

    read_time.push_back(t);
    rptr++;
  endfunction

  // The restart models alternate between kept and cleared settings
  function automatic void judge_restart();
    int kept = 0;
    int cleared = 0;
    if (restart_set == null) return;
    foreach (restart_set.alive[i]) begin
      if (restart_set.alive[i] && i % 2 == 0) kept++;
      if (restart_set.alive[i] && i % 2 == 1) cleared++;
    end
    if (kept > 0 && cleared == 0) restarts_kept_settings++;
    if (cleared > 0 && kept == 0) restarts_cleared_settings++;
    restart_set = null;
  endfunction

  // Candidate 0 after a reset has none of the caught table writes, the last one has all
  function automatic void judge_reset();
    int first = -1;
    if (reset_set == null) return;
    foreach (reset_set.alive[i]) if (reset_set.alive[i] && first < 0) first = i;
    if (reset_set.models.size() > 1)
      $display("info: reset caught %0d table writes in flight, %0d applied (%0d states still possible)",
               reset_set.models.size() - 1, first, reset_set.alive_count());
    reset_set = null;
  endfunction

  // The lane step finds an underflow before it checks its own edge, so that edge joins the drain
  function automatic void start_drain(int deadline, int first_index);
    judge_restart();
    judge_reset();
    foreach (schedule[index])
      if (index >= first_index) drain_schedule[index] = schedule[index];
    schedule.delete();
    drain_tail.delete();
    for (int i = scheduled_entries; i < epoch_entry.size(); i++) drain_tail.push_back(epoch_entry[i]);
    drain_active = 1;
    drain_deadline = deadline;
  endfunction

  function automatic void fifo_error(longint t, int first_index, int lane_edge, int core_edge);
    if (!fifo_errors_allowed) fail("the read and write rules of the FIFO give an error here");
    start_drain(lane_edge + ERROR_DRAIN_EDGES, first_index);

    restart_models = new();
    foreach (models.models[i]) begin
      if (models.alive[i]) begin
        edc_lane_model kept;
        edc_lane_model cleared;
        kept = models.models[i].copy();
        kept.restart();
        cleared = models.models[i].copy();
        cleared.reset();
        restart_models.add(kept);
        restart_models.add(cleared);
      end
    end

    read_state = WAIT_RESYNC;
    accept_mode = ACCEPT_PENDING;
    restart_kept = 0;
    restart_full_edge = -1;
    pending_entry.delete();
    pending_time.delete();
    restart_ps = t;
    restart_lane_index = lane_edge;
    restart_core_index = core_edge;
    if (!in_reset) begin
      ready_free_until = core_index + RESTART_CYCLES;
      if (ready_high_from < core_index + RESTART_CYCLES + 1) ready_high_from = core_index + RESTART_CYCLES + 1;
    end
  endfunction

  function automatic void overflow_event(longint t);
    $display("info: overflow predicted at core edge %0d", core_index);
    overflows_predicted++;
    if (error_drift_edges > 0) begin
      lane_drift_ps = error_drift_ps;
      error_drift_until = lane_index + error_drift_edges;
    end
    if (release_at_error) begin
      lane_hold = 0;
      release_at_error = 0;
    end
    flag_event(OVERFLOW, t, OVERFLOW_FLAG_CYCLES * period_ps);
    fifo_error(t, lane_index + 1, lane_index, core_index);
    restart_from_underflow = 0;
  endfunction

  function automatic void underflow_event(longint t);
    $display("info: underflow predicted at lane edge %0d", lane_index);
    underflows_predicted++;
    flag_event(UNDERFLOW, t, UNDERFLOW_FLAG_CYCLES * period_ps);
    fifo_error(t, lane_index, lane_index, core_index);
    restart_from_underflow = 1;
    if (core_stop_edges > 0) core_stop_countdown = core_stop_edges;
    if (lane_stop_cycles > 0) begin
      gap_cycles = 0;
      lane_hold = 1;
      lane_stop_countdown = lane_stop_cycles;
    end
  endfunction

  // An underflow found when the reads after a restart are replayed. The words written since
  // that edge were offered during the new restart.
  function automatic void underflow_at(int edge_index);
    longint t;
    int core_edge;

    t = lane_time[edge_index];
    core_edge = core_index;
    while (core_edge > 0 && core_time[core_edge] > t) core_edge--;
    $display("info: underflow predicted at lane edge %0d, %0d reads after the restart", edge_index, rptr);
    flag_event(UNDERFLOW, t, UNDERFLOW_FLAG_CYCLES * period_ps);
    if (underflow_unexplained_ps >= 0) begin
      if (underflow_unexplained_ps < t || underflow_unexplained_ps > t + UNDERFLOW_FLAG_CYCLES * period_ps)
        fail($sformatf("stat_underflow rose at %0d ps, the underflow after the restart is at %0d ps",
                       underflow_unexplained_ps, t));
      underflow_unexplained_ps = -1;
    end
    fifo_error(t, edge_index, edge_index, core_edge);
    restart_from_underflow = 1;
    foreach (epoch_entry[i]) begin
      if (epoch_time[i] > t) begin
        pending_entry.push_back(epoch_entry[i]);
        pending_time.push_back(epoch_time[i]);
      end
    end
  endfunction

  // An overflow found when the writes after a restart are replayed. The word that met a full FIFO
  // is lost, and those written after it were offered during the new restart.
  function automatic void overflow_at(int word_index, int core_edge);
    longint t;
    int lane_edge;
    entry_t later_entry[$];
    longint later_time[$];

    t = epoch_time[word_index];
    lane_edge = lane_index;
    while (lane_edge > 0 && lane_time[lane_edge] > t) lane_edge--;
    $display("info: overflow predicted at core edge %0d, %0d words after the restart", core_edge, word_index);
    overflows_predicted++;
    for (int i = word_index + 1; i < epoch_entry.size(); i++) begin
      later_entry.push_back(epoch_entry[i]);
      later_time.push_back(epoch_time[i]);
    end
    lost_entry.push_back(epoch_entry[word_index]);
    while (epoch_entry.size() > word_index) begin
      void'(epoch_entry.pop_back());
      void'(epoch_time.pop_back());
    end
    flag_event(OVERFLOW, t, OVERFLOW_FLAG_CYCLES * period_ps);
    if (overflow_in_restart_ps >= 0 && overflow_in_restart_ps < t)
      fail($sformatf("stat_overflow rose at %0d ps, the overflow after the restart is at %0d ps", overflow_in_restart_ps, t));
    overflow_in_restart_ps = -1;
    fifo_error(t, lane_edge + 1, lane_edge, core_edge);
    restart_from_underflow = 0;
    pending_entry = later_entry;
    pending_time = later_time;
  endfunction

  // Each write since the first kept word, up to a time, against the reads seen through the
  // write side's synchronizer. Returns 0 at an overflow.
  function automatic bit judge_writes(inout int next_write, input longint before_ps);
    int core_edge;
    while (next_write < epoch_entry.size() && epoch_time[next_write] < before_ps) begin
      core_edge = core_index;
      while (core_edge > 2 && core_time[core_edge] > epoch_time[next_write]) core_edge--;
      if (next_write - reads_before(core_time[core_edge - 2]) >= FIFO_DEPTH) begin
        overflow_at(next_write, core_edge);
        return 0;
      end
      next_write++;
    end
    return 1;
  endfunction

  function automatic void judge_unexplained_underflow();
    if (underflow_unexplained_ps < 0) return;
    fail($sformatf("stat_underflow set at %0d ps during a restart, with no underflow after it", underflow_unexplained_ps));
    underflow_unexplained_ps = -1;
  endfunction

  // The first word after a restart names the first entry that the FIFO kept. From it the
  // priming edge is checked against the rule and the exact schedule is rebuilt.
  function automatic void resync(logic [79:0] ser);
    int first = -1;
    int match_count = 0;
    int rule_edge = -1;
    int end_edge;
    int next_write;
    longint window_end;

    prime_index = lane_index - LATENCY;
    foreach (pending_entry[i]) begin
      if (pending_entry[i][48:33] == symbols_of(ser)) begin
        match_count++;
        if (first < 0) first = i;
      end
    end

    // The word is named by its symbols alone, so a second offered word with the same symbols
    // leaves the first kept entry unknown
    if (match_count > 1)
      fail($sformatf("bench error: %0d words offered after the FIFO error have the symbols %h",
                     match_count, symbols_of(ser)));
    if (first < 0) begin
      fail($sformatf("word %h after the FIFO restart was not offered after the error", ser));
      read_state = STOPPED;
      return;
    end
    // The restart ends within RESTART_CYCLES of each clock, so a slowed or stopped lane clock delays it
    window_end = restart_ps + RESTART_CYCLES * period_ps;
    if (core_time.exists(restart_core_index + RESTART_CYCLES) && core_time[restart_core_index + RESTART_CYCLES] > window_end)
      window_end = core_time[restart_core_index + RESTART_CYCLES];
    if (lane_time.exists(restart_lane_index + RESTART_CYCLES) && lane_time[restart_lane_index + RESTART_CYCLES] > window_end)
      window_end = lane_time[restart_lane_index + RESTART_CYCLES];

    // A lane clock stopped at the error holds the restart, so the window counts core edges from
    // the first lane edge after it
    if (lane_time.exists(restart_lane_index + 1) && lane_time[restart_lane_index + 1] - restart_ps > period_ps) begin
      int resume_core_edge;
      resume_core_edge = core_index;
      while (resume_core_edge > 0 && core_time[resume_core_edge] > lane_time[restart_lane_index + 1]) resume_core_edge--;
      if (core_time.exists(resume_core_edge + RESTART_CYCLES) && core_time[resume_core_edge + RESTART_CYCLES] > window_end)
        window_end = core_time[resume_core_edge + RESTART_CYCLES];
      if (!core_time.exists(resume_core_edge + RESTART_CYCLES)) window_end = $time;
    end

    // The write side may have filled the FIFO before the read side primed, and that overflow's own
    // restart then ends within the window counted from that edge
    if (restart_full_edge >= 0) begin
      int full_lane_edge;
      full_lane_edge = lane_edges_before(core_time[restart_full_edge]);
      if (core_time.exists(restart_full_edge + RESTART_CYCLES)) begin
        if (core_time[restart_full_edge + RESTART_CYCLES] > window_end) window_end = core_time[restart_full_edge + RESTART_CYCLES];
      end else begin
        window_end = $time;
      end
      if (lane_time.exists(full_lane_edge + RESTART_CYCLES) && lane_time[full_lane_edge + RESTART_CYCLES] > window_end)
        window_end = lane_time[full_lane_edge + RESTART_CYCLES];
    end

    // A core clock stop that began before the handshake could end holds the restart, and keeps the
    // read side idle, until the core clock runs again. The window then restarts from that edge.
    if (core_stop_from_ps > restart_ps && (core_stop_core_edge - restart_core_index < HANDSHAKE_CORE_EDGES ||
                                           core_stop_lane_edge - restart_lane_index < HANDSHAKE_LANE_EDGES)) begin
      int resume_lane_edge;
      if (core_resume_edge < 0 || !core_time.exists(core_resume_edge) || lane_time[prime_index] <= core_time[core_resume_edge])
        fail($sformatf("read side primed at lane edge %0d while core_clk was stopped inside the restart handshake",
                       prime_index));
      if (core_resume_edge >= 0 && core_time.exists(core_resume_edge)) begin
        resume_lane_edge = lane_index;
        while (resume_lane_edge > 0 && lane_time[resume_lane_edge] > core_time[core_resume_edge]) resume_lane_edge--;
        if (core_time.exists(core_resume_edge + RESTART_CYCLES) && core_time[core_resume_edge + RESTART_CYCLES] > window_end)
          window_end = core_time[core_resume_edge + RESTART_CYCLES];
        if (!core_time.exists(core_resume_edge + RESTART_CYCLES)) window_end = $time;
        if (lane_time.exists(resume_lane_edge + RESTART_CYCLES) && lane_time[resume_lane_edge + RESTART_CYCLES] > window_end)
          window_end = lane_time[resume_lane_edge + RESTART_CYCLES];
      end
    end
    if (first > 0 && pending_time[first - 1] > window_end)
      fail($sformatf("a word offered %0d ps after the FIFO error was lost", pending_time[first - 1] - restart_ps));

    epoch_entry.delete();
    epoch_time.delete();
    for (int i = first; i < pending_entry.size(); i++) begin
      epoch_entry.push_back(pending_entry[i]);
      epoch_time.push_back(pending_time[i]);
    end
    pending_entry.delete();
    pending_time.delete();
    accept_mode = ACCEPT_EPOCH;

    for (int x = restart_lane_index + 1; x <= prime_index && rule_edge < 0; x++)
      if (accepts_before(lane_time[x - 2]) >= PRIME_LEVEL) rule_edge = x;
    if (rule_edge < 0 || prime_index < rule_edge)
      fail($sformatf("read side primed at lane edge %0d, before %0d words could be seen", prime_index, PRIME_LEVEL));
    end_edge = restart_lane_index + 1;
    while (lane_time.exists(end_edge) && lane_time[end_edge] < window_end) end_edge++;
    if (rule_edge >= 0 && prime_index > rule_edge && prime_index > end_edge)
      fail($sformatf("read side primed at lane edge %0d, the rule gives %0d and the restart ended by edge %0d",
                     prime_index, rule_edge, end_edge));
    $display("info: restart resynchronized, %0d offered words lost, primed %0d lane edges after the error (rule %0d)",
             first, prime_index - restart_lane_index, rule_edge - restart_lane_index);

    models = restart_models;
    restart_set = restart_models;
    snapshots.delete();
    snapshot_entry.delete();
    read_time.delete();
    rptr = 0;
    scheduled_entries = 0;
    read_state = RUNNING;
    stream_previous_index = -1;
    restarts_resynced++;

    // Replay the reads since priming and the writes since the first kept word in time order, and
    // judge an empty FIFO at each read and a full one at each write
    next_write = 0;
    for (int x = prime_index; x <= lane_index && read_state == RUNNING; x++) begin
      if (!judge_writes(next_write, lane_time[x])) break;
      if (x == prime_index) do_read(x, lane_time[x]);
      else if (accepts_before(lane_time[x - 2]) == rptr) underflow_at(x);
      else do_read(x, lane_time[x]);
    end
    if (read_state == RUNNING) void'(judge_writes(next_write, $time));
    judge_unexplained_underflow();

    // An overflow seen during the restart and not replayed must have come before the first kept word
    if (overflow_in_restart_ps >= 0 && epoch_time.size() > 0 && overflow_in_restart_ps >= epoch_time[0])
      fail($sformatf("stat_overflow rose at %0d ps during the restart, after the first kept word", overflow_in_restart_ps));
    overflow_in_restart_ps = -1;
    wsync1 = accepts_before(lane_time[lane_index]);
    wsync2 = accepts_before(lane_time[lane_index - 1]);
    rsync1 = reads_before(core_time[core_index]);
    rsync2 = reads_before(core_time[core_index - 1]);
  endfunction

  function automatic bit check_word(expected_word expected, logic [79:0] ser, bit exact);
    int match = -1;
    int e_before;
    int e_now;

    // A candidate that read a never-written table entry proves nothing, so it may not be the only match
    foreach (expected.words[i]) begin
      if (expected.set.alive[i] && expected.words[i] === ser) begin
        if (match < 0 || (expected.known[i] && !expected.known[match])) match = i;
      end
    end
    if (match >= 0 && !expected.known[match]) fail("bench error: a word read a table entry that was never written");
    if (match < 0) begin
      if (exact) begin
        foreach (expected.words[i]) begin
          if (expected.set.alive[i]) begin
            fail($sformatf("ser_data %h, expected %h (entry %0d, %0d candidate states)", ser,
                           expected.words[i], expected.entry_index, expected.set.alive_count()));
            break;
          end
        end
      end
      return 0;
    end
    foreach (expected.words[i])
      if (expected.words[i] !== ser) expected.set.alive[i] = 0;

    // Minimum pulse width, taken from the codes alone
    e_before = (stream_previous_index == lane_index - 1) ? stream_previous_e7 - 2048 : -2048;
    for (int p = 0; p < 8; p++) begin
      e_now = int'(ser[10*p +: 8]) - 128 + 256 * p;
      if (e_now - e_before < int'(expected.widths[match]))
        fail($sformatf("pulse of %0d units at position %0d, minimum %0d", e_now - e_before, p,
                       expected.widths[match]));
      e_before = e_now;
    end
    stream_previous_index = lane_index;
    stream_previous_e7 = e_before;
    words_checked++;
    return 1;
  endfunction

  function automatic void check_output();
    logic [79:0] ser;
    ser = ser_data;

    // Before the power-up reset has acted, any output is allowed
    if (drain_active && drain_any) begin
      if (lane_index < drain_deadline) return;
      drain_any = 0;
      drain_active = 0;
    end

    // Words already read from the FIFO may still come out after a reset or an error, in
    // their own slots. An idle word in a slot that was due, or after the last one, ends them.
    if (drain_active) begin
      if (lane_index >= drain_deadline && ser !== IDLE_WORD) begin
        fail($sformatf("ser_data %h is not idle after a reset or restart", ser));
        drain_active = 0;
      end else if (drain_schedule.exists(lane_index)) begin
        if (ser === IDLE_WORD) drain_active = 0;
        else if (!check_word(drain_schedule[lane_index], ser, 1)) drain_active = 0;
        drain_schedule.delete(lane_index);
        if (drain_active) return;
      end else if (ser === IDLE_WORD) begin
        if (drain_schedule.size() == 0) drain_active = 0;
        else return;
      end else if (drain_schedule.size() == 0 && drain_tail.size() > 0 && drain_tail[0][48:33] == symbols_of(ser)) begin
        void'(drain_tail.pop_front());
        return;
      end else begin
        fail($sformatf("ser_data %h is neither idle nor the next word before the reset or error", ser));
        drain_active = 0;
      end
      if (!drain_active) begin
        drain_schedule.delete();
        drain_tail.delete();
      end
    end

    if (latency_pending && read_state == RUNNING && ser !== IDLE_WORD) begin
      latency_pending = 0;
      latency_measured.push_back(lane_index - prime_index);
    end

    if (schedule.exists(lane_index)) begin
      void'(check_word(schedule[lane_index], ser, 1));
      schedule.delete(lane_index);
    end else if (read_state == WAIT_RESYNC && ser !== IDLE_WORD) begin
      if ($isunknown(ser)) fail($sformatf("ser_data %h is unknown", ser));
      else resync(ser);

      // An underflow in the replay moved this edge's word into the drain
      if (drain_active) begin
        check_output();
        return;
      end
      if (schedule.exists(lane_index)) begin
        void'(check_word(schedule[lane_index], ser, 1));
        schedule.delete(lane_index);
      end
    end else if (ser !== IDLE_WORD) begin
      fail($sformatf("ser_data %h where the idle word is expected", ser));
    end
  endfunction

  function automatic void lane_step();
    longint t;
    int visible;

    t = lane_time[lane_index];
    if (error_drift_until > 0 && lane_index >= error_drift_until) begin
      lane_drift_ps = 0;
      error_drift_until = 0;
      writes_held = 0;
    end

    // The read half leaves reset at the second lane edge after the release at the earliest,
    // and wr_ready needs two more core edges to see it
    if (lane_index == read_release_edge && !in_reset && ready_low_until < core_index + 1)
      ready_low_until = core_index + 1;

    if (read_state == PRIMING || read_state == RUNNING) begin
      visible = wsync2;
      wsync2 = wsync1;
      wsync1 = accepts_before(t);
      if (read_state == PRIMING) begin
        if (visible - rptr >= PRIME_LEVEL) begin
          prime_index = lane_index;
          read_state = RUNNING;
          do_read(lane_index, t);
        end
      end else if (visible == rptr) begin
        underflow_event(t);
      end else begin
        do_read(lane_index, t);
      end
    end
    check_output();
  endfunction

  // RESET BOOKKEEPING
  function automatic void reset_assert(bit write_side);
    resets_done++;
    if (in_reset) return;
    judge_unexplained_underflow();
    overflow_in_restart_ps = -1;
    in_reset = 1;
    start_drain(lane_index + IDLE_AFTER_RESET_EDGES, lane_index + 1);

    reset_sequence.delete();
    if (snapshots.size() > 0) begin
      reset_base = snapshots[0];
      for (int i = snapshot_entry[0]; i < epoch_entry.size(); i++) reset_sequence.push_back(epoch_entry[i]);
    end else begin
      reset_base = models.clone();
      for (int i = rptr; i < epoch_entry.size(); i++) reset_sequence.push_back(epoch_entry[i]);
    end
    if (read_state == WAIT_RESYNC) begin
      reset_base = models.clone();
      reset_sequence.delete();
    end

    read_state = STOPPED;
    accept_mode = ACCEPT_LOST;
    lost_entry.delete();
    pending_entry.delete();
    pending_time.delete();

    for (int flag = 0; flag < 3; flag++) begin
      flag_quiet_until[flag] = core_index + FLAG_CLEAR_CYCLES;
      flag_allowed[flag] = NEVER;
      flag_due[flag] = NEVER;
      flag_seen[flag] = 0;
    end
    ready_low_from = core_index + (write_side ? 1 : LANE_SYNC_DELAY);
  endfunction

  function automatic void reset_release();
    candidate_set fresh = new();

    // Every prefix of the table writes caught by the reset is a legal table state
    foreach (reset_base.models[i]) begin
      if (reset_base.alive[i]) begin
        edc_lane_model walker;
        edc_lane_model state;
        walker = reset_base.models[i].copy();
        state = walker.copy();
        state.reset();
        fresh.add(state);
        foreach (reset_sequence[k]) begin
          walker.apply_config(reset_sequence[k]);
          if (is_table_write(reset_sequence[k]) && !walker.table_drop_event) begin
            state = walker.copy();
            state.reset();
            fresh.add(state);
          end
        end
        foreach (lost_entry[k]) begin
          walker.apply_config(lost_entry[k]);
          if (is_table_write(lost_entry[k]) && !walker.table_drop_event) begin
            state = walker.copy();
            state.reset();
            fresh.add(state);
          end
        end
      end
    end
    models = fresh;
    reset_set = fresh;

    in_reset = 0;
    epoch_entry.delete();
    epoch_time.delete();
    read_time.delete();
    snapshots.delete();
    snapshot_entry.delete();
    rptr = 0;
    wsync1 = 0;
    wsync2 = 0;
    rsync1 = 0;
    rsync2 = 0;
    scheduled_entries = 0;
    latency_pending = 1;
    stream_previous_index = -1;
    read_state = PRIMING;
    accept_mode = ACCEPT_EPOCH;
    ready_low_until = core_index + READY_LOW_AFTER_RELEASE;
    ready_high_from = core_index + READY_RISE_CYCLES;
    read_release_edge = lane_index + 2;
  endfunction

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #2;
  endtask

  task automatic send(entry_t entry);
    tx_queue.push_back(entry);
  endtask

  task automatic send_config(bit [7:0] addr, bit [23:0] data);
    tx_queue.push_back(config_word(addr, data));
  endtask

  task automatic wait_queue(int level);
    while (tx_queue.size() > level) core_cycles(1);
  endtask

  task automatic send_fillers(int count);
    repeat (count) tx_queue.push_back(filler());
    wait_queue(4);
  endtask

  // An asynchronous edge is kept a few picoseconds away from every lane edge, and off every core
  // edge, at which the lane's synchronizer and the bench's read of wr_ready could each go either way
  task automatic clear_of_clocks();
    while ($time - lane_last_rise_ps < 4 || (lane_next_ps >= $time && lane_next_ps - $time < 4) ||
           (longint'($time) - period_ps / 2) % period_ps == 0) #3;
  endtask

  // Replace the word on the port, once wr_ready has fallen, by the first word to offer after the reset
  task automatic offer_first(entry_t entry);
    while (wr_ready !== 1'b0) core_cycles(1);
    tx_queue.delete();
    wr_valid = 1'b1;
    {wr_symbols, wr_cfg_valid, wr_cfg_addr, wr_cfg_data} = entry;
  endtask

  task automatic pulse_reset(bit write_side, bit lane_side, longint offset_ps, longint jump_ps, entry_t first);
    int core_start;
    int lane_start;

    core_cycles(1);
    if (write_side) begin
      reset_assert(1);
      wr_rst_n = 1'b0;
    end
    if (lane_side) begin
      #(offset_ps);
      clear_of_clocks();
      if (!write_side) begin
        reset_assert(0);
        lane_fall_ps = $time;
        ready_hold_edges = (wr_ready === 1'b1) ? SYNC_EDGES : 0;
      end
      lane_rst_n = 1'b0;
    end
    core_start = core_index;
    lane_start = lane_index;
    lane_jump_ps = jump_ps;
    offer_first(first);

    while (core_index < core_start + RESET_CYCLES || lane_index < lane_start + RESET_CYCLES) core_cycles(1);
    clear_of_clocks();
    reset_release();
    wr_rst_n = 1'b1;
    lane_rst_n = 1'b1;
  endtask

  // TABLES AND SETTINGS
  int table_value[64];

  function automatic int random_table(int spread);
    return $signed($urandom_range(2 * spread, 0)) - spread;
  endfunction

  task automatic load_table();
    for (int i = 0; i < 64; i++) send_config(ADDR_TABLE + i, 24'(table_value[i]));
    wait_queue(4);
  endtask

  task automatic load_settings(int width, int spread);
    send_config(ADDR_WIDTH, 24'(width));
    for (int k = 0; k < TAIL_DEPTH; k++) send_config(ADDR_A + k, 24'(random_table(spread)));
    for (int j = 0; j < TAIL_DEPTH * (TAIL_DEPTH + 1) / 2; j++) send_config(ADDR_B + j, 24'(random_table(spread)));
    wait_queue(4);
  endtask

  function automatic entry_t random_config();
    int pick = $urandom_range(99, 0);
    bit [7:0] addr;
    bit [23:0] data = 24'($urandom);
    if (pick < 15) addr = ADDR_WIDTH;
    else if (pick < 30) addr = ADDR_A + $urandom_range(TAIL_DEPTH - 1, 0);
    else if (pick < 50) addr = ADDR_B + $urandom_range(TAIL_DEPTH * (TAIL_DEPTH + 1) / 2 - 1, 0);
    else if (pick < 60) addr = ADDR_CTRL;
    else if (pick < 80) addr = ADDR_TABLE + $urandom_range(63, 0);
    else addr = 8'($urandom);
    if (pick < 15 && $urandom_range(3, 0) != 0) data[7:0] = 8'($urandom_range(40, 0));
    if (pick >= 60 && pick < 80 && $urandom_range(1, 0)) data[20:0] = 21'(random_table(20000));
    return config_word(addr, data);
  endfunction

  // TESTS
  task automatic test_workload();
    for (int i = 0; i < 64; i++) table_value[i] = ($urandom_range(7, 0) == 0) ? random_table(1 << 20) : random_table(12000);
    load_table();
    load_settings($urandom_range(30, 0), 400);
    send_config(ADDR_CTRL, 1);

    for (int n = 0; n < 3000; n++) begin
      if ($urandom_range(24, 0) == 0) send(random_config());
      else send(filler());
      if ($urandom_range(400, 0) == 0) begin
        send_config(ADDR_CTRL, 0);
        repeat (8) send_config(ADDR_TABLE + $urandom_range(63, 0), 24'(random_table(16000)));
        send_config(ADDR_CTRL, 1);
      end
      wait_queue(8);
    end
    send_fillers(40);
  endtask

  task automatic test_clock_phase();
    longint drift_steps[4] = '{8, -8, -8, 8};

    for (int i = 0; i < 64; i++) table_value[i] = random_table(8000);
    load_table();
    send_fillers(40);

    // Eight starting phases across one lane cycle
    for (int step = 0; step < 8; step++) begin
      pulse_reset(1, 1, 0, period_ps / 8 + $urandom_range(5, 0), config_word(ADDR_WIDTH, 24'($urandom_range(30, 0))));
      load_settings($urandom_range(30, 0), 300);
      send_config(ADDR_CTRL, 1);
      send_fillers(60);
    end

    // Drift of four lane cycles late, back, four early, and back
    pulse_reset(0, 1, $urandom_range(period_ps - 1, 0), $urandom_range(period_ps - 1, 0), filler());
    load_settings($urandom_range(30, 0), 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(20);
    foreach (drift_steps[s]) begin
      int lane_start;
      lane_start = lane_index;
      lane_drift_ps = drift_steps[s];
      while (lane_index < lane_start + 4 * period_ps / 8) begin
        send(($urandom_range(30, 0) == 0) ? random_config() : filler());
        wait_queue(4);
      end
      lane_drift_ps = 0;
    end
    send_fillers(40);
  endtask

  task automatic test_settings();
    int widths[6] = '{0, 255, 0, 128, 255, 1};
    for (int i = 0; i < 64; i++) table_value[i] = random_table(14000);
    load_table();
    load_settings(0, 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(20);

    // The change from W = 0 to W = 255 under a full pipeline
    foreach (widths[w]) begin
      send_config(ADDR_WIDTH, 24'(widths[w]));
      repeat (12) send(filler());
    end

    // Changes in consecutive words
    repeat (40) begin
      send_config(ADDR_WIDTH, 24'($urandom_range(255, 0)));
      send_config(ADDR_A + $urandom_range(TAIL_DEPTH - 1, 0), 24'(random_table(2048)));
      send_config(ADDR_CTRL, 24'($urandom_range(1, 0)));
      send_config(ADDR_B + $urandom_range(9, 0), 24'(random_table(2048)));
      send_config(ADDR_CTRL, 1);
      repeat ($urandom_range(6, 0)) send(filler());
      wait_queue(8);
    end

    // Random changes with varied spacing
    for (int n = 0; n < 1500; n++) begin
      if ($urandom_range(7, 0) == 0) send(random_config());
      else send(filler());
      wait_queue(8);
    end
    send_fillers(40);
  endtask

  // A B(4,3) de Bruijn sequence, so that every table index appears in a short stream
  bit [1:0] stream_symbols[$];

  task automatic send_stream(int repeats);
    bit [1:0] sequence_symbols[$];
    bit seen[64];
    bit [15:0] symbols;
    int fill = 0;

    sequence_symbols = '{2'd0, 2'd0};
    for (int n = 0; n < 64; n++) begin
      for (int candidate = 3; candidate >= 0; candidate--) begin
        bit [5:0] index;
        index = {sequence_symbols[sequence_symbols.size() - 2], sequence_symbols[sequence_symbols.size() - 1],
                 2'(candidate)};
        if (!seen[index]) begin
          seen[index] = 1;
          sequence_symbols.push_back(2'(candidate));
          break;
        end
      end
    end

    // One spare symbol per pass moves every index to the next position
    repeat (repeats) begin
      foreach (sequence_symbols[i]) stream_symbols.push_back(sequence_symbols[i]);
      stream_symbols.push_back(2'($urandom));
    end
    while (stream_symbols.size() >= 8) begin
      for (int p = 0; p < 8; p++) symbols[2*p +: 2] = stream_symbols.pop_front();
      send(pack_entry(symbols, 1'b0, 8'($urandom), 24'($urandom)));
      wait_queue(8);
    end
  endtask

  task automatic test_extremes();
    int edges[16] = '{1048575, -1048576, 16319, 16320, 16383, 16384, -16384, -16448, -16449, -16512,
                      64, 63, -64, -65, 0, 1048575 - 128};
    int coefficients[3] = '{2047, -2048, 0};

    // Table alone at the rounding and limit boundaries
    for (int i = 0; i < 64; i++) table_value[i] = edges[(i + $urandom_range(15, 0)) % 16];
    load_table();
    send_config(ADDR_CTRL, 1);
    send_stream(9);

    // Table at full scale with the tail at full scale
    send_config(ADDR_CTRL, 0);
    for (int i = 0; i < 64; i++) table_value[i] = (i % 2) ? 1048575 : -1048576;
    load_table();
    for (int round = 0; round < 6; round++) begin
      send_config(ADDR_WIDTH, (round % 2) ? 255 : 0);
      for (int k = 0; k < TAIL_DEPTH; k++) send_config(ADDR_A + k, 24'(coefficients[(round + k) % 3]));
      for (int j = 0; j < 10; j++) send_config(ADDR_B + j, 24'(coefficients[(round + j / 2) % 3]));
      send_config(ADDR_CTRL, 1);
      send_stream(9);
      send_config(ADDR_CTRL, 0);
    end

    // Tail alone at full scale, both signs
    for (int i = 0; i < 64; i++) table_value[i] = 0;
    load_table();
    foreach (coefficients[c]) begin
      for (int k = 0; k < TAIL_DEPTH; k++) send_config(ADDR_A + k, 24'(coefficients[c]));
      for (int j = 0; j < 10; j++) send_config(ADDR_B + j, 24'(coefficients[c]));
      send_config(ADDR_CTRL, 1);
      send_stream(9);
      send_config(ADDR_CTRL, 0);
    end

    // Mixed extremes
    for (int i = 0; i < 64; i++) table_value[i] = edges[$urandom_range(15, 0)];
    load_table();
    for (int k = 0; k < TAIL_DEPTH; k++) send_config(ADDR_A + k, 24'(coefficients[$urandom_range(2, 0)]));
    for (int j = 0; j < 10; j++) send_config(ADDR_B + j, 24'(coefficients[$urandom_range(2, 0)]));
    send_config(ADDR_CTRL, 1);
    send_stream(9);
    send_fillers(40);
  endtask

  // Resets in mid-traffic, each with table writes in flight, swept over three core cycles
  // in quarter cycles and over the lane phase
  task automatic test_resets(bit write_side, bit lane_side);
    for (int i = 0; i < 64; i++) table_value[i] = random_table(15000);
    load_table();
    load_settings($urandom_range(20, 0), 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(20);

    for (int step = 0; step < 12; step++) begin
      int burst;
      burst = 24;
      repeat ($urandom_range(40, 10)) send(($urandom_range(10, 0) == 0) ? random_config() : filler());
      send_config(ADDR_CTRL, 0);
      for (int k = 0; k < burst; k++) begin
        int index;
        index = $urandom_range(63, 0);
        table_value[index] = (table_value[index] > 0) ? table_value[index] - $urandom_range(9000, 300)
                                                      : table_value[index] + $urandom_range(9000, 300);
        send_config(ADDR_TABLE + index, 24'(table_value[index]));
      end
      wait_queue($urandom_range(burst - 1, 0));

      // The first word after the reset turns correction on, so that the tables are probed
      // with the coefficients and W at their reset values
      pulse_reset(write_side, lane_side, step * period_ps / 4 + 1, (step * 7 % 12) * period_ps / 12,
                  config_word(ADDR_CTRL, 1));
      send_stream(9);
      load_settings($urandom_range(20, 0), 300);
      send_fillers(20);
    end
  endtask

  // In scan mode both clock roots take scan_clk and every reset synchronizer passes its input
  // through, so a lane reset reaches the write half at the first scan_clk edge. The functional
  // checks stop here, because the bench's clocks no longer reach the lane.
  task automatic scan_phase_run();
    int rise_edge = -1;

    send_fillers(20);
    wait_queue(0);
    core_cycles(4);
    if (wr_ready !== 1'b1) fail("wr_ready is not high before the scan-mode run");
    scan_phase = 1;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    #(SCAN_PERIOD_PS / 2);
    scan_mode = 1'b1;
    #(SCAN_PERIOD_PS / 2);

    // Functional clocks alone must clock nothing
    lane_rst_n = 1'b0;
    #(4 * period_ps);
    if (wr_ready !== 1'b1) fail("in scan mode wr_ready changed without a scan_clk edge");

    scan_clk = 1'b1;
    #(SCAN_PERIOD_PS / 2);
    if (wr_ready !== 1'b0) fail("in scan mode lane_rst_n did not reset the write half at the first scan_clk edge");
    scan_clk = 1'b0;
    #(SCAN_PERIOD_PS / 2);
    repeat (2) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_PS / 2);
      if (wr_ready !== 1'b0) fail("in scan mode wr_ready is high while lane_rst_n is low");
      scan_clk = 1'b0;
      #(SCAN_PERIOD_PS / 2);
    end

    lane_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= READY_RISE_CYCLES && rise_edge < 0; edge_count++) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_PS / 2);
      if (wr_ready === 1'b1) rise_edge = edge_count;
      scan_clk = 1'b0;
      #(SCAN_PERIOD_PS / 2);
    end
    if (rise_edge < 0)
      fail($sformatf("in scan mode wr_ready did not rise within %0d scan_clk edges of the reset release",
                     READY_RISE_CYCLES));
    else
      $display("info: scan mode, wr_ready rose at scan_clk edge %0d after the reset release", rise_edge);
  endtask

  task automatic test_table_drop();
    for (int i = 0; i < 64; i++) table_value[i] = random_table(12000);
    load_table();
    load_settings(4, 200);
    send_config(ADDR_CTRL, 1);
    send_fillers(30);

    // Dropped while correction is on, so the old contents must stay in use
    for (int k = 0; k < 20; k++) begin
      send_config(ADDR_TABLE + $urandom_range(63, 0), 24'(random_table(16000)));
      repeat ($urandom_range(3, 0)) send(filler());
    end
    send_stream(9);

    // A write in the word after the enable falls is applied, one after it rises is dropped
    repeat (8) begin
      int index;
      index = $urandom_range(63, 0);
      send_config(ADDR_CTRL, 0);
      send_config(ADDR_TABLE + index, 24'(random_table(16000)));
      send_config(ADDR_CTRL, 1);
      send_config(ADDR_TABLE + (index ^ 1), 24'(random_table(16000)));
      send_fillers(12);
    end
    send_stream(9);

    // A reset clears the flag, and a later drop sets it again
    pulse_reset(0, 1, period_ps / 3, 0, filler());
    send_fillers(30);
    send_config(ADDR_CTRL, 1);
    send_config(ADDR_TABLE + 5, 24'(1000));
    send_stream(9);
  endtask

  task automatic overflow_from_slow_clock(longint drift_ps);
    lane_drift_ps = drift_ps;
    for (int cycle = 0; cycle < 400 && stat_overflow !== 1'b1; cycle++) core_cycles(1);
    lane_drift_ps = 0;
    send_fillers(60);
  endtask

  task automatic underflow_from_gap(int cycles);
    gap_cycles = cycles;
    send_fillers(60);
  endtask

  // Each round starts with clear flags, so that an error that sets the other flag too shows
  task automatic test_fifo_errors();
    for (int i = 0; i < 64; i++) table_value[i] = random_table(12000);
    load_table();
    load_settings($urandom_range(20, 1), 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(40);
    fifo_errors_allowed = 1;

    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 0) begin
        overflow_from_slow_clock(40 + 15 * round);
        underflow_from_gap(8 + 3 * round);
      end else begin
        underflow_from_gap(8 + 3 * round);
        overflow_from_slow_clock(40 + 15 * round);
      end
      pulse_reset(round % 3 != 1, round % 3 != 0, $urandom_range(2 * period_ps, 0), 0, filler());
      send_config(ADDR_CTRL, 1);
      send_fillers($urandom_range(40, 20));
    end

    // Overflow with the lane clock stopped until the flag rises
    lane_hold = 1;
    for (int cycle = 0; cycle < 30 && stat_overflow !== 1'b1; cycle++) core_cycles(1);
    lane_hold = 0;
    send_fillers(60);

    // A long gap, then underflows from a fast lane clock
    pulse_reset(0, 1, period_ps / 2, 0, filler());
    send_fillers(40);
    underflow_from_gap(60);
    lane_drift_ps = -50;
    send_fillers(200);
    lane_drift_ps = 0;
    send_fillers(60);
    fifo_errors_allowed = 0;
  endtask

  // Overflows with the lane clock slowed, not stopped, from the error until the read side has
  // primed again, so that six words can be seen before the restart would end at the nominal rate
  task automatic test_restart_timing();
    int seen;

    // Settings that differ from the reset values, so that a restart that cleared them shows
    load_settings($urandom_range(20, 1), 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(40);
    fifo_errors_allowed = 1;

    error_drift_edges = 10;
    for (int round = 0; round < 16; round++) begin
      error_drift_ps = 850 + 70 * round + $urandom_range(30, 0);
      seen = overflows_predicted;
      lane_drift_ps = 150;
      for (int cycle = 0; cycle < 400 && overflows_predicted == seen; cycle++) core_cycles(1);
      while (error_drift_until > 0) core_cycles(1);
      send_fillers(40);
    end
    error_drift_edges = 0;
    lane_drift_ps = 0;
    send_fillers(40);

    // Overflows with the lane clock stopped, then restarted just after the error and slightly
    // fast, so that two lane edges fall in the core cycle after the error and the request
    // crosses one lane cycle ahead of the write pointer's jump to zero
    lane_resume_ps = 10;
    error_drift_ps = -50;
    error_drift_edges = 8;
    for (int round = 0; round < 12; round++) begin
      seen = overflows_predicted;
      release_at_error = 1;
      lane_hold = 1;
      for (int cycle = 0; cycle < 40 && overflows_predicted == seen; cycle++) core_cycles(1);
      lane_hold = 0;
      release_at_error = 0;
      while (error_drift_until > 0) core_cycles(1);
      send_fillers($urandom_range(40, 25));
    end
    error_drift_edges = 0;
    lane_drift_ps = 0;
    lane_resume_ps = period_ps / 2;
    send_fillers(40);
    fifo_errors_allowed = 0;
  endtask

  // Underflows with the core clock stopped in the restart handshake, after the request has
  // reached the write side and before its pointer's jump to zero has left it. The restart must
  // hold until the core clock runs again, and no word from before the error may come out.
  task automatic test_core_stop();
    for (int i = 0; i < 64; i++) table_value[i] = random_table(12000);
    load_table();
    load_settings($urandom_range(20, 1), 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(40);
    fifo_errors_allowed = 1;
    core_stop_edges = CORE_STOP_EDGES;
    for (int round = 0; round < 8; round++) begin
      gap_cycles = 10 + round;
      while (!core_hold && gap_cycles > 0) core_cycles(1);
      for (int cycle = 0; cycle < 40 && !core_hold; cycle++) core_cycles(1);
      if (core_hold) hold_core(CORE_STOP_CYCLES);
      send_fillers(60);
    end
    core_stop_edges = 0;
    send_fillers(40);
    fifo_errors_allowed = 0;
  endtask

  // Flags are due later by the length of the stop, since a stopped core clock cannot set them
  task automatic hold_core(int cycles);
    #(cycles * period_ps);
    for (int flag = 0; flag < 3; flag++)
      if (flag_due[flag] != NEVER) flag_due[flag] += cycles * period_ps;
    core_resume_edge = core_index + 1;
    core_hold = 0;
  endtask

  // Underflows with the lane clock stopped from the error, long enough for the write side to restart
  // and write at least 6 words, and the core clock stopped as the lane clock starts again. The read
  // side then sees its echo but not its fall, so it must stay idle until the core clock runs, and a
  // read side that primed on those words would run the FIFO empty. Each round starts from a reset,
  // so that both flags are judged.
  task automatic test_stop_sequence();
    int seen;

    fifo_errors_allowed = 1;
    core_after_lane_stop = 1;
    for (int round = 0; round < 8; round++) begin
      pulse_reset(1, 1, $urandom_range(period_ps - 1, 0), 0, config_word(ADDR_CTRL, 1));
      send_fillers(40);
      seen = underflows_predicted;
      lane_stop_cycles = 12 + round;
      gap_cycles = STOP_GAP_CYCLES + round % 3;
      for (int cycle = 0; cycle < 60 && !core_hold; cycle++) core_cycles(1);
      lane_stop_cycles = 0;
      if (underflows_predicted == seen) fail("no underflow from the gap before the lane clock stop");
      if (core_hold) hold_core(SEQUENCE_CORE_STOP_CYCLES + 4 * round);
      send_fillers(60);
    end
    core_after_lane_stop = 0;
    fifo_errors_allowed = 0;
  endtask

  // Underflows with the lane clock stopped just after the error, so that the write side restarts
  // and takes new words while it still holds the read pointer from before the error. The restart
  // lost the words in the FIFO, so no new word may meet 16 entries in use. Every stop length runs
  // with the gap starting at each of the 32 pointer values. Stops beyond 8 core cycles
  // (+lane_stop=N) set stat_overflow on the RTL with a few words in the FIFO, a case that the
  // interface note leaves open.
  task automatic test_lane_stop();
    int longest;
    int seen;

    if (!$value$plusargs("lane_stop=%d", longest)) longest = LANE_STOP_CYCLES;
    for (int i = 0; i < 64; i++) table_value[i] = random_table(12000);
    load_table();
    load_settings($urandom_range(20, 1), 300);
    send_config(ADDR_CTRL, 1);
    send_fillers(40);
    fifo_errors_allowed = 1;

    for (int stop = 1; stop <= longest; stop++) begin
      for (int pointer = 0; pointer < 32; pointer++) begin
        seen = underflows_predicted;
        gap_at_written = pointer;
        lane_stop_cycles = stop;
        for (int cycle = 0; cycle < 200 && underflows_predicted == seen; cycle++) core_cycles(1);
        lane_stop_cycles = 0;
        if (underflows_predicted == seen)
          fail($sformatf("no underflow from the gap at pointer %0d", pointer));
        while (lane_hold) core_cycles(1);
        send_fillers(40);
      end
    end
    fifo_errors_allowed = 0;
  endtask

  task automatic test_latency();
    for (int i = 0; i < 64; i++) table_value[i] = random_table(12000);
    load_table();
    send_fillers(40);
    for (int step = 0; step < 6; step++) begin
      pulse_reset(1, 1, 0, step * period_ps / 6 + 11, filler());
      send_fillers(80);
    end
    foreach (latency_measured[i]) begin
      if (latency_measured[i] != latency_measured[0]) fail("latency differs between primings");
    end
    if (latency_measured.size() == 0) fail("no latency measured");
    else $display("FIGURE latency_lane_cycles %0d", latency_measured[0]);
  endtask

  // MAIN
  initial begin : main
    string period_text;
    entry_t first_entry;
    edc_lane_model power_model;
    bit power_write;
    bit power_lane;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%s", period_text)) period_ps = longint'(period_text.atoreal() * 1000.0);
    else period_ps = 1000;
    void'($urandom(seed));
    $display("info: test %s, seed %0d, period %0d ps", test_name, seed, period_ps);

    error_count = 0;
    words_checked = 0;
    words_accepted = 0;
    fifo_errors_allowed = 0;
    lane_drift_ps = 0;
    lane_jump_ps = 0;
    lane_hold = 0;
    core_hold = 0;
    core_stop_edges = 0;
    core_stop_countdown = 0;
    lane_stop_cycles = 0;
    lane_stop_countdown = 0;
    core_after_lane_stop = 0;
    core_stop_from_ps = -1;
    core_stop_core_edge = 0;
    core_stop_lane_edge = 0;
    core_resume_edge = -1;
    underflow_unexplained_ps = -1;
    overflow_in_restart_ps = -1;
    restart_from_underflow = 0;
    restart_kept = 0;
    restart_full_edge = -1;
    gap_at_written = -1;
    underflows_predicted = 0;
    lane_resume_ps = period_ps / 2;
    lane_last_rise_ps = 0;
    core_index = 0;
    lane_index = 0;
    gap_cycles = 0;
    ready_before = 0;
    input_valid = 0;
    symbols_drawn = 0;
    symbol_draw.delete();
    tx_queue.delete();
    models = new();
    power_model = new();
    models.add(power_model);
    read_state = STOPPED;
    accept_mode = ACCEPT_LOST;
    drain_active = 0;
    drain_any = 0;
    restart_set = null;
    reset_set = null;
    in_reset = 0;
    resets_done = 0;
    restarts_resynced = 0;
    restarts_kept_settings = 0;
    restarts_cleared_settings = 0;
    latency_pending = 0;
    stream_previous_index = -1;
    rptr = 0;
    wsync1 = 0;
    wsync2 = 0;
    rsync1 = 0;
    rsync2 = 0;
    scheduled_entries = 0;
    ready_free_until = -1;
    ready_hold_edges = 0;
    scan_phase = 0;
    error_drift_ps = 0;
    error_drift_edges = 0;
    error_drift_until = 0;
    overflows_predicted = 0;
    writes_held = 0;
    release_at_error = 0;
    read_release_edge = -1;
    ready_low_from = 0;
    ready_low_until = 0;
    ready_high_from = 0;

    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wr_valid = 1'b1;
    first_entry = filler();
    {wr_symbols, wr_cfg_valid, wr_cfg_addr, wr_cfg_data} = first_entry;

    // Power-up reset, of one domain alone in the reset tests
    power_write = (test_name != "reset_lane");
    power_lane = (test_name != "reset_write");
    wr_rst_n = !power_write;
    lane_rst_n = !power_lane;
    reset_assert(power_write);
    drain_any = 1;
    lane_next_ps = clear_of_core(period_ps / 2 + $urandom_range(period_ps - 1, 0));
    started = 1;
    wait (core_index >= RESET_CYCLES + 1 && lane_index >= RESET_CYCLES + 1);
    core_cycles(1);
    clear_of_clocks();
    reset_release();
    wr_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    send_fillers(30);

    case (test_name)
      "workload":    test_workload();
      "clock_phase": test_clock_phase();
      "settings":    test_settings();
      "extremes":    test_extremes();
      "reset_write": test_resets(1, 0);
      "reset_lane":  begin
        test_resets(0, 1);
        scan_phase_run();
      end
      "reset_both":  test_resets(1, 1);
      "table_drop":  test_table_drop();
      "fifo_errors": begin
        test_fifo_errors();
        test_restart_timing();
      end
      "core_stop":   begin
        test_core_stop();
        test_stop_sequence();
        test_lane_stop();
      end
      "latency":     test_latency();
      "lane_stop":   test_lane_stop();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (words_checked < 200) fail($sformatf("only %0d words were checked", words_checked));
    finish_run();
  end

endmodule
