// =============================================================================
// kkr_lane_rx.sv : converter capture and FIFO write ring
// =============================================================================

module kkr_lane_rx (
  input  logic             lane_clock,
  input  logic             lane_rst,
  input  logic [47:0]      adc_data,
  input  logic             adc_valid,
  output logic [7:0][48:0] ring,
  output logic [2:0]       wr_gray
);

  logic [47:0] capture_data;
  logic        capture_valid;
  logic        armed;
  logic        started;
  logic        write_now;
  logic [2:0]  write_pointer;
  logic [2:0]  write_next;
  logic [7:0]  write_enable;

  // Falling-edge capture
  always_ff @(negedge lane_clock) begin
    capture_data  <= adc_data;
    capture_valid <= adc_valid;
  end

  // Start logic and write pointer
  assign write_now  = started | (armed & capture_valid);
  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge lane_clock) begin
    if (lane_rst) begin
      armed         <= 1'b0;
      started       <= 1'b0;
      write_pointer <= 3'd0;
      wr_gray       <= 3'd0;
    end else begin
      if (!capture_valid) begin
        armed <= 1'b1;
      end
      if (write_now) begin
        started       <= 1'b1;
        write_pointer <= write_next;
        wr_gray       <= write_next ^ (write_next >> 1);
      end
    end
  end

  // Write ring. The pointer stays at word 0 until the ring has started, so
  // only word 0 waits on capture_valid in this half-cycle path.
  for (genvar word = 0; word < 8; word++) begin : g_word
    if (word == 0) begin : g_first
      assign write_enable[word] = (write_pointer == 3'd0) & write_now;
    end else begin : g_next
      assign write_enable[word] = (write_pointer == 3'(word)) & started;
    end

    always_ff @(posedge lane_clock) begin
      if (write_enable[word]) begin
        ring[word][47:0] <= capture_data;
      end
    end

    // The valid bit is cleared by the lane reset, so that a word never
    // written reads as not valid on the core side
    always_ff @(posedge lane_clock) begin
      if (lane_rst) begin
        ring[word][48] <= 1'b0;
      end else if (write_enable[word]) begin
        ring[word][48] <= capture_valid;
      end
    end
  end

endmodule
