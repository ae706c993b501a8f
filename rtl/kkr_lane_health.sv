// =============================================================================
// kkr_lane_health.sv : write pointer synchronizer and lane health
// =============================================================================

module kkr_lane_health (
  input  logic       clk,
  input  logic       acquire,
  input  logic [2:0] wr_gray,
  output logic [2:0] pointer,
  output logic       healthy_next,
  output logic       healthy
);

  logic [2:0] pointer_gray;
  logic [2:0] reference_q;
  logic [2:0] offset;
  logic [2:0] stable_count_q;
  logic       in_window;

  kkr_sync2 #(.WIDTH(3)) u_pointer_sync (
    .clk      (clk),
    .async_in (wr_gray),
    .sync_out (pointer_gray)
  );

  // Gray to binary
  assign pointer[2] = pointer_gray[2];
  assign pointer[1] = pointer_gray[2] ^ pointer_gray[1];
  assign pointer[0] = pointer_gray[2] ^ pointer_gray[1] ^ pointer_gray[0];

  // Window of one word either way
  assign offset    = pointer - reference_q;
  assign in_window = (offset == 3'd0) | (offset == 3'd1) | (offset == 3'd7);

  assign healthy_next = ~acquire & in_window & (healthy | (stable_count_q == 3'd7));

  // Reference and run of good cycles
  always_ff @(posedge clk) begin
    if (acquire | ~in_window) begin
      reference_q    <= pointer + 3'd1;
      stable_count_q <= 3'd0;
    end else begin
      reference_q <= reference_q + 3'd1;
      if (stable_count_q != 3'd7) begin
        stable_count_q <= stable_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    healthy <= healthy_next;
  end

endmodule
