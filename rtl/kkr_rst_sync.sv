// =============================================================================
// kkr_rst_sync.sv : reset synchronizer, both edges, active-high output
// =============================================================================

module kkr_rst_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic pin_sync;

  // Assertion is synchronized too, so every register sees one reset level
  kkr_sync2 #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n_pin),
    .sync_out (pin_sync)
  );

  assign rst = ~pin_sync & ~test_mode;

endmodule
