// =============================================================================
// kkr_booth_rows.sv : radix-4 Booth rows of a signed coefficient
// =============================================================================

module kkr_booth_rows #(
  parameter int DIGITS = 4,
  parameter int SHIFT  = 0,
  parameter int WIDTH  = 37
) (
  input  logic [15:0]                  coefficient,
  input  logic [DIGITS-1:0][2:0]       digits,
  output logic [DIGITS-1:0][WIDTH-1:0] rows
);

  // Digit code {negative, two, one}
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [16:0] magnitude;
    logic [16:0] product;

    assign magnitude = ({17{digits[digit][0]}} & {coefficient[15], coefficient}) | ({17{digits[digit][1]}} & {coefficient, 1'b0});
    assign product   = magnitude ^ {17{digits[digit][2]}};

    // The sign bit is inverted (the caller removes the 2^16 bias). The +1 of a
    // negative digit goes into the empty slot below the next row, so the top
    // digit must never be negative.
    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'({~product[16], product[15:0]}) << SHIFT;
    end else begin : g_next
      assign rows[digit] = WIDTH'({~product[16], product[15:0], 1'b0, digits[digit-1][2]}) << (SHIFT + 2 * digit - 2);
    end
  end

endmodule
