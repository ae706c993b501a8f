// =============================================================================
// kkr_phase.sv : cosine and sine of the filtered phase
// =============================================================================

module kkr_phase (
  input  logic        clk,
  input  logic [79:0] phase,
  output logic [63:0] cosine,
  output logic [63:0] sine
);

  localparam int SAMPLES = 8;

  // Quarter wave read forwards, T[r], and backwards, T[256 - r]
  function automatic logic [256*7-1:0] sine_table(input logic backwards);
    for (int offset = 0; offset < 256; offset++) begin
      sine_table[7*offset +: 7] = kkr_tables_pkg::quarter_sine(9'(backwards ? 256 - offset : offset));
    end
  endfunction

  localparam logic [256*7-1:0] RISING  = sine_table(1'b0);
  localparam logic [256*7-1:0] FALLING = sine_table(1'b1);

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [1:0] quadrant;
    logic [7:0] offset;
    logic [6:0] rising;
    logic [6:0] falling;
    logic [6:0] sine_magnitude;
    logic [6:0] cosine_magnitude;
    logic       sine_negative;
    logic       cosine_negative;

    assign quadrant = phase[10*sample+8 +: 2];
    assign offset   = phase[10*sample +: 8];

    kkr_lookup #(
      .INDEX_W (8),
      .WIDTH   (7),
      .TABLE   (RISING)
    ) u_rising (
      .index (offset),
      .value (rising)
    );

    kkr_lookup #(
      .INDEX_W (8),
      .WIDTH   (7),
      .TABLE   (FALLING)
    ) u_falling (
      .index (offset),
      .value (falling)
    );

    assign sine_magnitude   = quadrant[0] ? falling : rising;
    assign cosine_magnitude = quadrant[0] ? rising : falling;
    assign sine_negative    = quadrant[1];
    assign cosine_negative  = quadrant[1] ^ quadrant[0];

    // Stage P11
    always_ff @(posedge clk) begin
      sine[8*sample +: 8]   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      cosine[8*sample +: 8] <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end
  end

endmodule
