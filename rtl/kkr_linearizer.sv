// =============================================================================
// kkr_linearizer.sv : cubic linearizer with DC offset
// =============================================================================

module kkr_linearizer (
  input  logic        clk,
  input  logic [63:0] coef,
  input  logic [47:0] read_data,
  output logic [95:0] intensity
);

  localparam int SAMPLES       = 8;
  localparam int ACC_W         = 37;
  localparam int ROUND_BIT     = 19;
  localparam int RESULT_LSB    = 20;
  localparam int CUBE_W        = 18;
  localparam int SQUARE_W      = 12;
  localparam int LINEAR_W      = 6;
  localparam int CUBE_ROWS     = CUBE_W / 2 + 1;
  localparam int SQUARE_ROWS   = SQUARE_W / 2 + 1;
  localparam int LINEAR_ROWS   = LINEAR_W / 2 + 1;
  localparam int SQUARE_SHIFT  = 6;
  localparam int LINEAR_SHIFT  = 12;
  localparam int OFFSET_SHIFT  = 18;
  localparam int SQUARE_BASE   = CUBE_ROWS;
  localparam int LINEAR_BASE   = SQUARE_BASE + SQUARE_ROWS;
  localparam int OFFSET_ROW    = LINEAR_BASE + LINEAR_ROWS;
  localparam int CONSTANT_ROW  = OFFSET_ROW + 1;
  localparam int ROWS          = CONSTANT_ROW + 1;
  localparam int STAGE_ROWS    = 4;

  // Radix-4 Booth digit codes {negative, two, one} of v^power, v = 0..63
  function automatic logic [2:0] booth_code(input longint value, input int digit);
    logic [2:0] triple;
    triple = 3'((value << 1) >> (2 * digit));
    case (triple)
      3'b001, 3'b010 : booth_code = 3'b001;
      3'b011         : booth_code = 3'b010;
      3'b100         : booth_code = 3'b110;
      3'b101, 3'b110 : booth_code = 3'b101;
      default        : booth_code = 3'b000;
    endcase
  endfunction

  // Entry v holds the codes of digits 0 upwards, three bits each
  function automatic logic [64*3*CUBE_ROWS-1:0] booth_table(input int power, input int digits);
    longint value;
    booth_table = '0;
    for (int base = 0; base < 64; base++) begin
      value = longint'(base) ** power;
      for (int digit = 0; digit < digits; digit++) begin
        booth_table[3*(digits*base+digit) +: 3] = booth_code(value, digit);
      end
    end
  endfunction

  localparam logic [64*3*CUBE_ROWS-1:0]   CUBE_CODES   = booth_table(3, CUBE_ROWS);
  localparam logic [64*3*SQUARE_ROWS-1:0] SQUARE_CODES = (64*3*SQUARE_ROWS)'(booth_table(2, SQUARE_ROWS));
  localparam logic [64*3*LINEAR_ROWS-1:0] LINEAR_CODES = (64*3*LINEAR_ROWS)'(booth_table(1, LINEAR_ROWS));

  // Booth rows carry their sign bit inverted (bias 2^16 at the row weight)
  // and the offset row likewise (bias 2^15). The sum of those biases is
  // removed here once, together with the rounding half of the result LSB.
  function automatic logic [ACC_W-1:0] constant_row();
    logic [ACC_W-1:0] total;
    total = ACC_W'(1) << ROUND_BIT;
    for (int row = 0; row < CUBE_ROWS; row++) begin
      total = total - (ACC_W'(1) << (16 + 2 * row));
    end
    for (int row = 0; row < SQUARE_ROWS; row++) begin
      total = total - (ACC_W'(1) << (16 + SQUARE_SHIFT + 2 * row));
    end
    for (int row = 0; row < LINEAR_ROWS; row++) begin
      total = total - (ACC_W'(1) << (16 + LINEAR_SHIFT + 2 * row));
    end
    total = total - (ACC_W'(1) << (15 + OFFSET_SHIFT));
    return total;
  endfunction

  localparam logic [ACC_W-1:0] CONSTANT = constant_row();

  logic [63:0] coef_q;
  logic [15:0] c0;
  logic [15:0] c1;
  logic [15:0] c2;
  logic [15:0] c3;

  logic [SAMPLES-1:0][STAGE_ROWS-1:0][ACC_W-1:0] partial_sum;

  // Coefficient register
  always_ff @(posedge clk) begin
    coef_q <= coef;
  end

  assign c0 = coef_q[15:0];
  assign c1 = coef_q[31:16];
  assign c2 = coef_q[47:32];
  assign c3 = coef_q[63:48];

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [5:0]                        x;
    logic [CUBE_ROWS-1:0][2:0]         cube_codes;
    logic [SQUARE_ROWS-1:0][2:0]       square_codes;
    logic [LINEAR_ROWS-1:0][2:0]       linear_codes;
    logic [CUBE_ROWS-1:0][2:0]         cube_digits;
    logic [SQUARE_ROWS-1:0][2:0]       square_digits;
    logic [LINEAR_ROWS-1:0][2:0]       linear_digits;
    logic [ROWS-1:0][ACC_W-1:0]        rows;
    logic [STAGE_ROWS-1:0][ACC_W-1:0]  stage_rows;
    logic [1:0][ACC_W-1:0]             sum_rows;
    logic [ACC_W-1:0]                  total;
    logic [ACC_W-RESULT_LSB-1:0]       rounded;
    logic [RESULT_LSB-1:0]             unused_fraction;
    logic                              too_low;
    logic                              too_high;
    logic [11:0]                       clamped;

    assign x = read_data[6*sample +: 6];

    // The digit tables are read from the FIFO word ahead of P1. That crossing
    // path has most of its 900 ps bound to spare, and P2 does not.
    kkr_lookup #(
      .INDEX_W (6),
      .WIDTH   (3 * CUBE_ROWS),
      .TABLE   (CUBE_CODES)
    ) u_cube_codes (
      .index (x),
      .value (cube_codes)
    );

    kkr_lookup #(
      .INDEX_W (6),
      .WIDTH   (3 * SQUARE_ROWS),
      .TABLE   (SQUARE_CODES)
    ) u_square_codes (
      .index (x),
      .value (square_codes)
    );

    kkr_lookup #(
      .INDEX_W (6),
      .WIDTH   (3 * LINEAR_ROWS),
      .TABLE   (LINEAR_CODES)
    ) u_linear_codes (
      .index (x),
      .value (linear_codes)
    );

    // Stage P1 beside the raw word
    always_ff @(posedge clk) begin
      cube_digits   <= cube_codes;
      square_digits <= square_codes;
      linear_digits <= linear_codes;
    end

    // Partial product rows
    kkr_booth_rows #(
      .DIGITS (CUBE_ROWS),
      .SHIFT  (0),
      .WIDTH  (ACC_W)
    ) u_cube_rows (
      .coefficient (c3),
      .digits      (cube_digits),
      .rows        (rows[CUBE_ROWS-1:0])
    );

    kkr_booth_rows #(
      .DIGITS (SQUARE_ROWS),
      .SHIFT  (SQUARE_SHIFT),
      .WIDTH  (ACC_W)
    ) u_square_rows (
      .coefficient (c2),
      .digits      (square_digits),
      .rows        (rows[LINEAR_BASE-1:SQUARE_BASE])
    );

    kkr_booth_rows #(
      .DIGITS (LINEAR_ROWS),
      .SHIFT  (LINEAR_SHIFT),
      .WIDTH  (ACC_W)
    ) u_linear_rows (
      .coefficient (c1),
      .digits      (linear_digits),
      .rows        (rows[OFFSET_ROW-1:LINEAR_BASE])
    );

    assign rows[OFFSET_ROW]   = ACC_W'({~c0[15], c0[14:0]}) << OFFSET_SHIFT;
    assign rows[CONSTANT_ROW] = CONSTANT;

    // Carry-save reduction, split across stage P2
    kkr_carry_save_tree #(
      .ROWS     (ROWS),
      .WIDTH    (ACC_W),
      .OUT_ROWS (STAGE_ROWS)
    ) u_first_tree (
      .rows_in  (rows),
      .rows_out (stage_rows)
    );

    always_ff @(posedge clk) begin
      partial_sum[sample] <= stage_rows;
    end

    kkr_carry_save_tree #(
      .ROWS     (STAGE_ROWS),
      .WIDTH    (ACC_W),
      .OUT_ROWS (2)
    ) u_final_tree (
      .rows_in  (partial_sum[sample]),
      .rows_out (sum_rows)
    );

    // Final add and clamp
    kkr_prefix_adder #(
      .WIDTH (ACC_W)
    ) u_adder (
      .a   (sum_rows[0]),
      .b   (sum_rows[1]),
      .sum (total)
    );

    assign {rounded, unused_fraction} = total;

    assign too_low  = rounded[ACC_W-RESULT_LSB-1] | (rounded == '0);
    assign too_high = rounded[ACC_W-RESULT_LSB-2:12] != '0;
    assign clamped  = too_low ? 12'd1 : too_high ? 12'd4095 : rounded[11:0];

    // Stage P3
    always_ff @(posedge clk) begin
      intensity[12*sample +: 12] <= clamped;
    end
  end

endmodule
