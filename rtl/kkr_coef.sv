// =============================================================================
// kkr_coef.sv : coefficient registers and broadcast stage
// =============================================================================

module kkr_coef (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        update_valid,
  input  logic [67:0] update_step,
  input  logic [3:0]  write_enable,
  input  logic [15:0] write_data,
  output logic [63:0] coefficients,
  output logic [7:0][63:0] coef_broadcast
);

  localparam logic [63:0] COEF_RESET = {16'h0000, 16'h0000, 16'h4000, 16'h0000};

  logic signed [15:0] coef_q [4];
  logic signed [16:0] step [4];
  logic signed [17:0] sum [4];
  logic signed [15:0] saturated [4];

  // E8 saturating update
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      step[k] = update_step[17*k +: 17];
      sum[k]  = {{2{coef_q[k][15]}}, coef_q[k]} + {step[k][16], step[k]};
      if (sum[k] > 18'sd32767) begin
        saturated[k] = 16'sh7FFF;
      end else if (sum[k] < -18'sd32768) begin
        saturated[k] = 16'sh8000;
      end else begin
        saturated[k] = sum[k][15:0];
      end
    end
  end

  // A register write stands over an update of the same cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_rst) begin
        coef_q[k] <= COEF_RESET[16*k +: 16];
      end else if (write_enable[k]) begin
        coef_q[k] <= write_data;
      end else if (update_valid) begin
        coef_q[k] <= saturated[k];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign coefficients[16*k +: 16] = coef_q[k];
  end

  // E9 broadcast, one register a partition, each placed under its
  // partition's coefficient pins
  for (genvar k = 0; k < 8; k++) begin : g_broadcast
    (* keep *) always_ff @(posedge clk) begin
      coef_broadcast[k] <= coefficients;
    end
  end

endmodule
