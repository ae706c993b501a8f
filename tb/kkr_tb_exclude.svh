// =============================================================================
// kkr_tb_exclude.svh : lane exclusion of the adaptation
// =============================================================================

  // ---------------------------------------------------------------------------
  // Error words on chosen lanes
  // ---------------------------------------------------------------------------

  // Largest sample of a lane in the block of a tag, so the error moves all four terms
  function automatic int lane_index(input int tag, input int lane);
    int best;
    best = 8 * lane;
    for (int index = 8 * lane + 1; index < 8 * lane + 8; index++)
      if (sample_of(tag_case[tag], tag_line[tag], index) > sample_of(tag_case[tag], tag_line[tag], best))
        best = index;
    return best;
  endfunction

  function automatic logic [119:0] lanes_word(input int tag, input int lanes [4], input int radial_limit);
    int indexes [4];
    int radials [4];
    for (int n = 0; n < 4; n++) begin
      indexes[n] = lane_index(tag, lanes[n]);
      radials[n] = random_range(radial_limit / 2, radial_limit);
      if (random_word() % 2 == 0)
        radials[n] = -radials[n];
    end
    return error_word_one_tag(tag, indexes, radials);
  endfunction

  // Coefficients after a word judged under one exclusion value
  function automatic void excluded_step(input logic [119:0] word, input logic [7:0] exclude, inout int coef [4]);
    int samples [4];
    int radials [4];
    bit known;
    word_samples(word, samples, radials, known);
    lms_step_kept(samples, radials, kept_errors(word, exclude), model_mu, coef);
  endfunction

  function automatic bit exclusion_shows(input logic [119:0] word, input logic [7:0] exclude, input logic [7:0] other);
    int with_value [4];
    int with_other [4];
    with_value = model_coef;
    with_other = model_coef;
    excluded_step(word, exclude, with_value);
    excluded_step(word, other, with_other);
    return with_value != with_other && with_value != model_coef;
  endfunction

  // An accepted word on lanes 1, 2, 4 and 7, judged with the value that LANE_EXCLUDE must hold
  task automatic exclusion_traffic(input logic [7:0] other, input string what);
    int           lanes [4] = '{1, 2, 4, 7};
    int           tag;
    logic [119:0] word;
    table_now = TABLE_NONE;
    table_switch_cycle = -1;
    error_slot();
    tag = tag_of_age(3);
    check(tag_known[tag], $sformatf("%s: block of the word is known", what));
    word = lanes_word(tag, lanes, 12000);
    check(exclusion_shows(word, model_exclude, other),
          $sformatf("%s: the word tells LANE_EXCLUDE %02h from %02h", what, model_exclude, other));
    error_put(word);
    error_slot();
    settle_one(4'h0, what);
    expect_coefficients(what);
    restore_workload_coefficients();
  endtask

  // Word with the tag of error 1 one older than the others, error 1 in lane 3
  task automatic send_mismatched_lane3(input string what);
    int tags [4];
    int indexes [4] = '{5, 27, 44, 60};
    int radials [4];
    error_slot();
    for (int n = 0; n < 4; n++) begin
      tags[n] = tag_of_age(n == 1 ? 3 : 2);
      radials[n] = random_range(-12000, 12000);
    end
    error_put(error_word(tags, indexes, radials));
    error_slot();
    settle_one(4'(CAUSE_TAG_MISMATCH), what);
  endtask

  // ---------------------------------------------------------------------------
  // Register
  // ---------------------------------------------------------------------------

  task automatic exclusion_register();
    logic [11:0] neighbours [6] = '{ADDR_ERR_ACCEPT, ADDR_ERR_DROP, ADDR_DROP_CAUSE, 12'h030, 12'h03c, ADDR_TAG};

    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, "LANE_EXCLUDE reset value");
    reg_write(ADDR_LANE_EXCLUDE, 32'hffff_ffff);
    model_exclude = 8'hff;
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00ff, "LANE_EXCLUDE holds bits 7 to 0, upper bits zero");
    reg_write(ADDR_LANE_EXCLUDE, 32'h5a5a_5aa5);
    model_exclude = 8'ha5;
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00a5, "LANE_EXCLUDE pattern a5");
    write_lane_exclude(8'h5a);
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_005a, "LANE_EXCLUDE pattern 5a");
    reg_expect(ADDR_ID, ID_VALUE, "ID with LANE_EXCLUDE set");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL keeps its value after LANE_EXCLUDE writes");
    expect_coefficients("coefficients after LANE_EXCLUDE writes");

    // Neighbouring addresses neither read nor write it
    for (int index = 0; index < 6; index++)
      reg_write(neighbours[index], 32'h0000_00ff);
    model_accept = 0;
    model_drop = 0;
    model_cause = 4'h0;
    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_005a, "LANE_EXCLUDE after writes to its neighbours");
    expect_counters("counters after writes to the neighbours of LANE_EXCLUDE");
    reg_expect(12'h030, 32'h0, "0x030 reads zero with LANE_EXCLUDE set");
    reg_expect(12'h03c, 32'h0, "0x03c reads zero with LANE_EXCLUDE set");
  endtask

  // ---------------------------------------------------------------------------
  // Words of exclude.err.txt
  // ---------------------------------------------------------------------------

  task automatic wait_for_fresh_line(input int line, input string what);
    if (line_cycle[line] < 0 || core_cycle - line_cycle[line] > 150) begin
      line_cycle[line] = -1;
      wait_for_line(line, 2 * workload_lines, what);
    end
  endtask

  task automatic exclusion_words();
    int           values [4];
    int           samples [4];
    int           expected [4];
    int           tag;
    int           masks;
    logic [7:0]   exclude;
    logic [119:0] word;

    load_errors("tests/cases/exclude.err.txt");
    check(error_words >= 40 && error_words % 4 == 0, $sformatf("exclude.err.txt holds groups of four words, %0d", error_words));

    // Reference check of the file against the bench's own update rules
    for (int k = 0; k < 4; k++)
      values[k] = error_init[k];
    for (int index = 0; index < error_words; index++) begin
      for (int n = 0; n < 4; n++)
        samples[n] = sample_of(CASE_WORKLOAD, error_block[index], error_index[index][n]);
      word = error_word_one_tag(0, error_index[index], error_radial[index]);
      lms_step_kept(samples, error_radial[index], kept_errors(word, 8'(error_exclude[index])), error_mu[index], values);
      for (int k = 0; k < 4; k++)
        expected[k] = error_after[index][k];
      check(values == expected, $sformatf("exclude.err.txt word %0d follows the update rules", index));
      values = expected;
    end

    table_now = TABLE_NONE;
    table_switch_cycle = -1;
    for (int k = 0; k < 4; k++)
      values[k] = error_init[k];
    write_coefficients(values);
    if (model_mu != error_init[4])
      write_mu(error_init[4]);
    clear_counters();

    // Four words on one block for each value, back to back
    masks = 0;
    for (int start = 0; start < error_words; start += 4) begin
      exclude = 8'(error_exclude[start]);
      write_lane_exclude(exclude);
      masks++;
      wait_for_fresh_line(error_block[start], "exclude block");
      tag = line_tag[error_block[start]];
      for (int index = start; index < start + 4; index++) begin
        error_slot();
        check(((tag_count_at_check() - 1 - tag) & 8'hff) < 240, $sformatf("exclude word %0d sent while its block is in the window", index));
        error_put(error_word_one_tag(tag, error_index[index], error_radial[index]));
      end
      error_slot();
      settle_errors("exclude group");
      for (int k = 0; k < 4; k++) begin
        check(model_coef[k] == error_after[start + 3][k], $sformatf("bench model agrees with exclude.err.txt after word %0d, c%0d", start + 3, k));
        model_coef[k] = error_after[start + 3][k];
      end
      expect_coefficients($sformatf("LANE_EXCLUDE %02h, coefficients after word %0d", exclude, start + 3));
    end
    check(model_accept == error_words, $sformatf("every exclude word accepted, %0d of %0d", model_accept, error_words));
    expect_counters("after the exclude words");

    // Excluded errors still take part in the tag check
    write_lane_exclude(8'hff);
    send_mismatched("tags that differ, every lane excluded");
    write_lane_exclude(8'h08);
    send_mismatched_lane3("tags that differ in the excluded lane 3 alone");
    expect_coefficients("after the mismatched words");
    expect_counters("after the mismatched words");
    $display("exclude words: %0d values of LANE_EXCLUDE, %0d words", masks, error_words);
  endtask

  // ---------------------------------------------------------------------------
  // A write in mid-traffic
  // ---------------------------------------------------------------------------

  // Error words in every cycle while a LANE_EXCLUDE write lands. Every word
  // before some word of the burst takes the old value and every word from it
  // the new one, so the coefficients equal one of the splits that the request
  // and the acknowledge allow.
  task automatic exclusion_write_in_traffic(input logic [7:0] old_value, input logic [7:0] new_value, input string what);
    localparam int WORDS = 60;
    int           first;
    int           lower;
    int           upper;
    int           matched;
    int           base [4];
    int           candidate [4];
    int           values [4];
    int           lanes [4];
    longint       request;
    longint       acknowledge;
    logic [31:0]  value;

    table_now = TABLE_NONE;
    table_switch_cycle = -1;
    if (model_exclude != old_value)
      write_lane_exclude(old_value);
    base = model_coef;
    first = error_log_count;
    fork
      begin
        for (int index = 0; index < WORDS; index++) begin
          error_slot();
          for (int n = 0; n < 4; n++)
            lanes[n] = random_range(0, 7);
          error_put(lanes_word(tag_of_age(random_range(2, 30)), lanes, 4000));
        end
        error_slot();
      end
      begin
        core_cycles(10);
        reg_write(ADDR_LANE_EXCLUDE, {24'h0, new_value});
        request = req_rise_cycle;
        acknowledge = ack_cycle;
      end
    join
    core_cycles(6);
    after_monitor();

    lower = captured_before(first, WORDS, request);
    upper = captured_before(first, WORDS, acknowledge);
    check(lower > 0 && upper < WORDS, $sformatf("%s: the write lands within the burst (%0d to %0d of %0d words)", what, lower, upper, WORDS));
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_COEF0 + 12'(4 * k), value);
      values[k] = int'($signed(value[15:0]));
    end
    matched = -1;
    for (int split = lower; split <= upper; split++) begin
      candidate = base;
      for (int index = 0; index < WORDS; index++)
        excluded_step(error_log_data[first + index], index < split ? old_value : new_value, candidate);
      if (candidate == values && matched < 0)
        matched = split;
    end
    check(matched >= 0, $sformatf("%s: coefficients (%0d, %0d, %0d, %0d) equal the update with %02h before one word and %02h from it, split %0d to %0d",
                                  what, values[0], values[1], values[2], values[3], old_value, new_value, lower, upper));
    $display("%s: %0d words with %02h, then %02h (allowed %0d to %0d)", what, matched, old_value, new_value, lower, upper);
    model_coef = values;
    model_exclude = new_value;
    for (int index = 0; index < WORDS; index++)
      if (model_accept < 65535)
        model_accept++;
    error_log_judged = error_log_count;
    expect_counters(what);
    reg_expect(ADDR_LANE_EXCLUDE, {24'h0, new_value}, $sformatf("%s: LANE_EXCLUDE holds the written value", what));
    restore_workload_coefficients();
  endtask
