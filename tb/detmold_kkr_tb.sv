// =============================================================================
// detmold_kkr_tb.sv : self-checking testbench of detmold_kkr
// =============================================================================

`timescale 1ns/1ps

module detmold_kkr_tb;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic           core_clk;
  logic [7:0]     lane_clk;
  logic           cfg_clk;
  logic           scan_clk;
  logic           core_rst_n;
  logic           lane_rst_n;
  logic           cfg_rst_n;
  logic           test_mode;
  logic           scan_en;
  logic [44:0]    scan_in;
  wire  [44:0]    scan_out;
  logic [383:0]   adc_data;
  logic [7:0]     adc_valid;
  wire  [1023:0]  fld_data;
  wire            fld_valid;
  logic [119:0]   err_data;
  logic           err_valid;
  logic           reg_req;
  logic           reg_we;
  logic [11:0]    reg_addr;
  logic [31:0]    reg_wdata;
  wire  [31:0]    reg_rdata;
  wire            reg_ack;

  detmold_kkr dut (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .fld_data   (fld_data),
    .fld_valid  (fld_valid),
    .err_data   (err_data),
    .err_valid  (err_valid),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int     failures = 0;
  int     checks = 0;
  int     fail_lines = 40;
  string  test_name = "workload";
  string  test_list [$];

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic delay_ps(input longint value);
    if (value > 0)
      #(real'(value) / 1000.0);
  endtask

  function automatic void fail(input string message);
    failures++;
    if (failures <= fail_lines)
      $display("BENCH FAIL %s (at %0d ps)", message, now_ps());
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (reset_lag_seen > 0)
      $display("fld_valid stayed high for up to %0d core edges after a reset pin fell", reset_lag_seen);
    $display("%s: %0d checks, %0d failed", test_name, checks, failures);
    $display("%s: %0d core cycles, %0d ns simulated", test_name, core_cycle, now_ps() / 1000);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
    $finish;
  endtask

  // Pseudo-random numbers, xorshift32
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [47:0] random_lane_word();
    return {random_word(), random_word()};
  endfunction

  `include "kkr_tb_clocks.svh"
  `include "kkr_tb_vectors.svh"
  `include "kkr_tb_converter.svh"
  `include "kkr_tb_monitor.svh"
  `include "kkr_tb_registers.svh"
  `include "kkr_tb_errors.svh"
  `include "kkr_tb_exclude.svh"
  `include "kkr_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  int unsigned seed = 1;
  real period_ns = 0.941;

  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    scan_clk   = 1'b0;
    err_valid  = 1'b0;
    err_data   = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fail_lines=%d", fail_lines));
    split_tests(test_name);
    period_ps = int'(period_ns * 1000.0);
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ test_seed(test_list[0]);
    if (random_state == 0)
      random_state = 1;

    place_lanes(test_list[0]);
    clocks_ready = 1'b1;

    // Tests after the first start from the state that the one before left
    foreach (test_list[index]) begin
      if (index > 0) begin
        expect_continuous = 1'b0;
        expect_no_run = 1'b0;
      end
      run_test(test_list[index]);
    end
    check(latency_worst <= 20, $sformatf("field latency %0d cycles within 20", latency_worst));
    finish_run();
  end

  // One run may hold several tests, as in +test=lane_stop+lane_slip
  function automatic void split_tests(input string names);
    int first;
    first = 0;
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == "+") begin
        test_list.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload"     : test_workload();
      "datapath"     : test_datapath();
      "resets_alone" : test_resets_alone();
      "resets_min"   : test_resets_min();
      "lane_stop"    : test_lane_stop();
      "lanes_apart"  : test_lanes_apart();
      "lane_slip"    : test_lane_slip();
      "tags"         : test_tags();
      "freeze"       : test_freeze();
      "lms"          : test_lms();
      "registers"    : test_registers();
      "phase"        : test_phase();
      "rounding"     : test_rounding();
      "counters"     : test_counters();
      default        : fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic int unsigned test_seed(input string name);
    int unsigned value;
    value = 32'h811c_9dc5;
    for (int index = 0; index < name.len(); index++)
      value = (value ^ int'(name[index])) * 32'h0100_0193;
    return value;
  endfunction

endmodule
