diff -ruN a/tb/detmold_kkr_tb.sv b/tb/detmold_kkr_tb.sv
--- a/tb/detmold_kkr_tb.sv	2026-12-26 07:17:06.112320534 +0000
+++ b/tb/detmold_kkr_tb.sv	2026-12-26 07:17:06.141751420 +0000
@@ -126,6 +126,7 @@
   `include "kkr_tb_monitor.svh"
   `include "kkr_tb_registers.svh"
   `include "kkr_tb_errors.svh"
+  `include "kkr_tb_exclude.svh"
   `include "kkr_tb_tests.svh"
 
   // ---------------------------------------------------------------------------
diff -ruN a/tb/kkr_tb_errors.svh b/tb/kkr_tb_errors.svh
--- a/tb/kkr_tb_errors.svh	2026-12-26 07:17:06.116935548 +0000
+++ b/tb/kkr_tb_errors.svh	2026-12-26 07:17:06.142154345 +0000
@@ -16,6 +16,7 @@
   int           model_accept = 0;
   int           model_drop = 0;
   logic [3:0]   model_cause = 4'h0;
+  logic [7:0]   model_exclude = 8'h00;
 
   function automatic void model_core_reset();
     for (int k = 0; k < 4; k++)
@@ -25,6 +26,7 @@
     model_accept = 0;
     model_drop = 0;
     model_cause = 4'h0;
+    model_exclude = 8'h00;
     error_log_judged = error_log_count;
   endfunction
 
@@ -128,13 +130,28 @@
     return int'(value);
   endfunction
 
+  // Errors whose lane bit is clear in the exclusion value, as index[5:3] decodes it
+  function automatic logic [3:0] kept_errors(input logic [119:0] word, input logic [7:0] exclude);
+    logic [3:0] kept;
+    for (int n = 0; n < 4; n++)
+      kept[n] = !exclude[word[30 * n + 19 +: 3]];
+    return kept;
+  endfunction
+
   function automatic void lms_step(input int samples [4], input int radials [4], input int mu, inout int coef [4]);
+    lms_step_kept(samples, radials, 4'hf, mu, coef);
+  endfunction
+
+  function automatic void lms_step_kept(input int samples [4], input int radials [4], input logic [3:0] kept, input int mu,
+                                        inout int coef [4]);
     int gradient [4];
     int error_intensity;
     int power [4];
     for (int k = 0; k < 4; k++)
       gradient[k] = 0;
     for (int n = 0; n < 4; n++) begin
+      if (!kept[n])
+        continue;
       error_intensity = (projection_root(samples[n]) * radials[n] + 4096) >>> 13;
       power[0] = 256;
       power[1] = 4 * samples[n];
@@ -197,7 +214,7 @@
     word_samples(word, samples, radials, known);
     if (!known)
       fail($sformatf("%s: the bench has no block for a tag of an accepted word", what));
-    lms_step(samples, radials, model_mu, model_coef);
+    lms_step_kept(samples, radials, kept_errors(word, model_exclude), model_mu, model_coef);
     if (model_accept < 65535)
       model_accept++;
   endfunction
diff -ruN a/tb/kkr_tb_exclude.svh b/tb/kkr_tb_exclude.svh
--- a/tb/kkr_tb_exclude.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/kkr_tb_exclude.svh	2026-12-26 07:17:06.146730281 +0000
@@ -0,0 +1,272 @@
+// =============================================================================
+// kkr_tb_exclude.svh : lane exclusion of the adaptation
+// =============================================================================
+
+  // ---------------------------------------------------------------------------
+  // Error words on chosen lanes
+  // ---------------------------------------------------------------------------
+
+  // Largest sample of a lane in the block of a tag, so the error moves all four terms
+  function automatic int lane_index(input int tag, input int lane);
+    int best;
+    best = 8 * lane;
+    for (int index = 8 * lane + 1; index < 8 * lane + 8; index++)
+      if (sample_of(tag_case[tag], tag_line[tag], index) > sample_of(tag_case[tag], tag_line[tag], best))
+        best = index;
+    return best;
+  endfunction
+
+  function automatic logic [119:0] lanes_word(input int tag, input int lanes [4], input int radial_limit);
+    int indexes [4];
+    int radials [4];
+    for (int n = 0; n < 4; n++) begin
+      indexes[n] = lane_index(tag, lanes[n]);
+      radials[n] = random_range(radial_limit / 2, radial_limit);
+      if (random_word() % 2 == 0)
+        radials[n] = -radials[n];
+    end
+    return error_word_one_tag(tag, indexes, radials);
+  endfunction
+
+  // Coefficients after a word judged under one exclusion value
+  function automatic void excluded_step(input logic [119:0] word, input logic [7:0] exclude, inout int coef [4]);
+    int samples [4];
+    int radials [4];
+    bit known;
+    word_samples(word, samples, radials, known);
+    lms_step_kept(samples, radials, kept_errors(word, exclude), model_mu, coef);
+  endfunction
+
+  function automatic bit exclusion_shows(input logic [119:0] word, input logic [7:0] exclude, input logic [7:0] other);
+    int with_value [4];
+    int with_other [4];
+    with_value = model_coef;
+    with_other = model_coef;
+    excluded_step(word, exclude, with_value);
+    excluded_step(word, other, with_other);
+    return with_value != with_other && with_value != model_coef;
+  endfunction
+
+  // An accepted word on lanes 1, 2, 4 and 7, judged with the value that LANE_EXCLUDE must hold
+  task automatic exclusion_traffic(input logic [7:0] other, input string what);
+    int           lanes [4] = '{1, 2, 4, 7};
+    int           tag;
+    logic [119:0] word;
+    table_now = TABLE_NONE;
+    table_switch_cycle = -1;
+    error_slot();
+    tag = tag_of_age(3);
+    check(tag_known[tag], $sformatf("%s: block of the word is known", what));
+    word = lanes_word(tag, lanes, 12000);
+    check(exclusion_shows(word, model_exclude, other),
+          $sformatf("%s: the word tells LANE_EXCLUDE %02h from %02h", what, model_exclude, other));
+    error_put(word);
+    error_slot();
+    settle_one(4'h0, what);
+    expect_coefficients(what);
+    restore_workload_coefficients();
+  endtask
+
+  // Word with the tag of error 1 one older than the others, error 1 in lane 3
+  task automatic send_mismatched_lane3(input string what);
+    int tags [4];
+    int indexes [4] = '{5, 27, 44, 60};
+    int radials [4];
+    error_slot();
+    for (int n = 0; n < 4; n++) begin
+      tags[n] = tag_of_age(n == 1 ? 3 : 2);
+      radials[n] = random_range(-12000, 12000);
+    end
+    error_put(error_word(tags, indexes, radials));
+    error_slot();
+    settle_one(4'(CAUSE_TAG_MISMATCH), what);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Register
+  // ---------------------------------------------------------------------------
+
+  task automatic exclusion_register();
+    logic [11:0] neighbours [6] = '{ADDR_ERR_ACCEPT, ADDR_ERR_DROP, ADDR_DROP_CAUSE, 12'h030, 12'h03c, ADDR_TAG};
+
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, "LANE_EXCLUDE reset value");
+    reg_write(ADDR_LANE_EXCLUDE, 32'hffff_ffff);
+    model_exclude = 8'hff;
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00ff, "LANE_EXCLUDE holds bits 7 to 0, upper bits zero");
+    reg_write(ADDR_LANE_EXCLUDE, 32'h5a5a_5aa5);
+    model_exclude = 8'ha5;
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00a5, "LANE_EXCLUDE pattern a5");
+    write_lane_exclude(8'h5a);
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_005a, "LANE_EXCLUDE pattern 5a");
+    reg_expect(ADDR_ID, ID_VALUE, "ID with LANE_EXCLUDE set");
+    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL keeps its value after LANE_EXCLUDE writes");
+    expect_coefficients("coefficients after LANE_EXCLUDE writes");
+
+    // Neighbouring addresses neither read nor write it
+    for (int index = 0; index < 6; index++)
+      reg_write(neighbours[index], 32'h0000_00ff);
+    model_accept = 0;
+    model_drop = 0;
+    model_cause = 4'h0;
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_005a, "LANE_EXCLUDE after writes to its neighbours");
+    expect_counters("counters after writes to the neighbours of LANE_EXCLUDE");
+    reg_expect(12'h030, 32'h0, "0x030 reads zero with LANE_EXCLUDE set");
+    reg_expect(12'h03c, 32'h0, "0x03c reads zero with LANE_EXCLUDE set");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Words of exclude.err.txt
+  // ---------------------------------------------------------------------------
+
+  task automatic wait_for_fresh_line(input int line, input string what);
+    if (line_cycle[line] < 0 || core_cycle - line_cycle[line] > 150) begin
+      line_cycle[line] = -1;
+      wait_for_line(line, 2 * workload_lines, what);
+    end
+  endtask
+
+  task automatic exclusion_words();
+    int           values [4];
+    int           samples [4];
+    int           expected [4];
+    int           tag;
+    int           masks;
+    logic [7:0]   exclude;
+    logic [119:0] word;
+
+    load_errors("build/eco1/src/tests/cases/exclude.err.txt");
+    check(error_words >= 40 && error_words % 4 == 0, $sformatf("exclude.err.txt holds groups of four words, %0d", error_words));
+
+    // Reference check of the file against the bench's own update rules
+    for (int k = 0; k < 4; k++)
+      values[k] = error_init[k];
+    for (int index = 0; index < error_words; index++) begin
+      for (int n = 0; n < 4; n++)
+        samples[n] = sample_of(CASE_WORKLOAD, error_block[index], error_index[index][n]);
+      word = error_word_one_tag(0, error_index[index], error_radial[index]);
+      lms_step_kept(samples, error_radial[index], kept_errors(word, 8'(error_exclude[index])), error_mu[index], values);
+      for (int k = 0; k < 4; k++)
+        expected[k] = error_after[index][k];
+      check(values == expected, $sformatf("exclude.err.txt word %0d follows the update rules", index));
+      values = expected;
+    end
+
+    table_now = TABLE_NONE;
+    table_switch_cycle = -1;
+    for (int k = 0; k < 4; k++)
+      values[k] = error_init[k];
+    write_coefficients(values);
+    if (model_mu != error_init[4])
+      write_mu(error_init[4]);
+    clear_counters();
+
+    // Four words on one block for each value, back to back
+    masks = 0;
+    for (int start = 0; start < error_words; start += 4) begin
+      exclude = 8'(error_exclude[start]);
+      write_lane_exclude(exclude);
+      masks++;
+      wait_for_fresh_line(error_block[start], "exclude block");
+      tag = line_tag[error_block[start]];
+      for (int index = start; index < start + 4; index++) begin
+        error_slot();
+        check(((tag_count_at_check() - 1 - tag) & 8'hff) < 240, $sformatf("exclude word %0d sent while its block is in the window", index));
+        error_put(error_word_one_tag(tag, error_index[index], error_radial[index]));
+      end
+      error_slot();
+      settle_errors("exclude group");
+      for (int k = 0; k < 4; k++) begin
+        check(model_coef[k] == error_after[start + 3][k], $sformatf("bench model agrees with exclude.err.txt after word %0d, c%0d", start + 3, k));
+        model_coef[k] = error_after[start + 3][k];
+      end
+      expect_coefficients($sformatf("LANE_EXCLUDE %02h, coefficients after word %0d", exclude, start + 3));
+    end
+    check(model_accept == error_words, $sformatf("every exclude word accepted, %0d of %0d", model_accept, error_words));
+    expect_counters("after the exclude words");
+
+    // Excluded errors still take part in the tag check
+    write_lane_exclude(8'hff);
+    send_mismatched("tags that differ, every lane excluded");
+    write_lane_exclude(8'h08);
+    send_mismatched_lane3("tags that differ in the excluded lane 3 alone");
+    expect_coefficients("after the mismatched words");
+    expect_counters("after the mismatched words");
+    $display("exclude words: %0d values of LANE_EXCLUDE, %0d words", masks, error_words);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // A write in mid-traffic
+  // ---------------------------------------------------------------------------
+
+  // Error words in every cycle while a LANE_EXCLUDE write lands. Every word
+  // before some word of the burst takes the old value and every word from it
+  // the new one, so the coefficients equal one of the splits that the request
+  // and the acknowledge allow.
+  task automatic exclusion_write_in_traffic(input logic [7:0] old_value, input logic [7:0] new_value, input string what);
+    localparam int WORDS = 60;
+    int           first;
+    int           lower;
+    int           upper;
+    int           matched;
+    int           base [4];
+    int           candidate [4];
+    int           values [4];
+    int           lanes [4];
+    longint       request;
+    longint       acknowledge;
+    logic [31:0]  value;
+
+    table_now = TABLE_NONE;
+    table_switch_cycle = -1;
+    if (model_exclude != old_value)
+      write_lane_exclude(old_value);
+    base = model_coef;
+    first = error_log_count;
+    fork
+      begin
+        for (int index = 0; index < WORDS; index++) begin
+          error_slot();
+          for (int n = 0; n < 4; n++)
+            lanes[n] = random_range(0, 7);
+          error_put(lanes_word(tag_of_age(random_range(2, 30)), lanes, 4000));
+        end
+        error_slot();
+      end
+      begin
+        core_cycles(10);
+        reg_write(ADDR_LANE_EXCLUDE, {24'h0, new_value});
+        request = req_rise_cycle;
+        acknowledge = ack_cycle;
+      end
+    join
+    core_cycles(6);
+    after_monitor();
+
+    lower = captured_before(first, WORDS, request);
+    upper = captured_before(first, WORDS, acknowledge);
+    check(lower > 0 && upper < WORDS, $sformatf("%s: the write lands within the burst (%0d to %0d of %0d words)", what, lower, upper, WORDS));
+    for (int k = 0; k < 4; k++) begin
+      reg_read(ADDR_COEF0 + 12'(4 * k), value);
+      values[k] = int'($signed(value[15:0]));
+    end
+    matched = -1;
+    for (int split = lower; split <= upper; split++) begin
+      candidate = base;
+      for (int index = 0; index < WORDS; index++)
+        excluded_step(error_log_data[first + index], index < split ? old_value : new_value, candidate);
+      if (candidate == values && matched < 0)
+        matched = split;
+    end
+    check(matched >= 0, $sformatf("%s: coefficients (%0d, %0d, %0d, %0d) equal the update with %02h before one word and %02h from it, split %0d to %0d",
+                                  what, values[0], values[1], values[2], values[3], old_value, new_value, lower, upper));
+    $display("%s: %0d words with %02h, then %02h (allowed %0d to %0d)", what, matched, old_value, new_value, lower, upper);
+    model_coef = values;
+    model_exclude = new_value;
+    for (int index = 0; index < WORDS; index++)
+      if (model_accept < 65535)
+        model_accept++;
+    error_log_judged = error_log_count;
+    expect_counters(what);
+    reg_expect(ADDR_LANE_EXCLUDE, {24'h0, new_value}, $sformatf("%s: LANE_EXCLUDE holds the written value", what));
+    restore_workload_coefficients();
+  endtask
diff -ruN a/tb/kkr_tb_registers.svh b/tb/kkr_tb_registers.svh
--- a/tb/kkr_tb_registers.svh	2026-12-26 07:17:06.117042306 +0000
+++ b/tb/kkr_tb_registers.svh	2026-12-26 07:17:06.147291257 +0000
@@ -2,16 +2,17 @@
 // kkr_tb_registers.svh : register port requester and handshake checker
 // =============================================================================
 
-  localparam logic [11:0] ADDR_ID         = 12'h000;
-  localparam logic [11:0] ADDR_CTRL       = 12'h004;
-  localparam logic [11:0] ADDR_STATUS     = 12'h008;
-  localparam logic [11:0] ADDR_TAG        = 12'h00c;
-  localparam logic [11:0] ADDR_COEF0      = 12'h010;
-  localparam logic [11:0] ADDR_ERR_ACCEPT = 12'h020;
-  localparam logic [11:0] ADDR_ERR_DROP   = 12'h024;
-  localparam logic [11:0] ADDR_DROP_CAUSE = 12'h028;
+  localparam logic [11:0] ADDR_ID           = 12'h000;
+  localparam logic [11:0] ADDR_CTRL         = 12'h004;
+  localparam logic [11:0] ADDR_STATUS       = 12'h008;
+  localparam logic [11:0] ADDR_TAG          = 12'h00c;
+  localparam logic [11:0] ADDR_COEF0        = 12'h010;
+  localparam logic [11:0] ADDR_ERR_ACCEPT   = 12'h020;
+  localparam logic [11:0] ADDR_ERR_DROP     = 12'h024;
+  localparam logic [11:0] ADDR_DROP_CAUSE   = 12'h028;
+  localparam logic [11:0] ADDR_LANE_EXCLUDE = 12'h02c;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4b4b_5201;
+  localparam logic [31:0] ID_VALUE   = 32'h4b4b_5202;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0600;
 
   localparam int CAUSE_TAG_MISMATCH = 1;
@@ -161,6 +162,11 @@
     model_cause = 4'h0;
   endtask
 
+  task automatic write_lane_exclude(input logic [7:0] value);
+    reg_write(ADDR_LANE_EXCLUDE, {24'h0, value});
+    model_exclude = value;
+  endtask
+
   task automatic write_mu(input int value);
     reg_write(ADDR_CTRL, {20'h0, 4'(value), 8'h00});
     model_mu = value;
diff -ruN a/tb/kkr_tb_tests.svh b/tb/kkr_tb_tests.svh
--- a/tb/kkr_tb_tests.svh	2026-12-26 07:17:06.117114513 +0000
+++ b/tb/kkr_tb_tests.svh	2026-12-26 07:51:11.171288176 +0000
@@ -214,6 +214,7 @@
   // Registers as a core reset leaves them
   task automatic expect_after_core_reset(input string what);
     reg_expect(ADDR_CTRL, CTRL_RESET, what);
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, what);
     expect_coefficients(what);
     expect_counters(what);
   endtask
@@ -360,31 +361,53 @@
     wait_for_run(400, "first run");
     random_activity(12);
 
-    // core_rst_n alone
+    // core_rst_n alone, LANE_EXCLUDE set before it
+    write_lane_exclude(8'h12);
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0012, "LANE_EXCLUDE before the core reset");
     pulse_core_reset(16);
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, "first access after the minimum core reset: LANE_EXCLUDE cleared");
     expect_table(TABLE_WORKLOAD);
     expect_after_core_reset("core reset at its minimum");
     wait_for_run(400, "run after the minimum core reset");
+    core_cycles(20);
+    exclusion_traffic(8'h12, "word after the core reset, LANE_EXCLUDE cleared");
 
     // lane_rst_n alone
     write_mu(9);
     send_aged(4, 6000, 4'h0, "accepted word");
     restore_workload_coefficients();
-    restart_lanes(16, CASE_WORKLOAD, random_range(1, 900), 1'b1);
+    write_lane_exclude(8'h12);
+    core_middle();
+    assert_lane_reset();
+    delay_ps(16 * longint'(period_ps));
+    release_lane_reset();
+    fork
+      reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0012, "first access after the minimum lane reset: LANE_EXCLUDE kept");
+      begin
+        delay_ps(16 * longint'(period_ps));
+        converter_start(CASE_WORKLOAD, random_range(1, 900), 1'b1);
+      end
+    join
     wait_for_run(400, "run after the minimum lane reset");
     reg_expect(ADDR_CTRL, 32'h0000_0900, "lane reset keeps CTRL");
     expect_counters("lane reset keeps the counters");
+    core_cycles(20);
+    exclusion_traffic(8'h00, "word after the lane reset, LANE_EXCLUDE kept");
 
     // cfg_rst_n alone, the run going on
+    write_lane_exclude(8'h90);
     expect_continuous = 1'b1;
     pulse_cfg_reset(8);
     reg_start_now = 1'b1;
-    reg_expect(ADDR_CTRL, 32'h0000_0900, "first access after the minimum cfg reset");
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0090, "first access after the minimum cfg reset: LANE_EXCLUDE kept");
+    reg_expect(ADDR_CTRL, 32'h0000_0900, "cfg reset keeps CTRL");
     expect_coefficients("cfg reset keeps the coefficients");
+    exclusion_traffic(8'h00, "word after the cfg reset, LANE_EXCLUDE kept");
     expect_continuous = 1'b0;
 
     // All three together, each at its minimum
     random_activity(12);
+    write_lane_exclude(8'hc3);
     core_middle();
     assert_core_reset();
     assert_lane_reset();
@@ -712,6 +735,7 @@
     wait_for_run(400, "first run");
     expect_continuous = 1'b1;
     write_mu(8);
+    write_lane_exclude(8'h0f);
     core_cycles(30);
     table_now = TABLE_NONE;
 
@@ -746,6 +770,13 @@
     expect_counters("while frozen");
     clear_counters();
 
+    // LANE_EXCLUDE written while frozen applies to the first words accepted after the unfreeze
+    write_lane_exclude(8'hf0);
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00f0, "LANE_EXCLUDE written while frozen");
+    send_aged(4, 3000, 4'(CAUSE_FROZEN), "word after the LANE_EXCLUDE write while frozen");
+    expect_coefficients("LANE_EXCLUDE write while frozen");
+    clear_counters();
+
     // Unfreeze with errors in flight, accepted ones a suffix of the burst
     burst_with_write(WORDS, 32'h0000_0800, first);
     reg_read(ADDR_ERR_ACCEPT, accepted);
@@ -784,6 +815,70 @@
     restore_workload_coefficients();
     core_cycles(80);
     check(table_now == TABLE_WORKLOAD, "output back on table A");
+
+    // Freeze held across a minimum lane reset
+    // Set B is loaded first, because set A equals the coefficients' reset values.
+    for (int k = 0; k < 4; k++)
+      values[k] = int'($signed(workload_coef_b[k]));
+    table_now = TABLE_NONE;
+    write_coefficients(values);
+    expect_table_after(TABLE_WORKLOAD_B, 20);
+    write_lane_exclude(8'h84);
+    reg_write(ADDR_CTRL, 32'h0000_0801);
+    model_frozen = 1'b1;
+    reg_expect(ADDR_STATUS, status_value(8'hff, 1'b1, 1'b0, 1'b1, 1'b0), "STATUS frozen before the lane reset");
+    clear_counters();
+    check(table_now == TABLE_WORKLOAD_B, "output on table B before the lane reset");
+    expect_continuous = 1'b0;
+    core_middle();
+    assert_lane_reset();
+    fork
+      begin
+        delay_ps(16 * longint'(period_ps));
+        release_lane_reset();
+      end
+      begin
+        core_cycles(10);
+        send_error(random_error_word(tag_of_age(random_range(2, 30)), 3000));
+      end
+    join
+    fork
+      begin
+        reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b1, 1'b0), "first access after the minimum lane reset: STATUS frozen");
+        reg_expect(ADDR_CTRL, 32'h0000_0801, "lane reset while frozen keeps CTRL");
+        reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_0084, "lane reset while frozen keeps LANE_EXCLUDE");
+      end
+      begin
+        for (int index = 0; index < 3; index++)
+          send_error(random_error_word(tag_of_age(random_range(2, 30)), 3000));
+      end
+    join
+    settle_errors("word while frozen with no run");
+    check(model_drop == 4 && model_cause == 4'(CAUSE_FROZEN | CAUSE_NOT_RUNNING),
+          $sformatf("bench arithmetic drops the four words as FROZEN and NOT_RUNNING, %0d words, causes %b", model_drop, model_cause));
+    expect_counters("words while frozen across the lane reset");
+    check(model_coef == values, "bench model keeps the coefficients across the lane reset");
+    expect_coefficients("lane reset while frozen keeps the coefficients");
+
+    // Unfreeze, then a run under the kept LANE_EXCLUDE
+    clear_counters();
+    reg_write(ADDR_CTRL, 32'h0000_0800);
+    model_frozen = 1'b0;
+    reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b0, 1'b0), "STATUS after unfreeze with the lanes stopped");
+    send_aged(random_range(2, 30), 3000, 4'(CAUSE_NOT_RUNNING), "word after unfreeze with no run");
+    expect_counters("after unfreeze with no run");
+    converter_start(CASE_WORKLOAD, random_range(1, 900), 1'b1);
+    wait_for_run(400, "run after the lane reset while frozen");
+    expect_continuous = 1'b1;
+    core_cycles(20);
+    exclusion_traffic(8'h00, "word after the lane reset while frozen, LANE_EXCLUDE kept");
+    for (int index = 0; index < 4; index++)
+      send_aged(random_range(1, 20), 3000, 4'h0, "word after the lane reset while frozen");
+    expect_coefficients("updates after the lane reset while frozen");
+    expect_counters("after the lane reset while frozen");
+    restore_workload_coefficients();
+    core_cycles(80);
+    check(table_now == TABLE_WORKLOAD, "output back on table A after the lane reset");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -865,6 +960,7 @@
     end
     check(saturated_high && saturated_low, "the lms case reaches both +32767 and -32768");
     expect_counters("after the lms words");
+    exclusion_words();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1044,15 +1140,16 @@
     int          values [4];
     int          upper;
     int          lower;
-    logic [11:0] undefined [12] = '{12'h02c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h410, 12'h800, 12'h810,
-                                    12'hffc, 12'h014 | 12'h400, 12'h204, 12'h08c};
-    logic [11:0] misaligned [10] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h007, 12'h011, 12'h012, 12'h016,
-                                     12'h021, 12'h02a};
+    logic [11:0] undefined [15] = '{12'h06c, 12'h030, 12'h03c, 12'h040, 12'h100, 12'h410, 12'h800, 12'h810,
+                                    12'hffc, 12'h014 | 12'h400, 12'h204, 12'h08c, 12'h0ac, 12'h42c, 12'h82c};
+    logic [11:0] misaligned [13] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h007, 12'h011, 12'h012, 12'h016,
+                                     12'h021, 12'h02a, 12'h02d, 12'h02e, 12'h02f};
 
     watchdog_ps = 30_000_000;
     load_workload();
     bring_up(-1, 0, 1'b0);
     expect_reset_registers("reset values");
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0, "reset values");
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
 
     // Read-only registers
@@ -1071,6 +1168,7 @@
     reg_expect(ADDR_STATUS, status_value(8'h00, 1'b0, 1'b0, 1'b1, 1'b0), "STATUS frozen with an empty pipeline");
     reg_write(ADDR_CTRL, CTRL_RESET);
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after unfreeze");
+    exclusion_register();
 
     // Coefficients are 16 bits, read sign-extended
     for (int k = 0; k < 4; k++) begin
@@ -1093,15 +1191,18 @@
     settle_one(4'(CAUSE_NOT_RUNNING | CAUSE_TAG_WINDOW | CAUSE_TAG_MISMATCH), "mismatched word with nothing issued");
     expect_counters("drops with no run");
 
-    // Undefined and misaligned addresses
-    for (int index = 0; index < 12; index++) begin
+    // Undefined and misaligned addresses, with LANE_EXCLUDE set so that none reads it
+    write_lane_exclude(8'ha5);
+    for (int index = 0; index < 15; index++) begin
       reg_expect(undefined[index], 32'h0, "undefined address reads zero");
       reg_write(undefined[index], 32'hffff_ffff);
     end
-    for (int index = 0; index < 10; index++) begin
+    for (int index = 0; index < 13; index++) begin
       reg_expect(misaligned[index], 32'h0, "misaligned address reads zero");
       reg_write(misaligned[index], 32'hffff_ffff);
     end
+    reg_expect(ADDR_LANE_EXCLUDE, 32'h0000_00a5, "LANE_EXCLUDE after writes to unused addresses");
+    write_lane_exclude(8'h00);
     reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after writes to unused addresses");
     expect_coefficients("coefficients after writes to unused addresses");
     expect_counters("counters after writes to unused addresses");
@@ -1153,6 +1254,10 @@
     coefficient_meet();
     wait_for_table(TABLE_WORKLOAD);
     expect_counters("after the meeting writes");
+
+    exclusion_write_in_traffic(8'h0f, 8'hf0, "LANE_EXCLUDE 0f to f0 in mid-traffic");
+    exclusion_write_in_traffic(8'hf0, 8'h66, "LANE_EXCLUDE f0 to 66 in mid-traffic");
+    wait_for_table(TABLE_WORKLOAD);
     core_cycles(40);
   endtask
 
diff -ruN a/tb/kkr_tb_vectors.svh b/tb/kkr_tb_vectors.svh
--- a/tb/kkr_tb_vectors.svh	2026-12-26 07:17:06.117194365 +0000
+++ b/tb/kkr_tb_vectors.svh	2026-12-26 07:17:06.151533280 +0000
@@ -36,6 +36,7 @@
   int error_radial [MAX_ERROR_WORDS][4];
   int error_after [MAX_ERROR_WORDS][4];
   int error_mu [MAX_ERROR_WORDS];
+  int error_exclude [MAX_ERROR_WORDS];
 
   function automatic int count_lines(input string path);
     int    file;
@@ -82,16 +83,18 @@
     read_coefficients("tests/cases/datapath.coef.hex", datapath_coef);
   endfunction
 
-  // A later init line changes MU for the words below it
+  // A later init line changes MU and an exclude line LANE_EXCLUDE for the words below it
   function automatic void load_errors(input string path);
     int    file;
     int    fields;
     int    mu;
+    int    exclude;
     int    value [13];
     string text;
     string word;
     error_words = 0;
     mu = 6;
+    exclude = 0;
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -113,6 +116,11 @@
         mu = value[4];
         continue;
       end
+      if (word == "exclude") begin
+        fields = $sscanf(text, "exclude %d", exclude);
+        check(fields == 1 && exclude >= 0 && exclude <= 255, $sformatf("%s: exclude line holds one value of 0 to 255", path));
+        continue;
+      end
       fields = $sscanf(text, "%d %d %d %d %d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4],
                        value[5], value[6], value[7], value[8], value[9], value[10], value[11], value[12]);
       if (fields != 13) begin
@@ -128,6 +136,7 @@
         error_after[error_words][n]  = value[9 + n];
       end
       error_mu[error_words] = mu;
+      error_exclude[error_words] = exclude;
       error_words++;
     end
     $fclose(file);
