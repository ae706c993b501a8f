// =============================================================================
// kkr_hilbert.sv : overlap window and Hilbert phase filter
// =============================================================================

module kkr_hilbert
  import kkr_pkg::*;
(
  input  logic                 clk,
  input  logic [95:0]          log_intensity,
  input  logic [OVERLAP_W-1:0] west_tail,
  input  logic [OVERLAP_W-1:0] east_head,
  output logic [OVERLAP_W-1:0] head_old,
  output logic [OVERLAP_W-1:0] tail_old,
  output logic [79:0]          phase
);

  localparam int SAMPLES    = 8;
  localparam int WINDOW     = SAMPLES + 2 * HALF_TAPS;
  localparam int SUM_W      = 22;
  localparam int RESULT_LSB = kkr_tables_pkg::HILBERT_SHIFT;
  localparam int PHASE_W    = SUM_W - RESULT_LSB;
  localparam int DIGIT_SPAN = 12;

  // Canonical signed digit of a positive coefficient, -1, 0 or +1
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest  = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
      end else begin
        digit = 0;
      end
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic int coefficient(input int tap);
    return kkr_tables_pkg::hilbert_coef(HILBERT_TAPS, tap);
  endfunction

  function automatic int digit_count();
    int count;
    count = 0;
    for (int tap = 1; tap <= HALF_TAPS; tap++) begin
      for (int position = 0; position < DIGIT_SPAN; position++) begin
        if (csd_digit(coefficient(tap), position) != 0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  localparam int DIGITS = digit_count();
  localparam int ROWS   = 2 * DIGITS + 1;

  // Tap, weight and sign of the n-th nonzero digit
  function automatic int digit_tap(input int digit);
    int count;
    count = 0;
    digit_tap = 0;
    for (int tap = 1; tap <= HALF_TAPS; tap++) begin
      for (int position = 0; position < DIGIT_SPAN; position++) begin
        if (csd_digit(coefficient(tap), position) != 0) begin
          if (count == digit) begin
            digit_tap = tap;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  function automatic int digit_position(input int digit);
    int count;
    count = 0;
    digit_position = 0;
    for (int tap = 1; tap <= HALF_TAPS; tap++) begin
      for (int position = 0; position < DIGIT_SPAN; position++) begin
        if (csd_digit(coefficient(tap), position) != 0) begin
          if (count == digit) begin
            digit_position = position;
          end
          count = count + 1;
        end
      end
    end
  endfunction

  function automatic int digit_sign(input int digit);
    return csd_digit(coefficient(digit_tap(digit)), digit_position(digit));
  endfunction

  // Every digit adds one inverted sample, and ~L stands for -L - 1 + 2^12.
  // The row below removes that bias and adds the rounding half.
  function automatic logic [SUM_W-1:0] constant_row();
    logic [SUM_W-1:0] total;
    total = SUM_W'(1) << (RESULT_LSB - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (SUM_W'(4095) << digit_position(digit));
    end
    return total;
  endfunction

  localparam logic [SUM_W-1:0] CONSTANT = constant_row();

  logic [95:0]                        log_delay1;
  logic [95:0]                        log_delay2;
  logic [95:0]                        own_block;
  logic [OVERLAP_W-1:0]               west_block;
  logic [OVERLAP_W-1:0]               east_block;
  logic [WINDOW-1:0][11:0]            window;
  logic [SAMPLES-1:0][1:0][SUM_W-1:0] phase_rows;

  // Stages P6 and P7
  always_ff @(posedge clk) begin
    log_delay1 <= log_intensity;
    log_delay2 <= log_delay1;
  end

  assign head_old = log_delay2[OVERLAP_W-1:0];
  assign tail_old = log_delay2[95 -: OVERLAP_W];

  // Stage P8, own block and neighbour samples at equal age
  always_ff @(posedge clk) begin
    own_block  <= log_delay2;
    west_block <= west_tail;
    east_block <= east_head;
  end

  assign window = {east_block, own_block, west_block};

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [ROWS-1:0][SUM_W-1:0] rows;
    logic [1:0][SUM_W-1:0]      sum_rows;
    logic [PHASE_W-1:0]         phase_sum;
    logic [RESULT_LSB-1:0]      unused_fraction;

    // One row for the earlier and one for the later sample of each digit
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      localparam int TAP      = digit_tap(digit);
      localparam int POSITION = digit_position(digit);
      localparam int SIGN     = digit_sign(digit);

      logic [11:0] earlier;
      logic [11:0] later;

      assign earlier = window[HALF_TAPS+sample-TAP];
      assign later   = window[HALF_TAPS+sample+TAP];

      if (SIGN > 0) begin : g_plus
        assign rows[2*digit]   = SUM_W'(earlier) << POSITION;
        assign rows[2*digit+1] = SUM_W'({~later}) << POSITION;
      end else begin : g_minus
        assign rows[2*digit]   = SUM_W'({~earlier}) << POSITION;
        assign rows[2*digit+1] = SUM_W'(later) << POSITION;
      end
    end

    assign rows[ROWS-1] = CONSTANT;

    kkr_carry_save_tree #(
      .ROWS     (ROWS),
      .WIDTH    (SUM_W),
      .OUT_ROWS (2)
    ) u_tree (
      .rows_in  (rows),
      .rows_out (sum_rows)
    );

    // Stage P9
    always_ff @(posedge clk) begin
      phase_rows[sample] <= sum_rows;
    end

    // Stage P10
    assign {phase_sum, unused_fraction} = phase_rows[sample][0] + phase_rows[sample][1];

    always_ff @(posedge clk) begin
      phase[PHASE_W*sample +: PHASE_W] <= phase_sum;
    end
  end

endmodule
