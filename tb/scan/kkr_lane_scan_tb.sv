// =============================================================================
// kkr_lane_scan_tb.sv : scan shift bench of the lane partition netlist
// =============================================================================

`timescale 1ns/10ps

module kkr_lane_scan_tb;

  localparam int CHAINS = 5;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode. In the top the root mux and the open gate deliver scan_clk
  // on core_clk, and lane_clk is held low.
  kkr_lane u_dut (
    .core_clk   (scan_clk),
    .lane_clk   (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_rst_n (1'b1),
    .core_rst   (1'b0),
    .adc_data   ('0),
    .adc_valid  (1'b0),
    .wr_gray    (),
    .rd_load    (1'b0),
    .rd_start   ('0),
    .word_ok    (),
    .raw_data   (),
    .coef       ('0),
    .head_now   (),
    .head_old   (),
    .tail_old   (),
    .west_tail  ('0),
    .east_head  ('0),
    .fld_data   ()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
