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
  output logic        e7_valid,
  output logic [67:0] e7_step
);

  logic [5:0]         root [4];
  logic [15:0]        powers [4];
  logic [5:0]         e3_root [4];
  logic [7:0]         e3_power [12];
  logic [63:0]        e3_radial;
  logic [71:0]        e3_radial_triple;
  logic [22:0]        projection_rows [4][3];
  logic [1:0][22:0]   projection_sums [4];
  logic [22:0]        projection [4];
  logic signed [9:0]  e4_error [4];
  logic               e4_round [4];
  logic [7:0]         e4_power [12];
  logic [8:0][19:0]   partial_rows [12];
  logic [1:0][19:0]   product_rows [12];
  logic signed [9:0]  e5_error [4];
  logic               e5_round [4];
  logic [19:0]        e5_product_sum [12];
  logic [19:0]        e5_product_carry [12];
  logic [19:0]        operand [4][8];
  logic [19:0]        level_sum [5];
  logic [19:0]        level_carry [5];
  logic [19:0]        tree_sum [4];
  logic [19:0]        tree_carry [4];
  logic [10:0]        low_sum [4];
  logic [9:0]         e6_low [4];
  logic               e6_low_carry [4];
  logic [9:0]         e6_sum_high [4];
  logic [9:0]         e6_carry_high [4];
  logic [9:0]         high_sum [4];
  logic signed [19:0] gradient_sum [4];
  logic signed [19:0] shifted [4];
  logic signed [16:0] step [4];

  // eI = (s(x) * radial + 2^12) >>> 13, radix 4 on s(x)
  function automatic logic [22:0] radial_multiple(
    input logic [1:0]  digit,
    input logic [15:0] radial,
    input logic [17:0] triple
  );
    case (digit)
      2'd0:    radial_multiple = 23'd0;
      2'd1:    radial_multiple = 23'(signed'(radial));
      2'd2:    radial_multiple = 23'(signed'({radial, 1'b0}));
      default: radial_multiple = 23'(signed'(triple));
    endcase
  endfunction

  // s(x) for every sample value
  function automatic logic [383:0] sqrt_table();
    for (int x = 0; x < 64; x++) begin
      sqrt_table[6*x +: 6] = kkr_tables_pkg::proj_sqrt(6'(x));
    end
  endfunction

  localparam logic [383:0] SQRT_TABLE = sqrt_table();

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
      e7_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      e7_valid <= e6_valid;
    end
  end

  // E3 table reads
  for (genvar n = 0; n < 4; n++) begin : g_table
    kkr_lookup #(
      .INDEX_W (6),
      .WIDTH   (6),
      .TABLE   (SQRT_TABLE)
    ) u_root (
      .index (e2_sample[6*n +: 6]),
      .value (root[n])
    );

    kkr_lookup #(
      .INDEX_W (6),
      .WIDTH   (16),
      .TABLE   (POWER_TABLE)
    ) u_powers (
      .index (e2_sample[6*n +: 6]),
      .value (powers[n])
    );
  end

  always_ff @(posedge adapt_clk) begin
    for (int n = 0; n < 4; n++) begin
      e3_root[n]                     <= root[n];
      {e3_power[n+8], e3_power[n+4]} <= powers[n];
      e3_power[n]                    <= {e2_sample[6*n +: 6], 2'b00};
    end
    e3_radial        <= e2_radial;
    e3_radial_triple <= e2_radial_triple;
  end

  // E4 projection
  for (genvar n = 0; n < 4; n++) begin : g_projection
    assign projection_rows[n][0] = radial_multiple(e3_root[n][1:0], e3_radial[16*n +: 16], e3_radial_triple[18*n +: 18]);
    assign projection_rows[n][1] = radial_multiple(e3_root[n][3:2], e3_radial[16*n +: 16], e3_radial_triple[18*n +: 18]) << 2;
    assign projection_rows[n][2] = radial_multiple(e3_root[n][5:4], e3_radial[16*n +: 16], e3_radial_triple[18*n +: 18]) << 4;

    kkr_carry_save_tree #(
      .ROWS     (3),
      .WIDTH    (23),
      .OUT_ROWS (2)
    ) u_projection_tree (
      .rows_in  ({projection_rows[n][2], projection_rows[n][1], projection_rows[n][0]}),
      .rows_out (projection_sums[n])
    );

    kkr_prefix_adder #(
      .WIDTH (23)
    ) u_projection_adder (
      .a   (projection_sums[n][0]),
      .b   (projection_sums[n][1]),
      .sum (projection[n])
    );
  end

  // e4_error holds eI before rounding, and the rounding bit (bit 12) is added
  // as a row of its own in E5 and E6, which saves the projection one
  // carry-save level. The truncated value stays within ±252, so it never wraps.
  always_ff @(posedge adapt_clk) begin
    for (int n = 0; n < 4; n++) begin
      e4_error[n] <= projection[n][22:13];
      e4_round[n] <= projection[n][12];
    end
    for (int m = 0; m < 12; m++) begin
      e4_power[m] <= e3_power[m];
    end
  end

  // E5 products p_k·eI, index 4*(k-1)+n for p1..p3. Each product leaves E5
  // as a carry-save pair, and its carry-propagate add is the E6 tree.
  for (genvar m = 0; m < 12; m++) begin : g_product
    for (genvar j = 0; j < 8; j++) begin : g_row
      assign partial_rows[m][j] = e4_power[m][j] ? 20'(e4_error[m % 4]) << j : 20'd0;
    end

    assign partial_rows[m][8] = e4_round[m % 4] ? 20'(e4_power[m]) : 20'd0;

    kkr_carry_save_tree #(
      .ROWS     (9),
      .WIDTH    (20),
      .OUT_ROWS (2)
    ) u_product_tree (
      .rows_in  (partial_rows[m]),
      .rows_out (product_rows[m])
    );
  end

  always_ff @(posedge adapt_clk) begin
    for (int m = 0; m < 12; m++) begin
      e5_product_sum[m]   <= product_rows[m][0];
      e5_product_carry[m] <= product_rows[m][1];
    end
    for (int n = 0; n < 4; n++) begin
      e5_error[n] <= e4_error[n];
      e5_round[n] <= e4_round[n];
    end
  end

  // E6 gradient sums G_k, G_0 from eI * 256
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        operand[k][i] = 20'd0;
      end
    end
    for (int n = 0; n < 4; n++) begin
      operand[0][n]   = {{2{e5_error[n][9]}}, e5_error[n], 8'd0};
      operand[0][n+4] = {11'd0, e5_round[n], 8'd0};
    end
    for (int m = 0; m < 12; m++) begin
      operand[m/4+1][2*(m%4)]   = e5_product_sum[m];
      operand[m/4+1][2*(m%4)+1] = e5_product_carry[m];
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

  // The final carry-propagate add is split over E6 and E7 to balance the stages.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_sum[k] = {1'b0, tree_sum[k][9:0]} + {1'b0, tree_carry[k][9:0]};
    end
  end

  always_ff @(posedge adapt_clk) begin
    for (int k = 0; k < 4; k++) begin
      e6_low[k]        <= low_sum[k][9:0];
      e6_low_carry[k]  <= low_sum[k][10];
      e6_sum_high[k]   <= tree_sum[k][19:10];
      e6_carry_high[k] <= tree_carry[k][19:10];
    end
  end

  // E7 step. It is limited to 17 bits, since any larger step saturates the
  // coefficient anyway.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high_sum[k]     = e6_sum_high[k] + e6_carry_high[k] + {9'd0, e6_low_carry[k]};
      gradient_sum[k] = {high_sum[k], e6_low[k]};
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
      e7_step[17*k +: 17] <= step[k];
    end
  end

endmodule
