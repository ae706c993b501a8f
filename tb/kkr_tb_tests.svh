// =============================================================================
// kkr_tb_tests.svh : the runs of the testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------

  task automatic expect_reset_registers(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CTRL, CTRL_RESET, what);
    reg_expect(ADDR_TAG, 32'h0, what);
    expect_coefficients(what);
    expect_counters(what);
  endtask

  function automatic logic [31:0] status_value(input logic [7:0] healthy, input bit running, input bit fault,
                                               input bit frozen, input bit freezing);
    return {20'h0, freezing, frozen, fault, running, healthy};
  endfunction

  // TAG register while no valid word can arrive
  task automatic expect_tag_register(input string what);
    reg_expect(ADDR_TAG, {15'h0, 9'(issued), 8'(valid_count % 256)}, what);
  endtask

  task automatic start_workload_a(input int first_line, input bit looped);
    int values [4];
    for (int k = 0; k < 4; k++)
      values[k] = int'($signed(workload_coef[k]));
    if (values != model_coef)
      write_coefficients(values);
    expect_table(TABLE_WORKLOAD);
    converter_start(CASE_WORKLOAD, first_line, looped);
  endtask

  // An accepted word moves the output from table A to table B. Lane 0 looks one
  // block back and lane 7 one block ahead through the Hilbert window, so the
  // first word whose own samples used the new coefficients is found from lanes
  // 1 to 6, and its neighbours may differ from both tables in those end lanes.
  function automatic int analyse_transition(input longint capture, input string what);
    int first;
    first = -1;
    for (int index = 0; index < transition_count; index++)
      if (first < 0 && transition_b[index][6:1] == 6'h3f)
        first = index;
    if (first < 1) begin
      fail($sformatf("%s: no clean change from table A to table B in %0d words", what, transition_count));
      for (int index = 0; index < transition_count; index++)
        $display("word %0d in cycle %0d equals table A in lanes %b and table B in lanes %b",
                 index, transition_cycle[index], transition_a[index], transition_b[index]);
      return -1;
    end
    for (int index = 0; index < transition_count; index++) begin
      if (index < first - 1)
        check(transition_a[index] == 8'hff, $sformatf("%s: word %0d before the change equals table A", what, index));
      else if (index == first - 1)
        check(transition_a[index][6:0] == 7'h7f, $sformatf("%s: word before the change equals table A in lanes 0 to 6", what));
      else if (index == first)
        check(transition_b[index][7:1] == 7'h7f, $sformatf("%s: first changed word equals table B in lanes 1 to 7", what));
      else
        check(transition_b[index] == 8'hff, $sformatf("%s: word %0d after the change equals table B", what, index));
    end
    $display("%s: first word in table B linearized in cycle %0d, error captured at %0d, every lane equal from cycle %0d",
             what, transition_cycle[first] - 12, capture, transition_cycle[first] - 11);
    return int'(transition_cycle[first] - 12 - capture);
  endfunction

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int           block;
    int           tag;
    int           expected [4];
    int           loop_cycles;
    longint       capture;
    longint       cycles;
    logic [119:0] word;

    watchdog_ps = 30_000_000;
    load_workload();
    load_errors("tests/cases/workload.err.txt");
    check(error_words == 1, "workload.err.txt holds one error word");

    bring_up(-1, 0, 1'b0);
    expect_reset_registers("reset values");
    reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b0, 1'b0), "STATUS before traffic");
    model_mu = error_init[4];
    if (model_mu != 6)
      write_mu(model_mu);
    start_workload_a(0, 1'b0);

    wait_for_run(400, "workload start");
    expect_continuous = 1'b1;
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS in a run");

    // Error word once its block has a tag
    block = error_block[0];
    wait_for_line(block, 2 * workload_lines, "workload error block");
    error_slot();
    tag = line_tag[block];
    word = error_word_one_tag(tag, error_index[0], error_radial[0]);
    transition_count = 0;
    transition_table = TABLE_WORKLOAD_B;
    transition_on = 1'b1;
    error_put(word);
    capture = core_cycle + 1;
    error_slot();
    core_cycles(48);
    after_monitor();
    transition_on = 1'b0;
    table_now = TABLE_WORKLOAD_B;
    loop_cycles = analyse_transition(capture, "coefficient loop");
    settle_errors("workload error");

    for (int k = 0; k < 4; k++) begin
      expected[k] = int'($signed(workload_coef_b[k]));
      check(error_after[0][k] == expected[k], $sformatf("err.txt and coefB.hex agree on c%0d", k));
      check(model_coef[k] == expected[k], $sformatf("bench adaptation model gives coefB c%0d (%0d, file %0d)", k, model_coef[k], expected[k]));
      model_coef[k] = expected[k];
    end
    expect_coefficients("coefficients after the error word");
    expect_counters("counters after the error word");

    // End of the stream ends the run
    while (lanes_sent() < workload_lines)
      after_monitor();
    expect_continuous = 1'b0;
    wait_for_run_end(64, "end of stream");
    check(line_cycle[workload_lines - 1] < 0, "the last block, whose window reaches past the stream, is never valid");
    check(runs_seen == 1, $sformatf("one run over the whole stream, saw %0d", runs_seen));

    cycles = run_last_cycle - run_start_cycle + 1;
    check(run_words == cycles, $sformatf("no gap in the run: %0d words in %0d cycles", run_words, cycles));
    check(words_checked >= workload_lines - 120, $sformatf("%0d words checked", words_checked));
    if ((run_words * 64) % cycles == 0)
      $display("FIGURE samples_per_cycle %0d", (run_words * 64) / cycles);
    else
      $display("FIGURE samples_per_cycle %.3f", real'(run_words * 64) / real'(cycles));
    $display("FIGURE field_latency_cycles %0d", latency_worst);
    $display("FIGURE coef_loop_cycles %0d", loop_cycles);
    check(loop_cycles >= 0 && loop_cycles <= 10, $sformatf("coefficient loop %0d cycles within 10", loop_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // datapath
  // ---------------------------------------------------------------------------

  task automatic test_datapath();
    int values [4];

    watchdog_ps = 10_000_000;
    load_datapath();
    bring_up(-1, 0, 1'b0);
    for (int k = 0; k < 4; k++)
      values[k] = int'($signed(datapath_coef[k]));
    write_coefficients(values);
    expect_coefficients("datapath coefficients");
    expect_table(TABLE_DATAPATH);
    converter_start(CASE_DATAPATH, 0, 1'b0);

    wait_for_run(400, "datapath start");
    expect_continuous = 1'b1;
    while (lanes_sent() < datapath_lines)
      after_monitor();
    expect_continuous = 1'b0;
    wait_for_run_end(64, "end of stream");
    check(words_checked >= datapath_lines - 64, $sformatf("%0d words checked", words_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Error words with tags relative to the check cycle
  // ---------------------------------------------------------------------------

  task automatic send_tag(input int tag, input int radial_limit, input logic [3:0] expected, input string what);
    logic [119:0] word;
    word = random_error_word(tag, radial_limit);
    if (expected == 0) begin
      table_now = TABLE_NONE;
      table_switch_cycle = -1;
    end
    error_put(word);
    error_slot();
    settle_one(expected, what);
  endtask

  task automatic send_aged(input int age, input int radial_limit, input logic [3:0] expected, input string what);
    error_slot();
    send_tag(tag_of_age(age), radial_limit, expected, what);
  endtask

  task automatic send_ahead(input int ahead, input int radial_limit, input logic [3:0] expected, input string what);
    error_slot();
    send_tag((tag_count_at_check() + ahead) & 8'hff, radial_limit, expected, what);
  endtask

  task automatic send_mismatched(input string what);
    int tags [4];
    int indexes [4];
    int radials [4];
    error_slot();
    for (int n = 0; n < 4; n++) begin
      tags[n] = tag_of_age(2 + (n == 2 ? 1 : 0));
      indexes[n] = random_range(0, 63);
      radials[n] = random_range(-6000, 6000);
    end
    error_put(error_word(tags, indexes, radials));
    error_slot();
    settle_one(4'(CAUSE_TAG_MISMATCH), what);
  endtask

  // Registers as a core reset leaves them
  task automatic expect_after_core_reset(input string what);
    reg_expect(ADDR_CTRL, CTRL_RESET, what);
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, what);
    expect_coefficients(what);
    expect_counters(what);
  endtask

  // ---------------------------------------------------------------------------
  // resets_alone
  // ---------------------------------------------------------------------------

  task automatic test_resets_alone();
    logic [31:0] value;
    logic [31:0] drops;
    longint      assert_cycle;
    int          old_tag;

    watchdog_ps = 40_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    start_workload_a(0, 1'b1);
    wait_for_run(400, "first run");
    expect_continuous = 1'b1;

    // State for the resets to clear or keep
    write_mu(4);
    core_cycles(20);
    send_aged(3, 6000, 4'h0, "accepted word");
    send_mismatched("mismatched word");
    restore_workload_coefficients();
    expect_counters("before the resets");

    // cfg_rst_n alone, with an access in its first cycle after
    core_cycles(30);
    @(negedge cfg_clk);
    assert_cfg_reset();
    delay_ps(12 * longint'(cfg_period_ps));
    release_cfg_reset();
    reg_start_now = 1'b1;
    reg_expect(ADDR_CTRL, 32'h0000_0400, "first access after cfg reset");
    expect_coefficients("cfg reset keeps the coefficients");
    expect_counters("cfg reset keeps the counters");

    // core_rst_n alone, a write raised during it, an error word right after
    expect_continuous = 1'b0;
    core_middle();
    assert_core_reset();
    assert_cycle = core_cycle;
    fork
      begin
        cfg_cycles(3);
        reg_write(ADDR_CTRL, 32'h0000_0500);
      end
      begin
        delay_ps(40 * longint'(period_ps));
        release_core_reset();
        error_put(random_error_word(0, 6000));
        error_slot();
      end
    join
    check(ack_rise_ps > core_reset_rise_ps, "a write raised during core reset is acknowledged only after it");
    model_mu = 5;
    check(run_end_cycle >= assert_cycle && run_end_cycle <= assert_cycle + RESET_TAKES, $sformatf("core reset ends the run, %0d cycles after", run_end_cycle - assert_cycle));
    error_log_judged = error_log_count;
    reg_expect(ADDR_CTRL, 32'h0000_0500, "write raised during core reset lands after it");
    expect_coefficients("core reset restores the coefficients");
    reg_expect(ADDR_ERR_ACCEPT, 32'h0, "error word right after core reset is not accepted");
    reg_read(ADDR_ERR_DROP, drops);
    reg_read(ADDR_DROP_CAUSE, value);
    check((drops == 0 && value == 0) || (drops == 1 && value == CAUSE_NOT_RUNNING),
          $sformatf("error word right after core reset is ignored or dropped as NOT_RUNNING (ERR_DROP %0d, DROP_CAUSE %h)", drops, value));
    $display("error word in the first cycle after core reset: ERR_DROP %0d, DROP_CAUSE %h", drops, value);
    model_drop = int'(drops);
    model_cause = value[3:0];

    expect_table(TABLE_WORKLOAD);
    wait_for_run(400, "run after core reset");
    expect_continuous = 1'b1;
    core_cycles(20);
    send_aged(2, 6000, 4'h0, "accepted word after core reset");
    restore_workload_coefficients();
    expect_counters("after core reset");

    // lane_rst_n alone, converter words at the earliest cycle after it
    core_cycles(30);
    old_tag = int'((valid_count - 5) % 256);
    expect_continuous = 1'b0;
    assert_cycle = core_cycle + 1;
    restart_lanes(20, CASE_WORKLOAD, 300, 1'b1);
    check(run_end_cycle >= assert_cycle && run_end_cycle <= assert_cycle + RESET_TAKES, $sformatf("lane reset ends the run, %0d cycles after", run_end_cycle - assert_cycle));
    wait_for_run(400, "run after lane reset");
    expect_continuous = 1'b1;
    reg_expect(ADDR_CTRL, 32'h0000_0500, "lane reset keeps CTRL");
    expect_coefficients("lane reset keeps the coefficients");
    expect_counters("lane reset keeps the counters");
    error_slot();
    send_tag(old_tag, 6000, 4'h0, "word on a block from before the lane reset");
    restore_workload_coefficients();
    error_slot();
    send_tag(tag_of_age(1), 6000, 4'h0, "word on a block after the lane reset");
    restore_workload_coefficients();
    expect_counters("after lane reset");
    core_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // resets_min
  // ---------------------------------------------------------------------------

  task automatic random_activity(input int steps);
    int          choice;
    int          values [4];
    logic [31:0] value;
    table_now = TABLE_NONE;
    table_switch_cycle = -1;
    for (int step = 0; step < steps; step++) begin
      choice = random_range(0, 3);
      case (choice)
        0 : write_mu(random_range(0, 15));
        1 : begin
          values = model_coef;
          values[random_range(0, 3)] = random_range(-20000, 20000);
          write_coefficients(values);
        end
        2 : begin
          error_slot();
          error_put(random_error_word(tag_of_age(random_range(0, 300)), 20000));
          error_slot();
          settle_errors("random word");
        end
        default : reg_read(12'(4 * random_range(0, 10)), value);
      endcase
    end
  endtask

  task automatic test_resets_min();
    longint      write_ack_ps;
    logic [31:0] value;
    bit          done;
    int          old_mu;
    int          new_mu;

    watchdog_ps = 80_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    start_workload_a(random_range(1, 900), 1'b1);
    wait_for_run(400, "first run");
    random_activity(12);

    // core_rst_n alone, LANE_EXCLUDE set before it
    write_lane_exclude(8'h12);
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0012, "LANE_EXCLUDE before the core reset");
    pulse_core_reset(16);
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, "first access after the minimum core reset: LANE_EXCLUDE cleared");
    expect_table(TABLE_WORKLOAD);
    expect_after_core_reset("core reset at its minimum");
    wait_for_run(400, "run after the minimum core reset");
    core_cycles(20);
    exclusion_traffic(8'h12, "word after the core reset, LANE_EXCLUDE cleared");

    // lane_rst_n alone
    write_mu(9);
    send_aged(4, 6000, 4'h0, "accepted word");
    restore_workload_coefficients();
    write_lane_exclude(8'h12);
    core_middle();
    assert_lane_reset();
    delay_ps(16 * longint'(period_ps));
    release_lane_reset();
    fork
      reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0012, "first access after the minimum lane reset: LANE_EXCLUDE kept");
      begin
        delay_ps(16 * longint'(period_ps));
        converter_start(CASE_WORKLOAD, random_range(1, 900), 1'b1);
      end
    join
    wait_for_run(400, "run after the minimum lane reset");
    reg_expect(ADDR_CTRL, 32'h0000_0900, "lane reset keeps CTRL");
    expect_counters("lane reset keeps the counters");
    core_cycles(20);
    exclusion_traffic(8'h00, "word after the lane reset, LANE_EXCLUDE kept");

    // cfg_rst_n alone, the run going on
    write_lane_exclude(8'h90);
    expect_continuous = 1'b1;
    pulse_cfg_reset(8);
    reg_start_now = 1'b1;
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0090, "first access after the minimum cfg reset: LANE_EXCLUDE kept");
    reg_expect(ADDR_CTRL, 32'h0000_0900, "cfg reset keeps CTRL");
    expect_coefficients("cfg reset keeps the coefficients");
    exclusion_traffic(8'h00, "word after the cfg reset, LANE_EXCLUDE kept");
    expect_continuous = 1'b0;

    // All three together, each at its minimum
    random_activity(12);
    write_lane_exclude(8'hc3);
    core_middle();
    assert_core_reset();
    assert_lane_reset();
    assert_cfg_reset();
    fork
      begin
        delay_ps(16 * longint'(period_ps));
        release_core_reset();
      end
      begin
        delay_ps(16 * longint'(period_ps));
        release_lane_reset();
        delay_ps(16 * longint'(period_ps));
        converter_start(CASE_WORKLOAD, random_range(1, 900), 1'b1);
      end
      begin
        delay_ps(8 * longint'(cfg_period_ps));
        release_cfg_reset();
      end
    join
    expect_table(TABLE_WORKLOAD);
    expect_after_core_reset("all resets at their minimum");
    wait_for_run(400, "run after all resets");

    // cfg_rst_n in each cfg cycle of a write of CTRL
    for (int offset = 0; offset <= 10; offset++) begin
      old_mu = model_mu;
      new_mu = 1 + (offset % 14);
      if (new_mu == old_mu)
        new_mu = 15;
      fork
        reg_access(1'b1, ADDR_CTRL, {20'h0, 4'(new_mu), 8'h00}, value, done);
        begin
          wait (reg_req);
          repeat (offset) @(posedge cfg_clk);
          @(negedge cfg_clk);
          assert_cfg_reset();
          delay_ps(8 * longint'(cfg_period_ps));
          release_cfg_reset();
        end
      join
      reg_start_now = 1'b1;
      reg_read(ADDR_CTRL, value);
      if (done)
        check(value == {20'h0, 4'(new_mu), 8'h00}, $sformatf("cfg reset at offset %0d: an acknowledged write stands", offset));
      else
        check(value == {20'h0, 4'(new_mu), 8'h00} || value == {20'h0, 4'(old_mu), 8'h00},
              $sformatf("cfg reset at offset %0d: CTRL holds the old or the new value, reads %h", offset, value));
      model_mu = int'(value[11:8]);
      expect_counters($sformatf("cfg reset at offset %0d", offset));
    end
    expect_coefficients("after the cfg reset sweep");

    // core_rst_n in each core cycle of a write of CTRL
    for (int offset = 0; offset <= 44; offset++) begin
      fork
        reg_write(ADDR_CTRL, 32'h0000_0300);
        begin
          wait (reg_req);
          repeat (offset) @(negedge core_clk);
          assert_core_reset();
          delay_ps(16 * longint'(period_ps));
          release_core_reset();
        end
      join
      write_ack_ps = ack_rise_ps;
      reg_read(ADDR_CTRL, value);
      if (write_ack_ps < core_reset_fall_ps)
        check(value == CTRL_RESET, $sformatf("core reset at offset %0d after the write clears CTRL", offset));
      else if (write_ack_ps > core_reset_fall_ps + core_ack_lag_ps())
        check(value == 32'h0000_0300, $sformatf("core reset at offset %0d: the write completes after the reset", offset));
      else
        check(value == 32'h0000_0300 || value == CTRL_RESET, $sformatf("core reset at offset %0d: CTRL reads %h", offset, value));
      model_mu = int'(value[11:8]);
      reg_expect(ADDR_COEF0 + 12'h4, 32'h0000_4000, $sformatf("core reset at offset %0d leaves c1 at reset", offset));
    end
    expect_counters("after the core reset sweep");
    wait_for_run(400, "run after the sweeps");
    expect_continuous = 1'b1;
    core_cycles(60);
  endtask

  // ---------------------------------------------------------------------------
  // lane_stop
  // ---------------------------------------------------------------------------

  task automatic test_lane_stop();
    longint        last_edge_cycle;
    logic [1023:0] held_word;
    int            drop_index;

    watchdog_ps = 40_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    start_workload_a(0, 1'b1);
    wait_for_run(400, "first run");
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS in a run");

    // lane_clk[3] stops. The lane is unhealthy, and so the run ends, within
    // 6 cycles of the core cycle that holds its last edge.
    core_middle();
    lane_halted[3] = 1'b1;
    wait_for_run_end(20, "stopped lane clock");
    last_edge_cycle = core_edges_until(lane_rise_ps[3]);
    $display("lane_clk[3] stopped: last edge in cycle %0d, the run ended in cycle %0d", last_edge_cycle, run_end_cycle);
    check(!in_run && run_end_cycle - last_edge_cycle <= 6,
          $sformatf("run ends %0d cycles after the last edge of lane_clk[3], within 6", run_end_cycle - last_edge_cycle));
    core_cycles(20);
    held_word = fld_data;
    reg_expect(ADDR_STATUS, status_value(8'hf7, 1'b0, 1'b1, 1'b0, 1'b0), "STATUS with lane 3 stopped");
    check(fld_data === held_word, "fld_data holds while no run is in progress");
    expect_no_run = 1'b1;
    lane_halted[3] = 1'b0;
    core_cycles(150);
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b0, 1'b1, 1'b0, 1'b0), "STATUS with the clock back and the fault latched");
    expect_no_run = 1'b0;
    restart_lanes(20, CASE_WORKLOAD, 100, 1'b1);
    wait_for_run(400, "run after lane reset");
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS after recovery");

    // Nine missing edges leave the pointer one word off, modulo the ring
    core_middle();
    lane_skip_edges[5] = 9;
    wait_for_run_end(20, "nine missing edges");
    core_cycles(30);
    expect_no_run = 1'b1;
    core_cycles(120);
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b0, 1'b1, 1'b0, 1'b0), "STATUS after a short stop");
    expect_no_run = 1'b0;
    restart_lanes(20, CASE_WORKLOAD, 500, 1'b1);
    wait_for_run(400, "run after the short stop");

    // Two missing edges, one word more than the window allows
    core_cycles(40);
    core_middle();
    lane_skip_edges[6] = 2;
    wait_for_run_end(12, "two missing edges");
    core_cycles(30);
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b0, 1'b1, 1'b0, 1'b0), "STATUS after two missing edges");
    restart_lanes(20, CASE_WORKLOAD, 650, 1'b1);
    wait_for_run(400, "run after two missing edges");

    // adc_valid low for 20 cycles from a block in ring word 7. The run ends as
    // that block is read, which leaves the block read 12 cycles before it as
    // the last valid word, and word 6 must keep its valid bit meanwhile.
    core_cycles(40);
    drop_index = lanes_sent() + 4;
    while (drop_index % 8 != 7)
      drop_index++;
    converter_drop_at(drop_index, 20);
    wait_for_run_end(40, "adc_valid dropped");
    check(next_index - 1 == drop_index - 12,
          $sformatf("last valid word before adc_valid low is block %0d, expected %0d", next_index - 1, drop_index - 12));
    core_cycles(30);
    expect_no_run = 1'b1;
    core_cycles(100);
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b0, 1'b1, 1'b0, 1'b0), "STATUS after adc_valid dropped");
    expect_no_run = 1'b0;
    restart_lanes(20, CASE_WORKLOAD, 800, 1'b1);
    wait_for_run(400, "run after adc_valid dropped");
    expect_continuous = 1'b1;
    core_cycles(60);
  endtask

  // ---------------------------------------------------------------------------
  // lanes_apart
  // ---------------------------------------------------------------------------

  task automatic test_lanes_apart();
    watchdog_ps = 40_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);

    // Lanes 4 to 7 start three sample cycles late
    expect_table(TABLE_WORKLOAD);
    expect_no_run = 1'b1;
    converter_start(CASE_WORKLOAD, 0, 1'b1);
    for (int lane = 4; lane < 8; lane++)
      lane_start_after_ps[lane] += 3 * longint'(period_ps);
    core_cycles(150);
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b0, 1'b1, 1'b0, 1'b0), "STATUS with lanes three words apart");
    expect_no_run = 1'b0;

    restart_lanes(20, CASE_WORKLOAD, 200, 1'b1);
    wait_for_run(400, "run after lanes started together");
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS in a run");

    // lane_rst_n with adc_valid kept high
    core_middle();
    lane_rst_n = 1'b0;
    delay_ps(20 * longint'(period_ps));
    release_lane_reset();
    wait_for_run_end(20, "lane reset with adc_valid high");
    core_cycles(10);
    expect_no_run = 1'b1;
    core_cycles(150);
    reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b0, 1'b0), "STATUS while lanes wait for adc_valid low");
    converter_halt();
    delay_ps(20 * longint'(period_ps));
    expect_no_run = 1'b0;
    converter_start(CASE_WORKLOAD, 600, 1'b1);
    wait_for_run(400, "run after adc_valid fell and rose together");
    expect_continuous = 1'b1;
    core_cycles(200);
  endtask

  // ---------------------------------------------------------------------------
  // lane_slip
  // ---------------------------------------------------------------------------

  // The edges after a given block of a lane's stream are lost, held low or high
  task automatic lose_lane_edges(input int lane, input int index, input int edges, input bit held_high);
    while (!(lane_state[lane] == LANE_STREAM && lane_next[lane] >= index)) begin
      @(posedge lane_clk[lane]);
      delay_ps(10);
    end
    check(lane_next[lane] == index, $sformatf("lane %0d loses its edges from block index %0d, at %0d", lane, index, lane_next[lane]));
    if (held_high)
      lane_hold_edges[lane] = edges;
    else
      lane_skip_edges[lane] = edges;
  endtask

  // Every step falls 1 ps before a core edge, so the first edge of every lane
  // lies in the core cycle after the start, at its phase after the core edge
  task automatic restart_lanes_aligned(input int reset_cycles, input int idle_cycles, input int first_line);
    @(posedge core_clk);
    delay_ps(period_ps - 1);
    assert_lane_reset();
    delay_ps(longint'(reset_cycles) * period_ps);
    release_lane_reset();
    delay_ps(longint'(idle_cycles) * period_ps);
    converter_start(CASE_WORKLOAD, first_line, 1'b1);
  endtask

  task automatic move_lanes(input longint phases [8], input int jitters [8]);
    core_middle();
    assert_lane_reset();
    for (int lane = 0; lane < 8; lane++)
      move_lane(lane, phases[lane], jitters[lane]);
    core_cycles(4);
  endtask

  function automatic void slip_summary(input string what, input int checks_before, input int failures_before);
    $display("%s: %0d failures in %0d checks", what, failures - failures_before, checks - checks_before);
  endfunction

  // A lane that has jittered across the core edge keeps one offset for this
  // many blocks before it loses an edge, well over the 64 cycles after which
  // that offset becomes its home
  localparam int SETTLE_BLOCKS = 200;

  // One edge lost in a run that follows a lane reset. The lanes start
  // idle_cycles after the release at the core edge, or mid-cycle for 0. With
  // jitter_ps, the lane jitters in the run until SETTLE_BLOCKS before the
  // lost block, or with jitter_kept until the end of the step. The run must
  // end before the block of the lost sample cycle is valid, and no run may
  // start until the next lane reset.
  task automatic slip_in_run(input int lane, input int index, input bit held_high, input int idle_cycles,
                             input int first_line, input int jitter_ps, input bit jitter_kept);
    string      what;
    int         checks_before;
    int         failures_before;
    int         runs_before;
    int         steps [3];
    int         jitter_end;
    longint     last_edges;
    longint     lost_cycle;
    longint     shifted_cycle;
    logic [7:0] healthy;

    what = $sformatf("lane %0d at %0d ps, ", lane, lane_phase_ps[lane]);
    if (jitter_ps > 0 && jitter_kept)
      what = {what, $sformatf("%0d ps of jitter through the lost edge, ", jitter_ps)};
    else if (jitter_ps > 0)
      what = {what, $sformatf("%0d ps of jitter until block %0d, ", jitter_ps, index - SETTLE_BLOCKS)};
    if (held_high)
      what = {what, $sformatf("held high at block %0d, ", index)};
    else
      what = {what, $sformatf("missing pulse at block %0d, ", index)};
    if (idle_cycles == 0) begin
      what = {what, "start mid-cycle"};
      restart_lanes(20, CASE_WORKLOAD, first_line, 1'b1);
    end
    else begin
      what = {what, $sformatf("start after %0d cycles", idle_cycles)};
      restart_lanes_aligned(20, idle_cycles, first_line);
    end
    checks_before = checks;
    failures_before = failures;
    wait_for_run(400, $sformatf("%s: run before the lost edge", what));
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), $sformatf("%s: STATUS in the run", what));

    // Jitter across the core edge, then a steady phase unless it is kept.
    // Kept jitter is counted until 8 blocks before the lost one, so that
    // lose_lane_edges still finds that block ahead.
    if (jitter_ps > 0) begin
      expect_continuous = 1'b1;
      lane_jitter_ps[lane] = jitter_ps;
      jitter_end = jitter_kept ? index - 8 : index - SETTLE_BLOCKS;
      steps = '{0, 0, 0};
      @(posedge core_clk);
      last_edges = lane_edges[lane];
      while (lane_next[lane] < jitter_end) begin
        @(posedge core_clk);
        if (lane_edges[lane] - last_edges <= 2)
          steps[lane_edges[lane] - last_edges]++;
        last_edges = lane_edges[lane];
      end
      if (!jitter_kept)
        lane_jitter_ps[lane] = 0;
      $display("%s: %0d, %0d and %0d core cycles with 0, 1 and 2 lane edges", what, steps[0], steps[1], steps[2]);
      check(steps[0] > 0 && steps[2] > 0, $sformatf("%s: the lane edges cross the core edge", what));
    end

    // The shifted offset reaches the core two core edges after the lost edge
    lose_lane_edges(lane, index, 1, held_high);
    expect_continuous = 1'b0;
    lost_cycle = core_edges_until(now_ps() - 10 + period_ps);
    shifted_cycle = lost_cycle + 2;
    wait_for_run_end(40, what);
    $display("%s: the edge was lost in cycle %0d, the run ended in cycle %0d after block index %0d, %0d words before the lost block",
             what, lost_cycle, run_end_cycle, next_index - 1, index - next_index);
    check(next_index <= index, $sformatf("%s: last valid word is block index %0d, before the lost block index %0d", what, next_index - 1, index));
    check(!in_run && run_end_cycle - shifted_cycle <= 10,
          $sformatf("%s: the run ends %0d cycles after the shifted offset, within 10", what, run_end_cycle - shifted_cycle));

    // A steady lane one word behind never comes back to its home, so it stays
    // unhealthy. A jittering lane is caught on the other side instead, fixes
    // a new home and is healthy again, while the latched fault blocks runs.
    healthy = jitter_kept ? 8'hff : ~(8'h01 << lane);
    core_cycles(40);
    reg_expect(ADDR_STATUS, status_value(healthy, 1'b0, 1'b1, 1'b0, 1'b0), $sformatf("%s: STATUS after the lost edge", what));
    expect_no_run = 1'b1;
    runs_before = runs_seen;
    core_cycles(200);
    reg_expect(ADDR_STATUS, status_value(healthy, 1'b0, 1'b1, 1'b0, 1'b0), $sformatf("%s: STATUS 200 cycles later", what));
    check(runs_seen == runs_before, $sformatf("%s: no run after the lost edge, saw %0d", what, runs_seen - runs_before));
    expect_no_run = 1'b0;
    lane_jitter_ps[lane] = 0;
    slip_summary(what, checks_before, failures_before);
  endtask

  // A run, then a lane reset of 17 cycles in it, and lane 1 stops from
  // block 3, three cycles into its ring. Its home is fixed then, and the
  // lanes have not been healthy for 8 cycles. No run may start until the
  // next lane reset.
  task automatic stop_before_healthy(input int edges, input bit held_high, input int first_line);
    string       what;
    int          checks_before;
    int          failures_before;
    int          runs_before;
    longint      shifted_cycle;
    logic [31:0] status;
    logic [7:0]  healthy;

    if (held_high)
      what = $sformatf("lane 1 held high, %0d edges lost", edges);
    else
      what = $sformatf("lane 1 held low, %0d edges lost", edges);
    checks_before = checks;
    failures_before = failures;
    restart_lanes_aligned(20, 16, first_line);
    wait_for_run(400, $sformatf("%s: run before the lane reset", what));
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), $sformatf("%s: STATUS in the run", what));
    restart_lanes_aligned(17, 16, first_line + 250);
    check(!in_run, $sformatf("%s: the lane reset ended the run", what));
    expect_no_run = 1'b1;
    runs_before = runs_seen;
    lose_lane_edges(1, 3, edges, held_high);

    // LANE_FAULT within 34 cycles of the shifted offset. The read is raised
    // no earlier, and the core performs it at or after that.
    shifted_cycle = core_edges_until(now_ps() - 10 + period_ps) + 2;
    while (core_cycle < shifted_cycle + 34)
      @(posedge core_clk);
    reg_read(ADDR_STATUS, status);
    $display("%s: STATUS 0x%08h read between cycles %0d and %0d after the shifted offset",
             what, status, req_rise_cycle - shifted_cycle, ack_cycle - shifted_cycle);
    check(status[9] && !status[8], $sformatf("%s: LANE_FAULT and no run 34 cycles after the shifted offset", what));

    healthy = (edges == 1) ? 8'hfd : 8'hff;
    core_cycles(80);
    reg_expect(ADDR_STATUS, status_value(healthy, 1'b0, 1'b1, 1'b0, 1'b0), $sformatf("%s: STATUS after the stop", what));
    core_cycles(200);
    reg_expect(ADDR_STATUS, status_value(healthy, 1'b0, 1'b1, 1'b0, 1'b0), $sformatf("%s: STATUS 200 cycles later", what));
    check(runs_seen == runs_before, $sformatf("%s: no run after the stop, saw %0d", what, runs_seen - runs_before));
    expect_no_run = 1'b0;
    slip_summary(what, checks_before, failures_before);
  endtask

  // Each step below is a loop with one call, because Verilator inlines every
  // call into the main coroutine and its compile time grows with that
  task automatic test_lane_slip();
    int     values [4];
    longint phases [8];
    int     jitters [8];
    int     stop_edges [3];
    int     steady_lane [3];
    int     steady_index [3];
    int     steady_idle [3];
    int     edge_lane [10];
    int     steps [3];
    int     checks_before;
    int     failures_before;
    int     runs_before;
    longint words_before;
    longint last_edges;

    watchdog_ps = now_ps() + 40_000_000;
    converter_keeps_time = 1'b1;
    load_workload();
    bring_up(-1, 0, 1'b0);
    for (int k = 0; k < 4; k++)
      values[k] = int'($signed(workload_coef[k]));
    write_coefficients(values);
    expect_table(TABLE_WORKLOAD);
    phases = '{744, 254, 85, 674, 823, 92, 734, 674};
    jitters = '{0, 0, 0, 0, 0, 0, 0, 0};
    move_lanes(phases, jitters);

    // One edge lost at steady phases, lane 5 held high with the lanes started
    // 16 and 17 cycles after the lane reset, lane 2 as a missing pulse
    steady_lane = '{5, 5, 2};
    steady_index = '{292, 292, 350};
    steady_idle = '{16, 17, 0};
    for (int step = 0; step < 3; step++)
      slip_in_run(steady_lane[step], steady_index[step], step < 2, steady_idle[step], 300 * step, 0, 1'b0);

    // Lanes 0, 2, 3, 5, 6 and 7 at the core edge, without jitter
    phases = '{0, 469, 2, 0, 470, 2, 939, 2};
    move_lanes(phases, jitters);

    // Stops of lane 1 while the lanes become healthy
    stop_edges = '{1, 7, 9};
    for (int step = 0; step < 6; step++)
      stop_before_healthy(stop_edges[step % 3], step >= 3, 100 * step);

    // One edge lost 2 ps after and 2 ps before the core edge, steady, then
    // after 3 ps of jitter has settled, and last with lane 2 still jittering.
    // Lane 2's steps away are then mostly +1, and the lost edge takes it to
    // -1, the other side.
    edge_lane = '{2, 2, 6, 6, 6, 6, 2, 2, 2, 2};
    for (int step = 0; step < 10; step++)
      slip_in_run(edge_lane[step], (step < 4) ? 300 : 600, step % 2 == 0, 16 + step % 2, 100 * step, (step < 4) ? 0 : 3, step >= 8);

    // Lane 0 at the core edge with 3 ps of jitter from edge to edge, so its
    // synchronized pointer steps by 0, 1 or 2 words. It must stay healthy.
    checks_before = checks;
    failures_before = failures;
    jitters[0] = 3;
    move_lanes(phases, jitters);
    restart_lanes_aligned(20, 16, 700);
    wait_for_run(400, "run with lane 0 jittering at the core edge");
    expect_continuous = 1'b1;
    runs_before = runs_seen;
    words_before = words_checked;
    steps = '{0, 0, 0};
    @(posedge core_clk);
    last_edges = lane_edges[0];
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge core_clk);
      if (lane_edges[0] - last_edges <= 2)
        steps[lane_edges[0] - last_edges]++;
      last_edges = lane_edges[0];
    end
    $display("lane 0 jitter: %0d, %0d and %0d core cycles with 0, 1 and 2 lane_clk[0] edges", steps[0], steps[1], steps[2]);
    check(steps[0] > 0 && steps[2] > 0, "lane 0 edges cross the core edge");
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS after 4000 cycles with lane 0 jittering");
    check(runs_seen == runs_before, "one run all along with lane 0 jittering");
    check(words_checked - words_before > 3900, $sformatf("%0d words checked with lane 0 jittering", words_checked - words_before));
    slip_summary("lane 0 jittering at the core edge", checks_before, failures_before);
  endtask

  // ---------------------------------------------------------------------------
  // tags
  // ---------------------------------------------------------------------------

  task automatic test_tags();
    int first_run_tag;

    watchdog_ps = 40_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    start_workload_a(0, 1'b1);
    wait_for_run(400, "first run");
    expect_continuous = 1'b1;

    // Early in the first run, the window is the issued count
    while (valid_count < 20)
      after_monitor();
    send_ahead(30, 6000, 4'(CAUSE_TAG_WINDOW), "tag not yet issued");
    error_slot();
    send_tag(tag_of_age(issued_at_check() - 1), 6000, 4'h0, "oldest issued tag");
    send_aged(issued_at_check(), 6000, 4'(CAUSE_TAG_WINDOW), "one past the oldest issued tag");
    send_ahead(0, 6000, 4'(CAUSE_TAG_WINDOW), "tag of the row being written next");
    send_ahead(6, 6000, 4'(CAUSE_TAG_WINDOW), "tag of a row written ahead of the output");
    send_mismatched("tags that differ within a word");
    expect_counters("early in the first run");
    expect_coefficients("early in the first run");
    restore_workload_coefficients();
    clear_counters();

    // Past the wrap of the tag counter, the window is 240 words
    while (valid_count < 300)
      after_monitor();
    send_aged(239, 6000, 4'h0, "tag 239 words old");
    send_aged(240, 6000, 4'(CAUSE_TAG_WINDOW), "tag 240 words old");
    send_aged(0, 6000, 4'h0, "newest tag");
    send_ahead(12, 6000, 4'(CAUSE_TAG_WINDOW), "tag twelve rows ahead");
    expect_counters("after the wrap");
    expect_coefficients("after the wrap");
    restore_workload_coefficients();

    // First run ends with the stream
    core_cycles(40);
    expect_continuous = 1'b0;
    first_run_tag = int'((valid_count - 3) % 256);
    converter_halt();
    wait_for_run_end(40, "end of the first run");
    core_cycles(20);
    send_aged(5, 6000, 4'(CAUSE_NOT_RUNNING), "word with no run");
    send_ahead(0, 6000, 4'(CAUSE_NOT_RUNNING | CAUSE_TAG_WINDOW), "word with no run on an unissued tag");
    expect_tag_register("TAG between runs");
    expect_counters("between runs");

    // Second, shorter run from another part of the stream
    restart_lanes(20, CASE_WORKLOAD, 700, 1'b1);
    wait_for_run(400, "second run");
    expect_continuous = 1'b1;
    core_cycles(40);
    send_aged(3, 6000, 4'h0, "word on a block of the second run");
    restore_workload_coefficients();
    error_slot();
    send_tag(first_run_tag, 6000, 4'h0, "word on a block of the first run");
    restore_workload_coefficients();
    expect_coefficients("second run");
    expect_counters("second run");
    core_cycles(30);
    expect_continuous = 1'b0;
    converter_halt();
    wait_for_run_end(40, "end of the second run");
    core_cycles(20);
    expect_tag_register("TAG after both runs");
  endtask

  // ---------------------------------------------------------------------------
  // freeze
  // ---------------------------------------------------------------------------

  // Error words in every cycle while a CTRL write lands
  longint burst_request_cycle;
  longint burst_ack_cycle;

  task automatic burst_with_write(input int words, input logic [31:0] ctrl, output int first);
    first = error_log_count;
    fork
      begin
        for (int index = 0; index < words; index++) begin
          error_slot();
          error_put(random_error_word(tag_of_age(random_range(2, 30)), 3000));
        end
        error_slot();
      end
      begin
        core_cycles(12);
        reg_write(ADDR_CTRL, ctrl);
        burst_request_cycle = req_rise_cycle;
        burst_ack_cycle = ack_cycle;
      end
    join
    core_cycles(6);
    after_monitor();
  endtask

  function automatic int captured_before(input int first, input int words, input longint cycle);
    int count;
    count = 0;
    for (int index = first; index < first + words; index++)
      if (error_log_capture[index] < cycle)
        count++;
    return count;
  endfunction

  task automatic test_freeze();
    localparam int WORDS = 60;
    int          first;
    logic [31:0] accepted;
    logic [31:0] dropped;
    int          values [4];

    watchdog_ps = 40_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    start_workload_a(0, 1'b1);
    wait_for_run(400, "first run");
    expect_continuous = 1'b1;
    write_mu(8);
    write_lane_exclude(8'h0f);
    core_cycles(30);
    table_now = TABLE_NONE;

    // Freeze with errors in flight, accepted ones a prefix of the burst
    burst_with_write(WORDS, 32'h0000_0801, first);
    reg_read(ADDR_ERR_ACCEPT, accepted);
    reg_read(ADDR_ERR_DROP, dropped);
    check(accepted + dropped == WORDS, $sformatf("freeze: %0d accepted and %0d dropped of %0d", accepted, dropped, WORDS));
    check(int'(accepted) >= captured_before(first, WORDS, burst_request_cycle),
          $sformatf("freeze: words before the request are accepted (%0d of %0d)", accepted, captured_before(first, WORDS, burst_request_cycle)));
    check(int'(accepted) <= captured_before(first, WORDS, burst_ack_cycle),
          $sformatf("freeze: no word after the acknowledge is accepted (%0d of %0d)", accepted, captured_before(first, WORDS, burst_ack_cycle)));
    for (int index = 0; index < WORDS; index++)
      if (index < int'(accepted))
        model_accept_word(error_log_data[first + index], "freeze burst");
      else
        model_drop_word(4'(CAUSE_FROZEN));
    error_log_judged = error_log_count;
    model_frozen = 1'b1;
    expect_counters("after freeze");
    expect_coefficients("updates accepted before the freeze land");
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b1, 1'b0), "STATUS frozen");

    // Frozen: words dropped, coefficient writes stand
    for (int index = 0; index < 4; index++)
      send_aged(random_range(1, 20), 3000, 4'(CAUSE_FROZEN), "word while frozen");
    values = model_coef;
    values[1] = 12345;
    values[3] = -777;
    write_coefficients(values);
    expect_coefficients("coefficient write while frozen");
    expect_counters("while frozen");
    clear_counters();

    // LANE_EXCLUDE written while frozen applies to the first words accepted after the unfreeze
    write_lane_exclude(8'hf0);
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00f0, "LANE_EXCLUDE written while frozen");
    send_aged(4, 3000, 4'(CAUSE_FROZEN), "word after the LANE_EXCLUDE write while frozen");
    expect_coefficients("LANE_EXCLUDE write while frozen");
    clear_counters();

    // Unfreeze with errors in flight, accepted ones a suffix of the burst
    burst_with_write(WORDS, 32'h0000_0800, first);
    reg_read(ADDR_ERR_ACCEPT, accepted);
    reg_read(ADDR_ERR_DROP, dropped);
    check(accepted + dropped == WORDS, $sformatf("unfreeze: %0d accepted and %0d dropped of %0d", accepted, dropped, WORDS));
    check(int'(dropped) >= captured_before(first, WORDS, burst_request_cycle),
          $sformatf("unfreeze: words before the request are dropped (%0d of %0d)", dropped, captured_before(first, WORDS, burst_request_cycle)));
    check(int'(dropped) <= captured_before(first, WORDS, burst_ack_cycle + 4),
          $sformatf("unfreeze: words soon after the acknowledge are accepted (%0d dropped)", dropped));
    for (int index = 0; index < WORDS; index++)
      if (index < int'(dropped))
        model_drop_word(4'(CAUSE_FROZEN));
      else
        model_accept_word(error_log_data[first + index], "unfreeze burst");
    error_log_judged = error_log_count;
    model_frozen = 1'b0;
    expect_counters("after unfreeze");
    expect_coefficients("coefficient written while frozen, then updated");
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS after unfreeze");

    send_aged(5, 3000, 4'h0, "word after unfreeze");
    expect_coefficients("after unfreeze");

    // Back-to-back words outside a freeze, every one accepted
    clear_counters();
    for (int index = 0; index < 8; index++) begin
      @(posedge core_clk);
      delay_ps(100);
      error_put(random_error_word(tag_of_age(random_range(1, 20)), 3000));
    end
    error_slot();
    settle_errors("back-to-back words");
    check(model_accept == 8, $sformatf("back-to-back words: %0d of 8 in the window", model_accept));
    expect_counters("back-to-back words");
    expect_coefficients("back-to-back words");
    restore_workload_coefficients();
    core_cycles(80);
    check(table_now == TABLE_WORKLOAD, "output back on table A");

    // Freeze held across a minimum lane reset
    // Set B is loaded first, because set A equals the coefficients' reset values.
    for (int k = 0; k < 4; k++)
      values[k] = int'($signed(workload_coef_b[k]));
    table_now = TABLE_NONE;
    write_coefficients(values);
    expect_table_after(TABLE_WORKLOAD_B, 20);
    write_lane_exclude(8'h84);
    reg_write(ADDR_CTRL, 32'h0000_0801);
    model_frozen = 1'b1;
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b1, 1'b0), "STATUS frozen before the lane reset");
    clear_counters();
    check(table_now == TABLE_WORKLOAD_B, "output on table B before the lane reset");
    expect_continuous = 1'b0;
    core_middle();
    assert_lane_reset();
    fork
      begin
        delay_ps(16 * longint'(period_ps));
        release_lane_reset();
      end
      begin
        core_cycles(10);
        send_error(random_error_word(tag_of_age(random_range(2, 30)), 3000));
      end
    join
    fork
      begin
        reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b1, 1'b0), "first access after the minimum lane reset: STATUS frozen");
        reg_expect(ADDR_CTRL, 32'h0000_0801, "lane reset while frozen keeps CTRL");
        reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0084, "lane reset while frozen keeps LANE_EXCLUDE");
      end
      begin
        for (int index = 0; index < 3; index++)
          send_error(random_error_word(tag_of_age(random_range(2, 30)), 3000));
      end
    join
    settle_errors("word while frozen with no run");
    check(model_drop == 4 && model_cause == 4'(CAUSE_FROZEN | CAUSE_NOT_RUNNING),
          $sformatf("bench arithmetic drops the four words as FROZEN and NOT_RUNNING, %0d words, causes %b", model_drop, model_cause));
    expect_counters("words while frozen across the lane reset");
    check(model_coef == values, "bench model keeps the coefficients across the lane reset");
    expect_coefficients("lane reset while frozen keeps the coefficients");

    // Unfreeze, then a run under the kept LANE_EXCLUDE
    clear_counters();
    reg_write(ADDR_CTRL, 32'h0000_0800);
    model_frozen = 1'b0;
    reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b0, 1'b0), "STATUS after unfreeze with the lanes stopped");
    send_aged(random_range(2, 30), 3000, 4'(CAUSE_NOT_RUNNING), "word after unfreeze with no run");
    expect_counters("after unfreeze with no run");
    converter_start(CASE_WORKLOAD, random_range(1, 900), 1'b1);
    wait_for_run(400, "run after the lane reset while frozen");
    expect_continuous = 1'b1;
    core_cycles(20);
    exclusion_traffic(8'h00, "word after the lane reset while frozen, LANE_EXCLUDE kept");
    for (int index = 0; index < 4; index++)
      send_aged(random_range(1, 20), 3000, 4'h0, "word after the lane reset while frozen");
    expect_coefficients("updates after the lane reset while frozen");
    expect_counters("after the lane reset while frozen");
    restore_workload_coefficients();
    core_cycles(80);
    check(table_now == TABLE_WORKLOAD, "output back on table A after the lane reset");
  endtask

  // ---------------------------------------------------------------------------
  // lms
  // ---------------------------------------------------------------------------

  task automatic test_lms();
    localparam int GROUP = 8;
    int           start;
    int           stop;
    int           values [4];
    int           samples [4];
    int           expected [4];
    bit           saturated_high;
    bit           saturated_low;
    logic [119:0] word;

    watchdog_ps = 40_000_000;
    load_workload();
    load_errors("tests/cases/lms.err.txt");
    check(error_words > 8, "lms.err.txt holds error words");

    // The stream wraps before block 0, so every block of the file reaches the output
    bring_up(-1, 0, 1'b0);
    for (int k = 0; k < 4; k++)
      values[k] = error_init[k];
    model_mu = error_mu[0];
    if (model_mu != 6)
      write_mu(model_mu);
    start_workload_a(workload_lines - 60, 1'b1);
    for (int k = 0; k < 4; k++)
      check(values[k] == model_coef[k] || error_words == 0, "lms.err.txt starts from coefficient set A");
    wait_for_run(400, "lms run");
    expect_continuous = 1'b1;
    for (int line = 0; line < workload_lines; line++)
      line_cycle[line] = -1;

    // Reference check of the file against the bench's own update rules
    values = model_coef;
    for (int index = 0; index < error_words; index++) begin
      for (int n = 0; n < 4; n++)
        samples[n] = sample_of(CASE_WORKLOAD, error_block[index], error_index[index][n]);
      lms_step(samples, error_radial[index], error_mu[index], values);
      for (int k = 0; k < 4; k++)
        expected[k] = error_after[index][k];
      check(values == expected, $sformatf("lms.err.txt word %0d follows the update rules", index));
      values = expected;
    end

    // Words in groups of equal MU, each sent once its last block has a tag
    start = 0;
    saturated_high = 1'b0;
    saturated_low = 1'b0;
    table_now = TABLE_NONE;
    while (start < error_words) begin
      stop = start;
      while (stop + 1 < error_words && stop + 1 - start < GROUP && error_mu[stop + 1] == error_mu[start])
        stop++;
      if (error_mu[start] != model_mu)
        write_mu(error_mu[start]);
      wait_for_line(error_block[stop], 2 * workload_lines, "lms block");
      for (int index = start; index <= stop; index++) begin
        error_slot();
        check(line_cycle[error_block[index]] >= 0 && ((tag_count_at_check() - 1 - line_tag[error_block[index]]) & 8'hff) < 240,
              $sformatf("lms word %0d sent while its block is in the window", index));
        word = error_word_one_tag(line_tag[error_block[index]], error_index[index], error_radial[index]);
        error_put(word);
      end
      error_slot();
      settle_errors("lms group");
      for (int k = 0; k < 4; k++) begin
        check(model_coef[k] == error_after[stop][k], $sformatf("bench model agrees with lms.err.txt after word %0d, c%0d", stop, k));
        model_coef[k] = error_after[stop][k];
        saturated_high |= model_coef[k] == 32767;
        saturated_low |= model_coef[k] == -32768;
      end
      expect_coefficients($sformatf("coefficients after lms word %0d", stop));
      start = stop + 1;
    end
    check(saturated_high && saturated_low, "the lms case reaches both +32767 and -32768");
    expect_counters("after the lms words");
    exclusion_words();
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------

  task automatic wait_cfg_cycle(input longint target);
    while (cfg_cycle < target)
      @(posedge cfg_clk);
  endtask

  // Continuous error words until a register write has been acknowledged
  task automatic stream_errors_during_write(input logic [11:0] address, input logic [31:0] data, output int first, output int words,
                                           output int upper, output int lower);
    bit stop;
    stop = 1'b0;
    first = error_log_count;
    fork
      begin
        while (!stop) begin
          error_slot();
          error_put(random_error_word(random_range(0, 255), 3000));
        end
        error_slot();
      end
      begin
        core_cycles(8);
        reg_write(address, data);
        stop = 1'b1;
      end
    join
    words = error_log_count - first;
    upper = captured_after(first, words, req_rise_cycle);
    lower = captured_after(first, words, ack_cycle);
    core_cycles(4);
    after_monitor();
  endtask

  function automatic int captured_after(input int first, input int words, input longint cycle);
    int count;
    count = 0;
    for (int index = first; index < first + words; index++)
      if (error_log_capture[index] > cycle)
        count++;
    return count;
  endfunction

  // The update lands 7 cycles after the capture edge. A write's landing cycle is
  // measured at the output, then repeated 100 cfg cycles later, which moves the
  // cfg edges 75 ps against the core edges. Both start where every cfg edge of
  // the transfer stays over 70 ps from a core edge, so the landing cycle holds
  // and the update can be placed one cycle before, on or after it.
  function automatic longint quiet_cfg_cycle(input longint from);
    longint cycle;
    longint phase;
    cycle = from;
    forever begin
      phase = (cfg_edge_time(cycle) - clock_origin_ps) % period_ps;
      if (phase >= 70 && phase <= 100)
        return cycle;
      cycle++;
    end
  endfunction

  task automatic coefficient_meet();
    localparam int VALUE = 1000;
    localparam int LATER = 100;
    longint       start;
    longint       landing;
    longint       predicted;
    longint       update;
    longint       seen;
    int           base [4];
    int           changed [4];
    int           written [4];
    int           samples [4];
    int           radials [4];
    bit           known;
    bit           met;
    logic [119:0] word;

    for (int k = 0; k < 4; k++)
      base[k] = int'($signed(workload_coef[k]));
    check(base[2] != VALUE, "write value differs from c2 of set A");

    met = 1'b0;
    for (int offset = -1; offset <= 1; offset++) begin

      // Landing cycle of a write
      wait_for_table(TABLE_WORKLOAD);
      start = quiet_cfg_cycle(cfg_cycle + 2);
      watch_cycle = -1;
      watch_on = 1'b1;
      wait_cfg_cycle(start);
      reg_write(ADDR_COEF0 + 12'h8, VALUE);
      core_cycles(30);
      after_monitor();
      table_now = TABLE_NONE;
      watch_on = 1'b0;
      check(watch_cycle >= 0, "a coefficient write reaches the output");
      landing = watch_cycle - 14;
      restore_workload_coefficients();
      wait_for_table(TABLE_WORKLOAD);

      // The same write later, with an update near it
      predicted = landing + core_edges_until(cfg_edge_time(start + LATER)) - core_edges_until(cfg_edge_time(start));
      update = predicted + offset;
      watch_cycle = -1;
      watch_on = 1'b1;
      fork
        begin
          wait_cfg_cycle(start + LATER);
          reg_write(ADDR_COEF0 + 12'h8, VALUE);
        end
        begin
          while (core_cycle < update - 10)
            after_monitor();
          error_slot();
          word = random_error_word(tag_of_age(3), 12000);
          error_put(word);
          error_slot();
        end
      join
      check(error_log_capture[error_log_count - 1] == update - 8, "error captured in its planned cycle");
      core_cycles(30);
      after_monitor();
      table_now = TABLE_NONE;
      watch_on = 1'b0;
      seen = watch_cycle - 14;

      word_samples(word, samples, radials, known);
      check(known, "block of the meeting word is known");
      changed = base;
      lms_step(samples, radials, model_mu, changed);
      written = base;
      written[2] = VALUE;
      lms_step(samples, radials, model_mu, written);
      check(changed[2] != VALUE && written[2] != VALUE, "the meeting word moves c2");
      error_log_judged = error_log_count;
      model_accept++;

      model_coef = changed;
      if (seen < update) begin
        check(seen == predicted, $sformatf("write lands in its predicted cycle %0d, seen %0d", predicted, seen));
        model_coef[2] = written[2];
      end
      else begin
        check(seen == update, $sformatf("first change at the update cycle %0d, seen %0d", update, seen));
        model_coef[2] = VALUE;
        met |= update == predicted;
      end
      $display("c2 write in cycle %0d, update in cycle %0d: c2 expected %0d", predicted, update, model_coef[2]);
      expect_coefficients($sformatf("write and update %0d cycles apart", offset));
      restore_workload_coefficients();
    end
    check(met, "a write and an update of c2 met in one cycle");
  endtask

  task automatic wait_for_table(input int table_id);
    int waited;
    waited = 0;
    while (table_now != table_id && waited < 200) begin
      after_monitor();
      waited++;
    end
    check(table_now == table_id, "output back on its table");
    core_cycles(4);
  endtask

  task automatic test_registers();
    longint      count_before;
    int          issued_before;
    logic [31:0] value;
    logic [11:0] address;
    int          first;
    int          words;
    int          values [4];
    int          upper;
    int          lower;
    logic [11:0] undefined [15] = '{12'h06c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h410, 12'h800, 12'h810,
                                    12'hffc, 12'h014 | 12'h400, 12'h204, 12'h08c, 12'h0ac, 12'h42c, 12'h82c};
    logic [11:0] misaligned [13] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h007, 12'h011, 12'h012, 12'h016,
                                     12'h021, 12'h02a, 12'h02d, 12'h02e, 12'h02f};

    watchdog_ps = 30_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    expect_reset_registers("reset values");
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, "reset values");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");

    // Read-only registers
    reg_write(ADDR_ID, 32'hffff_ffff);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(ADDR_TAG, 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE, "ID ignores writes");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS ignores writes");
    reg_expect(ADDR_TAG, 32'h0, "TAG ignores writes");

    // CTRL fields
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    reg_expect(ADDR_CTRL, 32'h0000_0f00, "CTRL holds MU and FREEZE only");
    reg_write(ADDR_CTRL, 32'h0000_0a01);
    reg_expect(ADDR_CTRL, 32'h0000_0a01, "CTRL with FREEZE");
    reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b1, 1'b0), "STATUS frozen with an empty pipeline");
    reg_write(ADDR_CTRL, CTRL_RESET);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after unfreeze");
    exclusion_register();

    // Coefficients are 16 bits, read sign-extended
    for (int k = 0; k < 4; k++) begin
      address = ADDR_COEF0 + 12'(4 * k);
      reg_write(address, 32'habcd_8001 + k);
      reg_expect(address, 32'hffff_8001 + k, $sformatf("COEF%0d negative", k));
      reg_write(address, 32'h1234_7ff0 + k);
      reg_expect(address, 32'h0000_7ff0 + k, $sformatf("COEF%0d positive", k));
    end
    for (int k = 0; k < 4; k++)
      values[k] = int'($signed(reset_coef[k]));
    write_coefficients(values);

    // Counters and causes without a run
    for (int index = 0; index < 3; index++)
      send_aged(index, 3000, 4'(CAUSE_NOT_RUNNING | CAUSE_TAG_WINDOW), "word with nothing issued");
    error_slot();
    error_put(error_word('{1, 2, 1, 1}, '{3, 4, 5, 6}, '{100, 200, 300, 400}));
    error_slot();
    settle_one(4'(CAUSE_NOT_RUNNING | CAUSE_TAG_WINDOW | CAUSE_TAG_MISMATCH), "mismatched word with nothing issued");
    expect_counters("drops with no run");

    // Undefined and misaligned addresses, with LANE_EXCLUDE set so that none reads it
    write_lane_exclude(8'ha5);
    for (int index = 0; index < 15; index++) begin
      reg_expect(undefined[index], 32'h0, "undefined address reads zero");
      reg_write(undefined[index], 32'hffff_ffff);
    end
    for (int index = 0; index < 13; index++) begin
      reg_expect(misaligned[index], 32'h0, "misaligned address reads zero");
      reg_write(misaligned[index], 32'hffff_ffff);
    end
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00a5, "LANE_EXCLUDE after writes to unused addresses");
    write_lane_exclude(8'h00);
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after writes to unused addresses");
    expect_coefficients("coefficients after writes to unused addresses");
    expect_counters("counters after writes to unused addresses");

    // Write one to clear, any write clears a counter
    reg_write(ADDR_DROP_CAUSE, 32'h1);
    model_cause &= 4'b1110;
    reg_expect(ADDR_DROP_CAUSE, {28'h0, model_cause}, "DROP_CAUSE bit 0 cleared alone");
    reg_write(ADDR_DROP_CAUSE, 32'h0);
    reg_expect(ADDR_DROP_CAUSE, {28'h0, model_cause}, "DROP_CAUSE keeps bits written with zero");
    reg_write(ADDR_ERR_DROP, 32'h1234);
    model_drop = 0;
    expect_counters("ERR_DROP cleared by a write");

    // Clear and count in the same stretch of cycles
    stream_errors_during_write(ADDR_ERR_DROP, 32'h0, first, words, upper, lower);
    error_log_judged = error_log_count;
    reg_read(ADDR_ERR_DROP, value);
    check(int'(value) <= upper && int'(value) >= lower,
          $sformatf("ERR_DROP written during drops counts only later drops: %0d within %0d to %0d", value, lower, upper));
    stream_errors_during_write(ADDR_DROP_CAUSE, 32'hf, first, words, upper, lower);
    error_log_judged = error_log_count;
    reg_read(ADDR_DROP_CAUSE, value);
    check(value == 32'ha, $sformatf("DROP_CAUSE cleared during drops holds the causes of later drops, reads %h", value));
    clear_counters();
    expect_counters("counters cleared");

    // With a run
    start_workload_a(0, 1'b1);
    wait_for_run(400, "run");
    expect_continuous = 1'b1;
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS in a run");
    core_cycles(20);
    send_aged(2, 3000, 4'h0, "accepted word");
    restore_workload_coefficients();
    expect_counters("accepted word");
    reg_write(ADDR_ERR_ACCEPT, 32'h55);
    model_accept = 0;
    expect_counters("ERR_ACCEPT cleared by a write");

    count_before = valid_count;
    issued_before = issued;
    reg_read(ADDR_TAG, value);
    check(((int'(value[7:0]) - int'(count_before)) & 8'hff) <= int'(valid_count - count_before),
          $sformatf("TAG.TAG_COUNT %0d between the bench counts %0d and %0d", value[7:0], count_before % 256, valid_count % 256));
    check(int'(value[16:8]) >= issued_before && int'(value[16:8]) <= issued,
          $sformatf("TAG.ISSUED %0d between the bench counts %0d and %0d", value[16:8], issued_before, issued));

    coefficient_meet();
    wait_for_table(TABLE_WORKLOAD);
    expect_counters("after the meeting writes");

    exclusion_write_in_traffic(8'h0f, 8'hf0, "LANE_EXCLUDE 0f to f0 in mid-traffic");
    exclusion_write_in_traffic(8'hf0, 8'h66, "LANE_EXCLUDE f0 to 66 in mid-traffic");
    wait_for_table(TABLE_WORKLOAD);
    core_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // rounding
  // ---------------------------------------------------------------------------

  // A constant stream has a constant L, so P is zero, cos is 127 and Q is zero
  function automatic logic [1023:0] level_word(input int x, input int values [4]);
    longint        sum;
    longint        y;
    int            amplitude;
    logic [7:0]    in_phase;
    logic [1023:0] word;
    sum = longint'(values[0]) * 64'sd262144 + longint'(values[1]) * x * 64'sd4096
        + longint'(values[2]) * x * x * 64'sd64 + longint'(values[3]) * x * x * x;
    y = (sum + 64'sd524288) >>> 20;
    if (y < 1)
      y = 1;
    if (y > 4095)
      y = 4095;
    amplitude = 0;
    while ((amplitude + 1) * (amplitude + 1) <= 16 * y)
      amplitude++;
    in_phase = 8'((amplitude * 127 + 128) >>> 8);
    for (int sample = 0; sample < 64; sample++)
      word[16 * sample +: 16] = {8'h00, in_phase};
    return word;
  endfunction

  task automatic level_step(input int x, input int values [4], input string what);
    logic [1023:0] expected;
    int            wrong;
    level_sample = 6'(x);
    for (int k = 0; k < 4; k++)
      if (values[k] != model_coef[k]) begin
        reg_write(ADDR_COEF0 + 12'(4 * k), {16'h0, values[k][15:0]});
        model_coef[k] = values[k];
      end
    core_cycles(24);
    expected = level_word(x, values);
    for (int index = 0; index < 4; index++) begin
      after_monitor();
      wrong = -1;
      for (int sample = 63; sample >= 0; sample--)
        if (fld_data[16 * sample +: 16] !== expected[16 * sample +: 16])
          wrong = sample;
      check(fld_valid && wrong < 0,
            $sformatf("%s, x %0d: fld_valid %b, sample %0d reads %h, expected %h", what, x, fld_valid, wrong,
                      wrong < 0 ? 16'h0 : fld_data[16 * wrong +: 16], expected[15:0]));
    end
  endtask

  // Each edge set puts the sum of its x exactly on the rounding edge of y = 3
  // ((sum + 2^19) a multiple of 2^20), so a lost carry or partial product bit
  // anywhere below the result gives y = 2 and I = 2 instead of 3. The sets are
  // chosen so that the final adder takes carries out of bits 12 to 15.
  task automatic test_rounding();
    int edge_x [4] = '{29, 13, 49, 1};
    int edge_coef [4][4] = '{'{2881, -855, -14184, 4608}, '{-484, 1418, 5616, -3072},
                             '{-12926, 15426, -9840, 15360}, '{21, -465, -15600, 19456}};
    int values [4];

    watchdog_ps = 20_000_000;
    bring_up(-1, 0, 1'b0);
    table_now = TABLE_NONE;
    level_sample = 6'd0;
    converter_start(CASE_LEVEL, 0, 1'b1);
    for (int waited = 0; waited < 400 && !in_run; waited++)
      after_monitor();
    check(in_run, "level stream: a run starts within 400 cycles");
    expect_continuous = 1'b1;

    for (int set = 0; set < 4; set++) begin
      values = edge_coef[set];
      check(level_word(edge_x[set], values) == {64{16'h0003}}, "edge set gives I = 3");
      level_step(edge_x[set], values, $sformatf("edge set %0d", set));
    end

    // Square codes of every x, with c2 = 1.0 so that one wrong digit moves y by
    // at least one. c0 puts y at 3 with half an LSB either way.
    for (int x = 0; x < 64; x++) begin
      values = '{12 - 4 * x * x, 0, 16384, 0};
      level_step(x, values, "square sweep");
    end

    expect_continuous = 1'b0;
    converter_halt();
    wait_for_run_end(40, "end of the level stream");
  endtask

  // ---------------------------------------------------------------------------
  // phase
  // ---------------------------------------------------------------------------

  task automatic test_phase();
    watchdog_ps = 40_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);
    start_workload_a(0, 1'b1);
    wait_for_run(400, "run");
    expect_continuous = 1'b1;
    core_cycles(6000);
    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b0, 1'b0), "STATUS after the long run");
    check(runs_seen == 1, "one run all along");
    check(words_checked > 5000, $sformatf("%0d words checked", words_checked));
  endtask

  // ---------------------------------------------------------------------------
  // counters
  // ---------------------------------------------------------------------------

  task automatic test_counters();
    watchdog_ps = 160_000_000;
    load_workload();
    bring_up(-1, 0, 1'b0);

    // ERR_DROP saturates at 65,535, with nothing issued every word is dropped
    check(issued == 0, "no word issued before the first run");
    stream_words(65534, 0, 255, 20000);
    reg_expect(ADDR_ERR_DROP, 32'h0000_fffe, "ERR_DROP one below its maximum");
    stream_words(1, 0, 255, 20000);
    reg_expect(ADDR_ERR_DROP, 32'h0000_ffff, "ERR_DROP at its maximum");
    stream_words(40, 0, 255, 20000);
    model_drop = 65535;
    model_cause = 4'(CAUSE_NOT_RUNNING | CAUSE_TAG_WINDOW);
    expect_counters("ERR_DROP held at its maximum");
    expect_coefficients("after the saturating drops");
    reg_write(ADDR_ERR_DROP, 32'h0);
    stream_words(1, 0, 255, 20000);
    model_drop = 1;
    expect_counters("ERR_DROP counts again after a clear at its maximum");
    clear_counters();

    // ERR_ACCEPT saturates at 65,535. With a radial error of at most 65 the
    // projected error rounds to zero, so every word is accepted and the
    // output stays on table A.
    start_workload_a(0, 1'b1);
    wait_for_run(400, "run");
    expect_continuous = 1'b1;
    core_cycles(300);
    check(issued == 256, "the window is 240 words before the accepted stream");
    stream_words(65534, 2, 200, 65);
    reg_expect(ADDR_ERR_ACCEPT, 32'h0000_fffe, "ERR_ACCEPT one below its maximum");
    stream_words(1, 2, 200, 65);
    reg_expect(ADDR_ERR_ACCEPT, 32'h0000_ffff, "ERR_ACCEPT at its maximum");
    stream_words(40, 2, 200, 65);
    model_accept = 65535;
    expect_counters("ERR_ACCEPT held at its maximum");
    expect_coefficients("after words whose update rounds to zero");
    reg_write(ADDR_ERR_ACCEPT, 32'h0);
    stream_words(1, 2, 200, 65);
    model_accept = 1;
    expect_counters("ERR_ACCEPT counts again after a clear at its maximum");
    core_cycles(40);
    check(runs_seen == 1, "one run all along");
  endtask
