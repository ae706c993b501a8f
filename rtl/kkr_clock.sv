// =============================================================================
// kkr_clock.sv : clock roots, trunk endpoints and regional gates
// =============================================================================

module kkr_clock (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic [7:0] lane_gate_enable,
  input  logic       adapt_gate_enable,
  output logic       top_clk,
  output logic [7:0] lane_core_clk,
  output logic       adapt_clk,
  output logic       cfg_tree_clk
);

  logic trunk_clk;

  // Root muxes
  kkr_clk_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (trunk_clk)
  );

  kkr_clk_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_tree_clk)
  );

  // Ungated top tree
  kkr_clk_buf u_top_clk_buf (
    .clk_in  (trunk_clk),
    .clk_out (top_clk)
  );

  // Partition gates
  kkr_clk_gate u_gate_lane0 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[0]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[0])
  );

  kkr_clk_gate u_gate_lane1 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[1]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[1])
  );

  kkr_clk_gate u_gate_lane2 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[2]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[2])
  );

  kkr_clk_gate u_gate_lane3 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[3]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[3])
  );

  kkr_clk_gate u_gate_lane4 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[4]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[4])
  );

  kkr_clk_gate u_gate_lane5 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[5]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[5])
  );

  kkr_clk_gate u_gate_lane6 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[6]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[6])
  );

  kkr_clk_gate u_gate_lane7 (
    .clk_in      (trunk_clk),
    .enable      (lane_gate_enable[7]),
    .test_enable (test_mode),
    .clk_out     (lane_core_clk[7])
  );

  // Adaptation gate
  kkr_clk_gate u_gate_adapt (
    .clk_in      (trunk_clk),
    .enable      (adapt_gate_enable),
    .test_enable (test_mode),
    .clk_out     (adapt_clk)
  );

endmodule
