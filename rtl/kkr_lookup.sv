// =============================================================================
// kkr_lookup.sv : constant table read through a mux tree
// =============================================================================

module kkr_lookup #(
  parameter int                               INDEX_W = 6,
  parameter int                               WIDTH   = 8,
  parameter logic [(1<<INDEX_W)*WIDTH-1:0]    TABLE   = '0
) (
  input  logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0]   value
);

  // An indexed constant or a case statement would become a ROM in yosys,
  // which then merges the registers on either side into its read port and
  // moves them across the table. A tree of two-way selects keeps every
  // pipeline register where the RTL puts it.
  logic [(1<<INDEX_W)-1:0][WIDTH-1:0] level_entries [INDEX_W+1];

  // Entry n of the table lies in bits [n*WIDTH +: WIDTH]
  assign level_entries[0] = TABLE;

  for (genvar level = 0; level < INDEX_W; level++) begin : g_level
    localparam int COUNT = 1 << (INDEX_W - level - 1);

    for (genvar entry = 0; entry < COUNT; entry++) begin : g_entry
      assign level_entries[level+1][entry] = index[level] ? level_entries[level][2*entry+1] : level_entries[level][2*entry];
    end

    for (genvar entry = COUNT; entry < (1 << INDEX_W); entry++) begin : g_unused
      assign level_entries[level+1][entry] = '0;
    end
  end

  assign value = level_entries[INDEX_W][0];

endmodule
