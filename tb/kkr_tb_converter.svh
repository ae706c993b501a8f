// =============================================================================
// kkr_tb_converter.svh : converter lanes driving adc_data and adc_valid
// =============================================================================

  localparam int LANE_IDLE   = 0;
  localparam int LANE_ARMED  = 1;
  localparam int LANE_STREAM = 2;

  int      launch_delay_ps = 150;

  int      lane_state [8];
  longint  lane_start_after_ps [8];
  int      lane_next [8];
  int      lane_invalid_edges [8];
  int      lane_drop_index [8];
  int      lane_drop_edges = 0;
  longint  launch_ps [8][256];

  // A converter that keeps time loses the sample cycle of every missing
  // lane_clk edge, so the lane resumes with the samples of the present cycle
  bit      converter_keeps_time = 1'b0;

  int      stream_case = CASE_WORKLOAD;
  int      stream_first_line = 0;
  bit      stream_looped = 1'b0;

  logic [47:0] lane_word [8];
  logic        lane_valid [8];

  function automatic int stream_line(input int index);
    if (stream_looped)
      return (stream_first_line + index) % lines_of_case(stream_case);
    return stream_first_line + index;
  endfunction

  function automatic int stream_length();
    if (stream_looped)
      return 32'h7fff_ffff;
    return lines_of_case(stream_case) - stream_first_line;
  endfunction

  // Sample cycles launched on every lane
  function automatic int lanes_sent();
    int sent;
    sent = lane_next[0];
    for (int lane = 1; lane < 8; lane++)
      if (lane_next[lane] < sent)
        sent = lane_next[lane];
    return sent;
  endfunction

  // Each lane starts at its first rising edge after now, so all start in one sample cycle
  function automatic void converter_start(input int case_id, input int first_line, input bit looped);
    stream_case = case_id;
    stream_first_line = first_line;
    stream_looped = looped;
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = LANE_ARMED;
      lane_start_after_ps[lane] = now_ps();
      lane_next[lane] = 0;
      lane_invalid_edges[lane] = 0;
    end
  endfunction

  function automatic void converter_halt();
    for (int lane = 0; lane < 8; lane++)
      lane_state[lane] = LANE_IDLE;
  endfunction

  // Garbage with adc_valid low, so any use of these words shows in the output
  function automatic void converter_drop(input int edges);
    for (int lane = 0; lane < 8; lane++)
      lane_invalid_edges[lane] = edges;
  endfunction

  // The same from one block of the stream on, in one sample cycle on every lane
  function automatic void converter_drop_at(input int index, input int edges);
    lane_drop_edges = edges;
    for (int lane = 0; lane < 8; lane++)
      lane_drop_index[lane] = index;
  endfunction

  function automatic void converter_lost_edge(input int lane);
    if (converter_keeps_time && lane_state[lane] == LANE_STREAM) begin
      launch_ps[lane][lane_next[lane] % 256] = now_ps();
      lane_next[lane]++;
    end
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : lane_driver
    assign adc_data[48 * lane +: 48] = lane_word[lane];
    assign adc_valid[lane] = lane_valid[lane];

    initial begin
      lane_state[lane] = LANE_IDLE;
      lane_next[lane] = 0;
      lane_invalid_edges[lane] = 0;
      lane_drop_index[lane] = -1;
      lane_word[lane] = '0;
      lane_valid[lane] = 1'b0;
    end

    always @(posedge lane_clk[lane]) begin
      longint       edge_ps;
      logic [47:0]  next_word;
      logic         next_valid;
      logic [383:0] line_word;
      edge_ps = now_ps();
      next_word = random_lane_word();
      next_valid = 1'b0;
      if (lane_state[lane] == LANE_ARMED && lane_start_after_ps[lane] < edge_ps)
        lane_state[lane] = LANE_STREAM;
      if (lane_state[lane] == LANE_STREAM && lane_next[lane] >= stream_length())
        lane_state[lane] = LANE_IDLE;
      if (lane_state[lane] == LANE_STREAM) begin
        launch_ps[lane][lane_next[lane] % 256] = edge_ps;
        if (lane_drop_index[lane] == lane_next[lane]) begin
          lane_invalid_edges[lane] = lane_drop_edges;
          lane_drop_index[lane] = -1;
        end
        if (lane_invalid_edges[lane] > 0)
          lane_invalid_edges[lane]--;
        else begin
          line_word = input_line(stream_case, stream_line(lane_next[lane]));
          next_word = line_word[48 * lane +: 48];
          next_valid = 1'b1;
        end
        lane_next[lane]++;
      end
      delay_ps(launch_delay_ps);
      lane_word[lane] = next_word;
      lane_valid[lane] = next_valid;
    end
  end
