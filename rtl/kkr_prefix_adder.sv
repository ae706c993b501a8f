// =============================================================================
// kkr_prefix_adder.sv : Sklansky parallel-prefix adder
// =============================================================================

module kkr_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign propagate          = a ^ b;
  assign generate_level[0]  = a & b;
  assign propagate_level[0] = propagate;

  // Prefix levels, each bit joins the last bit of the block below it
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      localparam int SPAN = 1 << level;
      localparam int LAST = (position / (2 * SPAN)) * 2 * SPAN + SPAN - 1;

      if ((position / SPAN) % 2 == 1) begin : g_join
        assign generate_level[level+1][position]  = generate_level[level][position] | (propagate_level[level][position] & generate_level[level][LAST]);
        assign propagate_level[level+1][position] = propagate_level[level][position] & propagate_level[level][LAST];
      end else begin : g_keep
        assign generate_level[level+1][position]  = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end
    end
  end

  assign sum = propagate ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
