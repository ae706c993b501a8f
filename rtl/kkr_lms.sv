// =============================================================================
// kkr_lms.sv : projection, gradients, sum and step of the LMS update
// =============================================================================

module kkr_lms (
  input  logic        adapt_clk,
  input  logic        core_rst,
  input  logic [3:0]  mu,
  input  logic        e2_valid,
  input  logic [23:0] e2_sample,
  input  logic [63:0] e2_radial,
  input  logic [71:0] e2_radial_triple,
  output logic        e3_valid,
  output logic        e4_valid,
  output logic        e5_valid,
  output logic        e6_valid,
  output logic [67:0] e6_step
);

  logic signed [9:0]  e3_error [4];
  logic [7:0]         e3_power [12];
  logic signed [9:0]  e4_error [4];
  logic signed [14:0] e4_low [12];
  logic signed [14:0] e4_high [12];
  logic signed [4:0]  nibble_low [12];
  logic signed [4:0]  nibble_high [12];
  logic [19:0]        operand [4][8];
  logic [19:0]        level_sum [5];
  logic [19:0]        level_carry [5];
  logic [19:0]        tree_sum [4];
  logic [19:0]        tree_carry [4];
  logic [10:0]        low_sum [4];
  logic [9:0]         e5_low [4];
  logic               e5_low_carry [4];
  logic [9:0]         e5_sum_high [4];
  logic [9:0]         e5_carry_high [4];
  logic [9:0]         high_sum [4];
  logic signed [19:0] gradient_sum [4];
  logic signed [19:0] shifted [4];
  logic signed [16:0] step [4];

  // eI = (s(x) * radial + 2^12) >>> 13, radix 4 on s(x)
  function automatic logic signed [17:0] radial_multiple(
    input logic [1:0]  digit,
    input logic [15:0] radial,
    input logic [17:0] triple
  );
    case (digit)
      2'd0:    radial_multiple = 18'sd0;
      2'd1:    radial_multiple = {{2{radial[15]}}, radial};
      2'd2:    radial_multiple = {radial[15], radial, 1'b0};
      default: radial_multiple = triple;
    endcase
  endfunction

  function automatic logic signed [9:0] intensity_error(
    input logic [5:0]  sample,
    input logic [15:0] radial,
    input logic [17:0] triple
  );
    logic [5:0]         root;
    logic signed [17:0] term0;
    logic signed [17:0] term1;
    logic signed [17:0] term2;
    logic signed [22:0] product;
    root            = kkr_tables_pkg::proj_sqrt(sample);
    term0           = radial_multiple(root[1:0], radial, triple);
    term1           = radial_multiple(root[3:2], radial, triple);
    term2           = radial_multiple(root[5:4], radial, triple);
    product         = 23'(term0) + (23'(term1) <<< 2) + (23'(term2) <<< 4) + 23'sd4096;
    intensity_error = 10'(product >>> 13);
  endfunction

  // p2 and p3 are read from a table, because x has only six bits and the cube
  // would not fit the projection stage.
  function automatic logic [1023:0] power_table();
    for (int x = 0; x < 64; x++) begin
      power_table[16*x +: 16] = {8'((x * x * x + 512) >> 10), 8'((x * x + 8) >> 4)};
    end
  endfunction

  localparam logic [1023:0] POWER_TABLE = power_table();

  // Full-adder row, {carry, sum}
  function automatic logic [39:0] compress(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    logic [18:0] majority;
    majority = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Valid bits
  always_ff @(posedge adapt_clk) begin
    if (core_rst) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
    end
  end

  // E3 projection and powers
  always_ff @(posedge adapt_clk) begin
    for (int n = 0; n < 4; n++) begin
      e3_error[n]                    <= intensity_error(e2_sample[6*n +: 6], e2_radial[16*n +: 16], e2_radial_triple[18*n +: 18]);
      {e3_power[n+8], e3_power[n+4]} <= POWER_TABLE[16*e2_sample[6*n +: 6] +: 16];
      e3_power[n]                    <= {e2_sample[6*n +: 6], 2'b00};
    end
  end

  // E4 nibble products, index 4*(k-1)+n for p1..p3
  always_comb begin
    for (int m = 0; m < 12; m++) begin
      nibble_low[m]  = {1'b0, e3_power[m][3:0]};
      nibble_high[m] = {1'b0, e3_power[m][7:4]};
    end
  end

  always_ff @(posedge adapt_clk) begin
    for (int m = 0; m < 12; m++) begin
      e4_low[m]  <= nibble_low[m] * e3_error[m % 4];
      e4_high[m] <= nibble_high[m] * e3_error[m % 4];
    end
    for (int n = 0; n < 4; n++) begin
      e4_error[n] <= e3_error[n];
    end
  end

  // E5 gradient sums G_k, G_0 from eI * 256
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        operand[k][i] = 20'd0;
      end
    end
    for (int n = 0; n < 4; n++) begin
      operand[0][n] = {{2{e4_error[n][9]}}, e4_error[n], 8'd0};
    end
    for (int m = 0; m < 12; m++) begin
      operand[m/4+1][2*(m%4)]   = {e4_high[m][14], e4_high[m], 4'd0};
      operand[m/4+1][2*(m%4)+1] = {{5{e4_low[m][14]}}, e4_low[m]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      {level_carry[0], level_sum[0]} = compress(operand[k][0], operand[k][1], operand[k][2]);
      {level_carry[1], level_sum[1]} = compress(operand[k][3], operand[k][4], operand[k][5]);
      {level_carry[2], level_sum[2]} = compress(level_sum[0], level_carry[0], level_sum[1]);
      {level_carry[3], level_sum[3]} = compress(level_carry[1], operand[k][6], operand[k][7]);
      {level_carry[4], level_sum[4]} = compress(level_sum[2], level_carry[2], level_sum[3]);
      {tree_carry[k], tree_sum[k]}   = compress(level_sum[4], level_carry[4], level_carry[3]);
    end
  end

  // The final carry-propagate add is split over E5 and E6 to balance the stages.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_sum[k] = {1'b0, tree_sum[k][9:0]} + {1'b0, tree_carry[k][9:0]};
    end
  end

  always_ff @(posedge adapt_clk) begin
    for (int k = 0; k < 4; k++) begin
      e5_low[k]        <= low_sum[k][9:0];
      e5_low_carry[k]  <= low_sum[k][10];
      e5_sum_high[k]   <= tree_sum[k][19:10];
      e5_carry_high[k] <= tree_carry[k][19:10];
    end
  end

  // E6 step. It is limited to 17 bits, since any larger step saturates the
  // coefficient anyway.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_sum[k]     = e5_sum_high[k] + e5_carry_high[k] + {9'd0, e5_low_carry[k]};
      gradient_sum[k] = {high_sum[k], e5_low[k]};
      shifted[k]      = gradient_sum[k] >>> mu;
      if (shifted[k] > 20'sd65535) begin
        step[k] = 17'sd65535;
      end else if (shifted[k] < -20'sd65536) begin
        step[k] = -17'sd65536;
      end else begin
        step[k] = shifted[k][16:0];
      end
    end
  end

  always_ff @(posedge adapt_clk) begin
    for (int k = 0; k < 4; k++) begin
      e6_step[17*k +: 17] <= step[k];
    end
  end

endmodule
