// =============================================================================
// kkr_log_sqrt.sv : log2 and amplitude square root
// =============================================================================

module kkr_log_sqrt (
  input  logic        clk,
  input  logic [95:0] intensity,
  output logic [95:0] log_intensity,
  output logic [63:0] amplitude
);

  localparam int SAMPLES      = 8;
  localparam int ROOT_W       = 8;
  localparam int INPUT_STEPS  = 6;

  // The root runs one stage longer than the log (P4 to P6), so amplitude
  // leaves a cycle after log_intensity. The partition delays it one less.
  localparam int FIRST_STEPS  = 4;
  localparam int SECOND_STEPS = 6;

  function automatic logic [256*8-1:0] fraction_table();
    for (int index = 0; index < 256; index++) begin
      fraction_table[8*index +: 8] = kkr_tables_pkg::log_fraction(8'(index));
    end
  endfunction

  localparam logic [256*8-1:0] FRACTION = fraction_table();

  function automatic int stage_of(input int step);
    if (step < FIRST_STEPS) begin
      return 0;
    end else if (step < SECOND_STEPS) begin
      return 1;
    end
    return 2;
  endfunction

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [11:0] y;
    logic        shift8;
    logic        shift4;
    logic        shift2;
    logic        shift1;
    logic [11:0] normal8;
    logic [11:0] normal4;
    logic [9:0]  normal2;
    logic [3:0]  exponent;
    logic [7:0]  mantissa;
    logic [3:0]  exponent_q;
    logic [7:0]  mantissa_q;
    logic [7:0]  fraction;

    assign y = intensity[12*sample +: 12];

    // Normalize to a leading one at bit 11
    assign shift8  = ~|y[11:4];
    assign normal8 = shift8 ? {y[3:0], 8'd0} : y;
    assign shift4  = ~|normal8[11:8];
    assign normal4 = shift4 ? {normal8[7:0], 4'd0} : normal8;
    assign shift2  = ~|normal4[11:10];
    assign normal2 = shift2 ? normal4[9:0] : normal4[11:2];
    assign shift1  = ~normal2[9];

    assign exponent = 4'd11 - {shift8, shift4, shift2, shift1};
    assign mantissa = shift1 ? normal2[7:0] : normal2[8:1];

    // Stage P4
    always_ff @(posedge clk) begin
      exponent_q <= exponent;
      mantissa_q <= mantissa;
    end

    kkr_lookup #(
      .INDEX_W (8),
      .WIDTH   (8),
      .TABLE   (FRACTION)
    ) u_fraction (
      .index (mantissa_q),
      .value (fraction)
    );

    // Stage P5
    always_ff @(posedge clk) begin
      log_intensity[12*sample +: 12] <= {exponent_q, fraction};
    end

    // Restoring square root of 16 y, one result bit a step. A step that
    // starts a stage takes its root, remainder and input bits from registers
    // (stages P4 and P5).
    for (genvar step = 0; step < ROOT_W; step++) begin : g_step
      logic [step:0]   remainder;
      logic [1:0]      pair;
      logic [step+2:0] shifted;
      logic [step+1:0] trial;
      logic            take;
      logic [step:0]   root;

      // Root and remainder
      if (step == 0) begin : g_first
        assign remainder = 1'b0;
        assign trial     = 2'b01;
        assign root      = take;
      end else if (stage_of(step) != stage_of(step - 1)) begin : g_registered
        logic [step:0]   remainder_q;
        logic [step-1:0] root_q;

        always_ff @(posedge clk) begin
          remainder_q <= g_step[step-1].g_next.remainder_next;
          root_q      <= g_step[step-1].root;
        end

        assign remainder = remainder_q;
        assign trial     = {root_q, 2'b01};
        assign root      = {root_q, take};
      end else begin : g_chained
        assign remainder = g_step[step-1].g_next.remainder_next;
        assign trial     = {g_step[step-1].root, 2'b01};
        assign root      = {g_step[step-1].root, take};
      end

      // Input bits not yet consumed, two a step
      if (step < INPUT_STEPS) begin : g_input
        localparam int REST_W = 12 - 2 * step;

        logic [REST_W-1:0] rest;

        if (step == 0) begin : g_first
          assign rest = y;
        end else if (stage_of(step) != stage_of(step - 1)) begin : g_registered
          always_ff @(posedge clk) begin
            rest <= g_step[step-1].g_input.rest[REST_W-1:0];
          end
        end else begin : g_chained
          assign rest = g_step[step-1].g_input.rest[REST_W-1:0];
        end

        assign pair = rest[REST_W-1 -: 2];
      end else begin : g_zero
        assign pair = 2'b00;
      end

      assign shifted = {remainder, pair};
      assign take    = shifted >= (step+3)'(trial);

      if (step < ROOT_W - 1) begin : g_next
        logic [step+1:0] remainder_next;

        assign remainder_next = take ? shifted[step+1:0] - trial : shifted[step+1:0];
      end
    end

    // Stage P6
    always_ff @(posedge clk) begin
      amplitude[8*sample +: 8] <= g_step[ROOT_W-1].root;
    end
  end

endmodule
