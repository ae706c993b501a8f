// =============================================================================
// kkr_field.sv : field products, rounding and output register
// =============================================================================

module kkr_field (
  input  logic         clk,
  input  logic [63:0]  amplitude,
  input  logic [63:0]  cosine,
  input  logic [63:0]  sine,
  output logic [127:0] fld_data
);

  localparam int SAMPLES   = 8;
  localparam int PRODUCT_W = 16;
  localparam int ROWS      = 9;

  // Remove the 2^7 bias of each inverted sign bit and add the rounding half
  function automatic logic [PRODUCT_W-1:0] constant_row();
    logic [PRODUCT_W-1:0] total;
    total = PRODUCT_W'(128);
    for (int row = 0; row < 8; row++) begin
      total = total - (PRODUCT_W'(128) << row);
    end
    return total;
  endfunction

  localparam logic [PRODUCT_W-1:0] CONSTANT = constant_row();

  logic [SAMPLES-1:0][1:0][1:0][PRODUCT_W-1:0] product_rows;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [7:0] magnitude;

    assign magnitude = amplitude[8*sample +: 8];

    // In-phase (part 0) and quadrature (part 1)
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [7:0]                      factor;
      logic [ROWS-1:0][PRODUCT_W-1:0]  rows;
      logic [1:0][PRODUCT_W-1:0]       sum_rows;

      if (part == 0) begin : g_cosine
        assign factor = cosine[8*sample +: 8];
      end else begin : g_sine
        assign factor = sine[8*sample +: 8];
      end

      for (genvar position = 0; position < 8; position++) begin : g_row
        assign rows[position] = PRODUCT_W'({~(factor[7] & magnitude[position]), factor[6:0] & {7{magnitude[position]}}}) << position;
      end

      assign rows[ROWS-1] = CONSTANT;

      kkr_carry_save_tree #(
        .ROWS     (ROWS),
        .WIDTH    (PRODUCT_W),
        .OUT_ROWS (2)
      ) u_tree (
        .rows_in  (rows),
        .rows_out (sum_rows)
      );

      // Stage P12, products in carry-save form
      always_ff @(posedge clk) begin
        product_rows[sample][part] <= sum_rows;
      end
    end
  end

  // Stage P13, final add and output register
  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_output
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [7:0] rounded;
      logic [7:0] unused_fraction;

      kkr_prefix_adder #(
        .WIDTH (PRODUCT_W)
      ) u_adder (
        .a   (product_rows[sample][part][0]),
        .b   (product_rows[sample][part][1]),
        .sum ({rounded, unused_fraction})
      );

      always_ff @(posedge clk) begin
        fld_data[16*sample+8*part +: 8] <= rounded;
      end
    end
  end

endmodule
