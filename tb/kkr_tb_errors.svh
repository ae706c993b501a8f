// =============================================================================
// kkr_tb_errors.svh : error return driver and adaptation model
// =============================================================================

  localparam int ERROR_LOG = 4096;

  logic [119:0] error_log_data [ERROR_LOG];
  longint       error_log_capture [ERROR_LOG];
  int           error_log_count = 0;
  int           error_log_judged = 0;

  // Bench copy of the adaptation state
  int           model_coef [4] = '{0, 16384, 0, 0};
  int           model_mu = 6;
  bit           model_frozen = 1'b0;
  int           model_accept = 0;
  int           model_drop = 0;
  logic [3:0]   model_cause = 4'h0;
  logic [7:0]   model_exclude = 8'h00;

  function automatic void model_core_reset();
    for (int k = 0; k < 4; k++)
      model_coef[k] = int'($signed(reset_coef[k]));
    model_mu = 6;
    model_frozen = 1'b0;
    model_accept = 0;
    model_drop = 0;
    model_cause = 4'h0;
    model_exclude = 8'h00;
    error_log_judged = error_log_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  // Driven just after a core edge, so the word is captured at the next one
  task automatic error_slot();
    @(posedge core_clk);
    delay_ps(100);
    err_valid = 1'b0;
  endtask

  function automatic void error_put(input logic [119:0] word);
    err_data = word;
    err_valid = 1'b1;
    if (error_log_count < ERROR_LOG) begin
      error_log_data[error_log_count] = word;
      error_log_capture[error_log_count] = core_cycle + 1;
      error_log_count++;
    end
  endfunction

  task automatic send_error(input logic [119:0] word);
    error_slot();
    error_put(word);
    error_slot();
  endtask

  // One word in every cycle, kept out of the log, for streams longer than it
  task automatic stream_words(input int count, input int age_low, input int age_high, input int radial_limit);
    for (int index = 0; index < count; index++) begin
      @(posedge core_clk);
      delay_ps(100);
      err_data = random_error_word(tag_of_age(random_range(age_low, age_high)), radial_limit);
      err_valid = 1'b1;
    end
    error_slot();
    core_cycles(4);
    after_monitor();
  endtask

  // Counter values in the cycle after the capture, as the check sees them
  function automatic int tag_count_at_check();
    return int'((valid_count + (fld_valid ? 1 : 0)) % 256);
  endfunction

  function automatic int issued_at_check();
    int value;
    value = issued + (fld_valid ? 1 : 0);
    return (value > 256) ? 256 : value;
  endfunction

  function automatic int tag_of_age(input int age);
    return (tag_count_at_check() - 1 - age) & 8'hff;
  endfunction

  function automatic logic [119:0] error_word(input int tags [4], input int indexes [4], input int radials [4]);
    logic [119:0] word;
    for (int n = 0; n < 4; n++)
      word[30 * n +: 30] = {8'(tags[n]), 6'(indexes[n]), 16'(radials[n])};
    return word;
  endfunction

  function automatic logic [119:0] error_word_one_tag(input int tag, input int indexes [4], input int radials [4]);
    int tags [4];
    for (int n = 0; n < 4; n++)
      tags[n] = tag;
    return error_word(tags, indexes, radials);
  endfunction

  function automatic logic [119:0] random_error_word(input int tag, input int radial_limit);
    int indexes [4];
    int radials [4];
    for (int n = 0; n < 4; n++) begin
      indexes[n] = random_range(0, 63);
      radials[n] = random_range(-radial_limit, radial_limit);
    end
    return error_word_one_tag(tag, indexes, radials);
  endfunction

  // ---------------------------------------------------------------------------
  // Adaptation model
  // ---------------------------------------------------------------------------

  // round(8 sqrt(x)) without ties, since (2s+1)^2 is odd and 256x even
  function automatic int projection_root(input int sample);
    int root;
    root = 0;
    while ((2 * root + 1) * (2 * root + 1) <= 256 * sample)
      root++;
    return root;
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Errors whose lane bit is clear in the exclusion value, as index[5:3] decodes it
  function automatic logic [3:0] kept_errors(input logic [119:0] word, input logic [7:0] exclude);
    logic [3:0] kept;
    for (int n = 0; n < 4; n++)
      kept[n] = !exclude[word[30 * n + 19 +: 3]];
    return kept;
  endfunction

  function automatic void lms_step(input int samples [4], input int radials [4], input int mu, inout int coef [4]);
    lms_step_kept(samples, radials, 4'hf, mu, coef);
  endfunction

  function automatic void lms_step_kept(input int samples [4], input int radials [4], input logic [3:0] kept, input int mu,
                                        inout int coef [4]);
    int gradient [4];
    int error_intensity;
    int power [4];
    for (int k = 0; k < 4; k++)
      gradient[k] = 0;
    for (int n = 0; n < 4; n++) begin
      if (!kept[n])
        continue;
      error_intensity = (projection_root(samples[n]) * radials[n] + 4096) >>> 13;
      power[0] = 256;
      power[1] = 4 * samples[n];
      power[2] = (samples[n] * samples[n] + 8) >>> 4;
      power[3] = (samples[n] * samples[n] * samples[n] + 512) >>> 10;
      for (int k = 0; k < 4; k++)
        gradient[k] += power[k] * error_intensity;
    end
    for (int k = 0; k < 4; k++)
      coef[k] = saturate16(longint'(coef[k]) + longint'(gradient[k] >>> mu));
  endfunction

  function automatic void word_samples(input logic [119:0] word, output int samples [4], output int radials [4], output bit known);
    int tag;
    known = 1'b1;
    for (int n = 0; n < 4; n++) begin
      tag = int'(word[30 * n + 22 +: 8]);
      radials[n] = int'($signed(word[30 * n +: 16]));
      if (!tag_known[tag]) begin
        known = 1'b0;
        samples[n] = 0;
      end
      else
        samples[n] = sample_of(tag_case[tag], tag_line[tag], int'(word[30 * n + 16 +: 6]));
    end
  endfunction

  // Drop causes from the recorded state of the check cycle
  function automatic logic [3:0] error_causes(input int entry, input bit frozen);
    logic [119:0] word;
    logic [3:0]   causes;
    longint       check_cycle;
    int           slot;
    int           tag;
    int           age;
    int           window;
    word = error_log_data[entry];
    check_cycle = error_log_capture[entry];
    slot = int'(check_cycle % HISTORY);
    causes = 4'h0;
    tag = int'(word[22 +: 8]);
    for (int n = 1; n < 4; n++)
      if (int'(word[30 * n + 22 +: 8]) != tag)
        causes |= 4'(CAUSE_TAG_MISMATCH);
    age = (hist_tag_count[slot] - 1 - tag) & 8'hff;
    window = (hist_issued[slot] < 240) ? hist_issued[slot] : 240;
    if (age >= window)
      causes |= 4'(CAUSE_TAG_WINDOW);
    if (frozen)
      causes |= 4'(CAUSE_FROZEN);
    if (!hist_valid[slot])
      causes |= 4'(CAUSE_NOT_RUNNING);
    return causes;
  endfunction

  function automatic void model_accept_word(input logic [119:0] word, input string what);
    int samples [4];
    int radials [4];
    bit known;
    word_samples(word, samples, radials, known);
    if (!known)
      fail($sformatf("%s: the bench has no block for a tag of an accepted word", what));
    lms_step_kept(samples, radials, kept_errors(word, model_exclude), model_mu, model_coef);
    if (model_accept < 65535)
      model_accept++;
  endfunction

  function automatic void model_drop_word(input logic [3:0] causes);
    if (model_drop < 65535)
      model_drop++;
    model_cause |= causes;
  endfunction

  // Judge every word logged since the last call, in order
  task automatic settle_errors(input string what);
    logic [3:0] causes;
    core_cycles(4);
    after_monitor();
    while (error_log_judged < error_log_count) begin
      causes = error_causes(error_log_judged, model_frozen);
      if (causes == 0)
        model_accept_word(error_log_data[error_log_judged], what);
      else
        model_drop_word(causes);
      error_log_judged++;
    end
  endtask

  // Expected causes of the word just logged, for a test that asks for one outcome
  task automatic settle_one(input logic [3:0] expected, input string what);
    logic [3:0] causes;
    core_cycles(4);
    after_monitor();
    causes = error_causes(error_log_count - 1, model_frozen);
    check(causes == expected, $sformatf("%s: bench arithmetic gives causes %b, meant %b", what, causes, expected));
    settle_errors(what);
  endtask
