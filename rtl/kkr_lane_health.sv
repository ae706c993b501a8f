// =============================================================================
// kkr_lane_health.sv : write pointer synchronizer and lane health
// =============================================================================
//
// The offset is the synchronized pointer less a reference that advances one
// word per core cycle. Until the lane's home is fixed, the reference is set
// one word ahead of the pointer in every cycle in which the pointer did not
// advance by exactly one word; two such advances in a row fix the home at
// offset 0. A sound lane then stays at offset 0, or, with its edge at the
// core edge, at 0 and one neighbour on one side. With the home fixed:
//
//   lost      the offset leaves the window of one word either way, or
//             reaches the second neighbour side (both +1 and -1 seen);
//   away      a lane that has not yet come back from any step away has been
//             away for AWAY_UNHEALTHY cycles (unhealthy) or AWAY_FAULT
//             cycles (latched as a fault);
//
// A lane that has come back from a step away takes two values and is judged
// by the window alone, until it keeps one offset for STILL_REHOME + 1 cycles.
// That offset then becomes its home and the lane is steady again, so a lane
// whose jitter settles is judged strictly once more.
//
// Both are registered, so that the run control sees them one cycle later.

module kkr_lane_health #(
  parameter int AWAY_UNHEALTHY = 8,
  parameter int AWAY_FAULT     = 32,
  parameter int STILL_REHOME   = 64
) (
  input  logic       clk,
  input  logic       acquire,
  input  logic [2:0] wr_gray,
  output logic [2:0] pointer,
  output logic       healthy_next,
  output logic       healthy,
  output logic       pending,
  output logic       fault
);

  localparam int AW = $clog2(AWAY_FAULT);
  localparam int SW = $clog2(STILL_REHOME);

  logic [2:0]    pointer_gray;
  logic [2:0]    reference_q;
  logic [2:0]    offset;
  logic [2:0]    stable_count_q;
  logic          in_window;
  logic          at_home;
  logic          fixed_q;
  logic          agree_q;
  logic          seen_low_q;
  logic          seen_high_q;
  logic          two_valued_q;
  logic [AW-1:0] away_q;
  logic [SW-1:0] still_q;
  logic [2:0]    last_offset_q;
  logic          rehome;
  logic          away_now;
  logic          span;
  logic          lost;
  logic          unhealthy_q;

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
  assign at_home   = (offset == 3'd0);

  // Judgement of a lane whose home is fixed
  assign span     = ((offset == 3'd7) & seen_high_q) | ((offset == 3'd1) & seen_low_q);
  assign lost     = fixed_q & (~in_window | span);
  assign away_now = fixed_q & ~two_valued_q & ~at_home;
  assign rehome   = two_valued_q & (still_q == SW'(STILL_REHOME - 1)) & (offset == last_offset_q);

  assign healthy_next = ~acquire & in_window & ~unhealthy_q & (healthy | (stable_count_q == 3'd7));

  // Reference, home and run of good cycles
  always_ff @(posedge clk) begin
    if (acquire | lost) begin
      reference_q    <= pointer + 3'd1;
      fixed_q        <= 1'b0;
      agree_q        <= 1'b0;
      seen_low_q     <= 1'b0;
      seen_high_q    <= 1'b0;
      two_valued_q   <= 1'b0;
      away_q         <= '0;
      still_q        <= '0;
      last_offset_q  <= 3'd0;
      stable_count_q <= 3'd0;
    end else if (~fixed_q) begin
      if (at_home) begin
        reference_q <= reference_q + 3'd1;
        agree_q     <= 1'b1;
        fixed_q     <= agree_q;
      end else begin
        reference_q <= pointer + 3'd1;
        agree_q     <= 1'b0;
      end
      stable_count_q <= 3'd0;
    end else if (rehome) begin
      reference_q   <= pointer + 3'd1;
      two_valued_q  <= 1'b0;
      seen_low_q    <= 1'b0;
      seen_high_q   <= 1'b0;
      away_q        <= '0;
      still_q       <= '0;
      last_offset_q <= 3'd0;
    end else begin
      reference_q <= reference_q + 3'd1;
      if (offset == last_offset_q) begin
        if (still_q != SW'(STILL_REHOME - 1)) begin
          still_q <= still_q + 1'b1;
        end
      end else begin
        still_q <= '0;
      end
      last_offset_q <= offset;
      if (offset == 3'd7) begin
        seen_low_q <= 1'b1;
      end
      if (offset == 3'd1) begin
        seen_high_q <= 1'b1;
      end
      if (at_home) begin
        if (away_q != '0) begin
          two_valued_q <= 1'b1;
        end
        away_q <= '0;
      end else if (~two_valued_q & (away_q != AW'(AWAY_FAULT - 1))) begin
        away_q <= away_q + 1'b1;
      end
      if (unhealthy_q) begin
        stable_count_q <= 3'd0;
      end else if (stable_count_q != 3'd7) begin
        stable_count_q <= stable_count_q + 3'd1;
      end
    end
  end

  // Registered verdicts. away_q counts the away cycles before this one.
  always_ff @(posedge clk) begin
    healthy     <= healthy_next;
    unhealthy_q <= ~acquire & (lost | (away_now & (away_q >= AW'(AWAY_UNHEALTHY - 1))));
    pending     <= ~acquire & ~lost & away_now;
    fault       <= ~acquire & (lost | (away_now & (away_q == AW'(AWAY_FAULT - 1))));
  end

endmodule
