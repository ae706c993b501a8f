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

    // Quarter-wave table read forwards and backwards
    assign rising  = kkr_tables_pkg::quarter_sine({1'b0, offset});
    assign falling = kkr_tables_pkg::quarter_sine(9'd256 - {1'b0, offset});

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
