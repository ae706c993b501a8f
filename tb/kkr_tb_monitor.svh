// =============================================================================
// kkr_tb_monitor.svh : field output checker, tags and latency
// =============================================================================

  localparam int HISTORY = 8192;

  bit      monitor_on = 1'b1;
  longint  valid_count = 0;
  int      issued = 0;
  int      core_low_edges = 0;
  int      lane_low_edges = 0;

  // A reset takes hold through its synchronizer and registered copies, so
  // fld_valid may stay high for six core edges after the pin falls
  localparam int RESET_TAKES = 6;
  int      reset_lag_seen = 0;

  bit      hist_valid [HISTORY];
  int      hist_tag_count [HISTORY];
  int      hist_issued [HISTORY];

  // Run and alignment
  bit      in_run = 1'b0;
  bit      aligned = 1'b0;
  bit      search_failed = 1'b0;
  int      next_index = 0;
  int      runs_seen = 0;
  longint  run_start_cycle = 0;
  longint  run_last_cycle = 0;
  longint  run_end_cycle = 0;
  longint  run_words = 0;
  int      run_reports = 0;
  bit      expect_continuous = 1'b0;
  bit      expect_no_run = 1'b0;
  longint  words_checked = 0;

  // Expected table, switched at a given cycle after coefficient writes
  int      table_now = TABLE_NONE;
  int      table_pending = TABLE_NONE;
  longint  table_switch_cycle = -1;

  // Tags of the words seen since the core reset
  int      tag_line [256];
  int      tag_case [256];
  bit      tag_known [256];
  int      line_tag [MAX_LINES];
  longint  line_cycle [MAX_LINES];

  // Latency in core cycles, worst over checked words
  int      latency_worst = 0;

  // First word whose lanes 1 to 6 leave the table, without failing
  bit      watch_on = 1'b0;
  longint  watch_cycle = -1;

  // Coefficient change seen at the output
  localparam int TRANSITION_WORDS = 64;
  bit      transition_on = 1'b0;
  int      transition_table = TABLE_NONE;
  int      transition_count = 0;
  longint  transition_cycle [TRANSITION_WORDS];
  logic [7:0] transition_a [TRANSITION_WORDS];
  logic [7:0] transition_b [TRANSITION_WORDS];

  function automatic void monitor_core_reset();
    valid_count = 0;
    issued = 0;
    in_run = 1'b0;
    aligned = 1'b0;
    for (int tag = 0; tag < 256; tag++)
      tag_known[tag] = 1'b0;
    for (int line = 0; line < MAX_LINES; line++)
      line_cycle[line] = -1;
  endfunction

  function automatic void expect_table(input int table_id);
    table_now = table_id;
    table_switch_cycle = -1;
  endfunction

  // Words linearized with unknown coefficients go unchecked until the switch
  function automatic void expect_table_after(input int table_id, input int cycles);
    table_now = TABLE_NONE;
    table_pending = table_id;
    table_switch_cycle = core_cycle + cycles;
  endfunction

  function automatic logic [7:0] lane_matches(input logic [1023:0] word, input logic [1023:0] expected);
    logic [7:0] mask;
    for (int lane = 0; lane < 8; lane++)
      mask[lane] = (word[128 * lane +: 128] == expected[128 * lane +: 128]);
    return mask;
  endfunction

  function automatic bit line_checkable(input int line);
    return line >= 1 && line <= lines_of_case(stream_case) - 2;
  endfunction

  // The word must be a recent block, so a stale word never aligns
  function automatic void align_run(input logic [1023:0] word);
    int latest;
    int line;
    latest = lanes_sent() - 1;
    for (int index = latest; index >= 0 && index >= latest - 48; index--) begin
      line = stream_line(index);
      if (line_checkable(line) && word == expected_line(table_now, line)) begin
        aligned = 1'b1;
        next_index = index;
        return;
      end
    end
    search_failed = 1'b1;
    fail($sformatf("first valid word of run %0d matches no block sent in the last 48 cycles (table %0d)", runs_seen, table_now));
  endfunction

  function automatic void measure_latency(input int index);
    longint worst;
    longint span;
    worst = 0;
    for (int lane = 0; lane < 8; lane++) begin
      span = core_edge_ps - launch_ps[lane][index % 256];
      if (span > worst)
        worst = span;
    end
    worst = (worst + period_ps - 1) / period_ps;
    if (worst > latency_worst)
      latency_worst = int'(worst);
  endfunction

  function automatic void examine_word(input logic [1023:0] word, input int tag, input longint cycle);
    int         line;
    logic [7:0] mask;
    logic [7:0] other;

    if (!aligned && !search_failed && table_now != TABLE_NONE)
      align_run(word);
    if (!aligned) begin
      tag_known[tag] = 1'b0;
      return;
    end

    if (next_index >= lanes_sent())
      fail($sformatf("valid word of block index %0d before the converter sent it", next_index));
    line = stream_line(next_index);
    tag_line[tag] = line;
    tag_case[tag] = stream_case;
    tag_known[tag] = 1'b1;
    line_tag[line] = tag;
    line_cycle[line] = cycle;

    if (table_now != TABLE_NONE && line_checkable(line)) begin
      mask = lane_matches(word, expected_line(table_now, line));
      if (watch_on) begin
        if (watch_cycle < 0 && mask[6:1] != 6'h3f)
          watch_cycle = cycle;
      end
      else if (transition_on) begin
        other = lane_matches(word, expected_line(transition_table, line));
        if (transition_count < TRANSITION_WORDS) begin
          transition_cycle[transition_count] = cycle;
          transition_a[transition_count] = mask;
          transition_b[transition_count] = other;
          transition_count++;
        end
      end
      else begin
        checks++;
        if (mask != 8'hff) begin
          run_reports++;
          if (run_reports <= 8)
            fail($sformatf("fld_data of block %0d (tag %0d, cycle %0d) differs from the model in lanes %b", line, tag, cycle, ~mask));
          else
            failures++;
        end
        else begin
          words_checked++;
          measure_latency(next_index);
        end
      end
    end
    next_index++;
  endfunction

  always @(negedge core_clk) begin
    longint cycle;
    int     slot;
    int     tag;
    cycle = core_cycle;
    slot = int'(cycle % HISTORY);

    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    lane_low_edges = lane_rst_n ? 0 : lane_low_edges + 1;
    hist_tag_count[slot] = int'(valid_count % 256);
    hist_issued[slot] = issued;
    hist_valid[slot] = 1'b0;

    if (table_switch_cycle >= 0 && cycle >= table_switch_cycle) begin
      table_now = table_pending;
      table_switch_cycle = -1;
    end

    // Words from before the core reset took effect are neither counted nor judged
    if (!core_rst_n) begin
      if (in_run)
        run_end_cycle = cycle;
      if (fld_valid && core_low_edges > reset_lag_seen)
        reset_lag_seen = core_low_edges;
      if (core_low_edges > RESET_TAKES && fld_valid)
        fail("fld_valid high during core reset");
      in_run = 1'b0;
      aligned = 1'b0;
    end
    else if (monitor_on) begin
      if (fld_valid && lane_low_edges > reset_lag_seen)
        reset_lag_seen = lane_low_edges;
      if (lane_low_edges > RESET_TAKES && fld_valid)
        fail("fld_valid high during lane reset");
      if (fld_valid) begin
        hist_valid[slot] = 1'b1;
        tag = int'(valid_count % 256);
        if (expect_no_run)
          fail($sformatf("valid word in cycle %0d where no run may start", cycle));
        if (!in_run) begin
          in_run = 1'b1;
          aligned = 1'b0;
          search_failed = 1'b0;
          run_reports = 0;
          run_start_cycle = cycle;
          run_words = 0;
          runs_seen++;
        end
        run_words++;
        run_last_cycle = cycle;
        examine_word(fld_data, tag, cycle);
        valid_count++;
        if (issued < 256)
          issued++;
      end
      else if (in_run) begin
        in_run = 1'b0;
        aligned = 1'b0;
        run_end_cycle = cycle;
        if (expect_continuous)
          fail($sformatf("run ended in cycle %0d after %0d words where it must go on", cycle, run_words));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waits on the output
  // ---------------------------------------------------------------------------

  task automatic after_monitor();
    @(negedge core_clk);
    delay_ps(1);
  endtask

  task automatic wait_for_run(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(in_run && aligned) && waited < limit) begin
      after_monitor();
      waited++;
    end
    check(in_run && aligned, $sformatf("%s: a run starts and aligns within %0d cycles", what, limit));
  endtask

  task automatic wait_for_run_end(input int limit, input string what);
    int waited;
    waited = 0;
    while (in_run && waited < limit) begin
      after_monitor();
      waited++;
    end
    check(!in_run, $sformatf("%s: the run ends within %0d cycles", what, limit));
  endtask

  // Block line of the stream seen at the output, or wait for it
  task automatic wait_for_line(input int line, input int limit, input string what);
    int waited;
    waited = 0;
    while (line_cycle[line] < 0 && waited < limit) begin
      after_monitor();
      waited++;
    end
    check(line_cycle[line] >= 0, $sformatf("%s: block %0d reaches the output", what, line));
  endtask
