// =============================================================================
// kkr_lane_reset_tb.sv : four-state reset bench of the lane partition
// =============================================================================

`timescale 1ps/1ps

module kkr_lane_reset_tb;

  localparam int CORE_PS      = 941;
  localparam int LANE_PHASE   = 367;
  localparam int CORE_MINIMUM = 16;
  localparam int LANE_MINIMUM = 16;
  localparam int SETTLE_CORE  = 6;
  localparam int WATCH_CORE   = 64;
  localparam int OVERLAP_W    = kkr_pkg::OVERLAP_W;

  logic                 core_clk;
  logic                 lane_clk;
  logic                 lane_rst_n;
  logic                 core_rst;
  logic [4:0]           scan_out;
  logic [2:0]           wr_gray;
  logic                 word_ok;
  logic [47:0]          raw_data;
  logic [OVERLAP_W-1:0] head_now;
  logic [OVERLAP_W-1:0] head_old;
  logic [OVERLAP_W-1:0] tail_old;
  logic [127:0]         fld_data;

  string                test_case;
  bit                   watching;
  int                   failures;
  int                   unknown_count [8];
  longint               first_unknown [8];

  // The core reset input comes from a top register on core_clk, so it is
  // driven here just after the core edge
  kkr_lane u_dut (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .lane_rst_n (lane_rst_n),
    .core_rst   (core_rst),
    .adc_data   (48'h5A5_A5A_5A5_A5A),
    .adc_valid  (1'b0),
    .wr_gray    (wr_gray),
    .rd_load    (1'b0),
    .rd_start   ('0),
    .word_ok    (word_ok),
    .raw_data   (raw_data),
    .coef       ({16'h0000, 16'h0000, 16'h4000, 16'h0000}),
    .head_now   (head_now),
    .head_old   (head_old),
    .tail_old   (tail_old),
    .west_tail  ('0),
    .east_head  ('0),
    .fld_data   (fld_data)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PS / 2) core_clk = 1'b1;
      #(CORE_PS - CORE_PS / 2) core_clk = 1'b0;
    end
  end

  initial begin
    lane_clk = 1'b0;
    #(LANE_PHASE);
    forever begin
      lane_clk = 1'b1;
      #(CORE_PS / 2) lane_clk = 1'b0;
      #(CORE_PS - CORE_PS / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset pulses at the minimum lengths
  // ---------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pulse_core;
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    core_cycles(CORE_MINIMUM);
    #1 core_rst = 1'b0;
  endtask

  task automatic pulse_lane;
    lane_rst_n = 1'b0;
    repeat (LANE_MINIMUM) @(posedge lane_clk);
    lane_rst_n = 1'b1;
  endtask

  task automatic pulse_both;
    fork
      pulse_core();
      pulse_lane();
    join
  endtask

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  // The first three are control outputs and fail the check, the data
  // outputs are only counted
  function automatic string watched_name(input int index);
    case (index)
      0:       return "wr_gray";
      1:       return "word_ok";
      2:       return "scan_out";
      3:       return "raw_data";
      4:       return "head_now";
      5:       return "head_old";
      6:       return "tail_old";
      default: return "fld_data";
    endcase
  endfunction

  function automatic void note(input int index, input logic unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown_count[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      note(0, $isunknown(wr_gray));
      note(1, $isunknown(word_ok));
      note(2, $isunknown(scan_out));
      note(3, $isunknown(raw_data));
      note(4, $isunknown(head_now));
      note(5, $isunknown(head_old));
      note(6, $isunknown(tail_old));
      note(7, $isunknown(fld_data));
    end
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    lane_rst_n = 1'b1;
    core_rst   = 1'b0;
    watching   = 1'b0;
    failures   = 0;
    for (int index = 0; index < 8; index++) begin
      unknown_count[index] = 0;
    end
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "minimum";
    end

    // Registers start unknown
    core_cycles(4);

    // Icarus takes no case statement on a string
    if (test_case == "minimum") begin
      pulse_both();
    end else if (test_case == "ordered") begin
      lane_rst_n = 1'b0;
      pulse_core();
      core_cycles(4);
      lane_rst_n = 1'b1;
    end else if (test_case == "core_alone") begin
      pulse_both();
      core_cycles(WATCH_CORE);
      pulse_core();
    end else if (test_case == "lane_alone") begin
      pulse_both();
      core_cycles(WATCH_CORE);
      pulse_lane();
    end else begin
      $display("FAIL  unknown case %s", test_case);
      $finish;
    end

    // Past the lane reset synchronizer and the core reset register
    core_cycles(SETTLE_CORE);
    watching = 1'b1;
    core_cycles(WATCH_CORE);
    watching = 1'b0;

    for (int index = 0; index < 8; index++) begin
      if (unknown_count[index] > 0 && index < 3) begin
        $display("FAIL  kkr_lane %s: %s unknown in %0d of %0d cycles, first at %0d ps", test_case,
                 watched_name(index), unknown_count[index], WATCH_CORE, first_unknown[index]);
        failures++;
      end else if (unknown_count[index] > 0) begin
        $display("      kkr_lane %s: %s unknown in %0d of %0d cycles (data)", test_case,
                 watched_name(index), unknown_count[index], WATCH_CORE);
      end
    end
    if (failures == 0) begin
      $display("RESET SIM PASS  kkr_lane %s", test_case);
    end else begin
      $display("RESET SIM FAIL  kkr_lane %s, %0d findings", test_case, failures);
    end
    $finish;
  end

endmodule
