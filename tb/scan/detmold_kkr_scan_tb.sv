// =============================================================================
// detmold_kkr_scan_tb.sv : scan shift bench of the top with its partitions
// =============================================================================

`timescale 1ns/10ps

module detmold_kkr_scan_tb;

  localparam int CHAINS = 45;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode with the functional clocks stopped and the reset pins
  // released. test_mode holds every synchronized reset inactive anyway.
  detmold_kkr u_dut (
    .core_clk   (1'b0),
    .lane_clk   ('0),
    .cfg_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .lane_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_data   ('0),
    .adc_valid  ('0),
    .fld_data   (),
    .fld_valid  (),
    .err_data   ('0),
    .err_valid  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (),
    .reg_ack    ()
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
