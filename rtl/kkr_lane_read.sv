// =============================================================================
// kkr_lane_read.sv : FIFO read pointer and word register
// =============================================================================

module kkr_lane_read (
  input  logic             clk,
  input  logic             rst,
  input  logic             rd_load,
  input  logic [2:0]       rd_start,
  input  logic [7:0][48:0] ring,
  output logic [47:0]      read_data,
  output logic             word_ok,
  output logic [47:0]      raw_data
);

  logic [2:0]  rd_ptr;
  logic [48:0] read_word;

  // A load wins over the reset because the top can raise rd_load one cycle
  // before this partition's copy of the core reset has fallen.
  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_ptr <= rd_start;
    end else if (rst) begin
      rd_ptr <= 3'd0;
    end else begin
      rd_ptr <= rd_ptr + 3'd1;
    end
  end

  // Stage P1, read across the clock domains. The top loads the pointer at
  // least two words behind the writer, so the selected word is stable.
  assign read_word = ring[rd_ptr];
  assign read_data = read_word[47:0];

  always_ff @(posedge clk) begin
    {word_ok, raw_data} <= read_word;
  end

endmodule
