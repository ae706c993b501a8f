// =============================================================================
// kkr_lane_status.sv : lane health, run sequencer and tag counter
// =============================================================================

module kkr_lane_status (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        lane_rst,
  input  logic [23:0] wr_gray,
  input  logic [7:0]  word_ok,
  output logic [7:0]  lane_healthy,
  output logic        running,
  output logic        lane_fault,
  output logic        rd_load,
  output logic [2:0]  rd_start,
  output logic [7:0]  lane_gate_enable,
  output logic        fld_valid,
  output logic [7:0]  tag_count,
  output logic [8:0]  issued,
  output logic        history_write,
  output logic [7:0]  history_row
);

  logic       reset_level;
  logic [2:0] pointer [8];
  logic [7:0] healthy_next;
  logic [7:0] lane_pending;
  logic [7:0] lane_lost;
  logic [7:0] candidate_ok;
  logic       aligned;
  logic [2:0] oldest;
  logic       all_healthy;
  logic       all_stay;
  logic       words_checked;
  logic       start;
  logic       run_keep;
  logic       run_next;
  logic       fault_set;
  logic [3:0] run_age_q;

  assign reset_level = core_rst | lane_rst;

  // Per-lane health
  for (genvar k = 0; k < 8; k++) begin : g_lane
    kkr_lane_health u_health (
      .clk          (clk),
      .acquire      (reset_level),
      .wr_gray      (wr_gray[3*k+2:3*k]),
      .pointer      (pointer[k]),
      .healthy_next (healthy_next[k]),
      .healthy      (lane_healthy[k]),
      .pending      (lane_pending[k]),
      .fault        (lane_lost[k])
    );
  end

  // Alignment and oldest pointer
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      candidate_ok[k] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (3'(pointer[j] - pointer[k]) > 3'd1) begin
          candidate_ok[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest = 3'd0;
    for (int k = 0; k < 8; k++) begin
      oldest = oldest | (pointer[k] & {3{candidate_ok[k]}});
    end
  end

  assign aligned = |candidate_ok;

  // Run control. No run starts while a lane that has so far kept its home
  // is away from it, and a lane that has lost or gained words latches a
  // fault whether or not a run is in progress. The first word of a run is
  // in P1 two cycles after the start and leaves fld_data twelve cycles
  // later. That word is never valid, so fld_valid rises at age 15 and the
  // history starts with the second word.
  assign all_healthy   = &lane_healthy;
  assign all_stay      = &healthy_next;
  assign words_checked = (run_age_q >= 4'd2);

  assign start     = ~running & ~reset_level & ~lane_fault & all_healthy & all_stay & aligned & ~|lane_pending;
  assign run_keep  = running & ~reset_level & all_stay & (~words_checked | (&word_ok));
  assign run_next  = start | run_keep;
  assign fault_set = (running & ~run_keep) | (~running & all_healthy & all_stay & ~aligned) | (|lane_lost);

  always_ff @(posedge clk) begin
    running <= run_next;
    rd_load <= start;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_start <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_level) begin
      lane_fault <= 1'b0;
    end else if (fault_set) begin
      lane_fault <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      run_age_q <= 4'd0;
    end else if (start) begin
      run_age_q <= 4'd0;
    end else if (running & (run_age_q != 4'd15)) begin
      run_age_q <= run_age_q + 4'd1;
    end
  end

  // Gate enables, kept apart so each can sit beside its gate
  for (genvar k = 0; k < 8; k++) begin : g_gate
    (* keep *) always_ff @(posedge clk) begin
      lane_gate_enable[k] <= run_next | reset_level;
    end
  end

  // Field valid and tags
  always_ff @(posedge clk) begin
    fld_valid <= run_keep & (run_age_q >= 4'd14);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_count <= 8'd0;
      issued    <= 9'd0;
    end else if (fld_valid) begin
      tag_count <= tag_count + 8'd1;
      if (~issued[8]) begin
        issued <= issued + 9'd1;
      end
    end
  end

  // History row of the word now in P1. The row counter starts three below the
  // tag counter, so the second word of the run is written under its own tag.
  assign history_write = running & (run_age_q >= 4'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      history_row <= 8'd0;
    end else if (start) begin
      history_row <= tag_count - 8'd3;
    end else begin
      history_row <= history_row + 8'd1;
    end
  end

endmodule
