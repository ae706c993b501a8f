// =============================================================================
// kkr_tb_clocks.svh : clocks, resets and watchdog of the testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Clock settings
  // ---------------------------------------------------------------------------

  int      period_ps = 941;
  int      cfg_period_ps = 4000;
  longint  clock_origin_ps = 2000;
  bit      clocks_ready = 1'b0;

  longint  lane_phase_ps [8];
  int      lane_jitter_ps [8];
  bit      lane_halted [8];
  int      lane_skip_edges [8];
  int      lane_hold_edges [8];
  bit      lane_moved [8];
  longint  lane_edges [8];
  longint  lane_rise_ps [8];

  longint  core_cycle = 0;
  longint  core_edge_ps = 0;
  longint  cfg_cycle = 0;

  // Random phases by default, spread or near the core edge where a run asks
  function automatic void place_lanes(input string name);
    for (int lane = 0; lane < 8; lane++) begin
      lane_jitter_ps[lane]  = 0;
      lane_halted[lane]     = 1'b0;
      lane_skip_edges[lane] = 0;
      lane_hold_edges[lane] = 0;
      lane_moved[lane]      = 1'b0;
      lane_edges[lane]      = 0;
      lane_rise_ps[lane]    = 0;
      lane_phase_ps[lane]   = random_range(0, period_ps - 1);
    end

    if (name == "lanes_apart") begin
      for (int lane = 0; lane < 8; lane++)
        lane_phase_ps[lane] = (lane * period_ps) / 8 + random_range(0, period_ps / 16);
      lane_phase_ps[3] = 1;
      lane_phase_ps[6] = period_ps - 2;
    end

    if (name == "phase") begin
      lane_phase_ps[0] = 0;
      lane_phase_ps[1] = 2;
      lane_phase_ps[2] = period_ps - 2;
      lane_phase_ps[3] = 4;
      lane_phase_ps[4] = period_ps - 5;
      lane_phase_ps[5] = 1;
      lane_phase_ps[6] = period_ps - 1;
      lane_phase_ps[7] = 3;
      for (int lane = 0; lane < 8; lane++)
        lane_jitter_ps[lane] = 3;
    end

    for (int lane = 0; lane < 8; lane++)
      $display("lane %0d phase %0d ps jitter %0d ps", lane, lane_phase_ps[lane], lane_jitter_ps[lane]);
  endfunction

  // A moved lane takes its new phase after its next edge, and stays low for
  // at least half a period before the first edge at that phase
  function automatic void move_lane(input int lane, input longint phase_ps, input int jitter_ps);
    lane_phase_ps[lane] = phase_ps;
    lane_jitter_ps[lane] = jitter_ps;
    lane_moved[lane] = 1'b1;
    $display("lane %0d moves to phase %0d ps jitter %0d ps", lane, phase_ps, jitter_ps);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock generators
  // ---------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    wait (clocks_ready);
    delay_ps(clock_origin_ps - now_ps());
    forever begin
      core_clk = 1'b1;
      delay_ps(period_ps / 2);
      core_clk = 1'b0;
      delay_ps(period_ps - period_ps / 2);
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_ps = now_ps();
  end

  initial begin
    cfg_clk = 1'b0;
    wait (clocks_ready);
    delay_ps(clock_origin_ps + 1700 - now_ps());
    forever begin
      cfg_clk = 1'b1;
      delay_ps(cfg_period_ps / 2);
      cfg_clk = 1'b0;
      delay_ps(cfg_period_ps / 2);
    end
  end

  longint  cfg_edge_ps = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    cfg_edge_ps = now_ps();
  end

  function automatic longint cfg_edge_time(input longint cycle);
    return cfg_edge_ps + (cycle - cfg_cycle) * cfg_period_ps;
  endfunction

  // Core edges up to a time, the same count as core_cycle
  function automatic longint core_edges_until(input longint time_ps);
    if (time_ps < clock_origin_ps)
      return 0;
    return (time_ps - clock_origin_ps) / period_ps + 1;
  endfunction

  // A halted lane keeps its schedule, so it resumes at its old phase. A
  // skipped edge leaves lane_clk low for the period. A held edge leaves it
  // high instead, and it falls half a period after the last held edge.
  for (genvar lane = 0; lane < 8; lane++) begin : lane_clock
    initial begin
      longint edge_ps;
      int     jitter;
      lane_clk[lane] = 1'b0;
      wait (clocks_ready);
      edge_ps = clock_origin_ps + lane_phase_ps[lane];
      forever begin
        jitter = (lane_jitter_ps[lane] > 0) ? random_range(-lane_jitter_ps[lane], lane_jitter_ps[lane]) : 0;
        delay_ps(edge_ps + jitter - now_ps());
        if (lane_skip_edges[lane] > 0) begin
          lane_skip_edges[lane]--;
          converter_lost_edge(lane);
        end
        else if (lane_clk[lane]) begin
          lane_hold_edges[lane]--;
          converter_lost_edge(lane);
          delay_ps(period_ps / 2);
          if (lane_hold_edges[lane] == 0)
            lane_clk[lane] = 1'b0;
        end
        else if (lane_halted[lane])
          converter_lost_edge(lane);
        else begin
          lane_clk[lane] = 1'b1;
          lane_edges[lane]++;
          lane_rise_ps[lane] = now_ps();
          delay_ps(period_ps / 2);
          if (lane_hold_edges[lane] == 0)
            lane_clk[lane] = 1'b0;
        end
        edge_ps += period_ps;
        if (lane_moved[lane]) begin
          lane_moved[lane] = 1'b0;
          edge_ps = clock_origin_ps + lane_phase_ps[lane];
          edge_ps += ((now_ps() + period_ps / 2 - edge_ps + period_ps - 1) / period_ps) * period_ps;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Mid-cycle, away from every core edge
  task automatic core_middle();
    @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  longint watchdog_ps = 400_000_000;

  initial begin
    wait (clocks_ready);
    forever begin
      delay_ps(1_000_000);
      if (now_ps() > watchdog_ps) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset pins
  // ---------------------------------------------------------------------------

  longint core_reset_fall_ps = 0;
  longint core_reset_rise_ps = 0;

  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_fall_ps = now_ps();
  endfunction

  function automatic void assert_lane_reset();
    lane_rst_n = 1'b0;
    converter_halt();
  endfunction

  function automatic void assert_cfg_reset();
    cfg_rst_n = 1'b0;
  endfunction

  // Release also restarts the bench's copy of every state that the reset clears
  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    core_reset_rise_ps = now_ps();
    monitor_core_reset();
    model_core_reset();
  endfunction

  function automatic void release_lane_reset();
    lane_rst_n = 1'b1;
  endfunction

  function automatic void release_cfg_reset();
    cfg_rst_n = 1'b1;
  endfunction

  task automatic pulse_core_reset(input int cycles);
    core_middle();
    assert_core_reset();
    delay_ps(longint'(cycles) * period_ps);
    release_core_reset();
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(negedge cfg_clk);
    assert_cfg_reset();
    delay_ps(longint'(cycles) * cfg_period_ps);
    release_cfg_reset();
  endtask

  // The converter holds adc_valid low from the assertion until 16 cycles after the release
  task automatic restart_lanes(input int cycles, input int case_id, input int first_line, input bit looped);
    core_middle();
    assert_lane_reset();
    delay_ps(longint'(cycles) * period_ps);
    release_lane_reset();
    delay_ps(16 * longint'(period_ps));
    converter_start(case_id, first_line, looped);
  endtask

  // Every reset well beyond its minimum, then the stream at its earliest
  task automatic bring_up(input int case_id, input int first_line, input bit looped);
    assert_core_reset();
    assert_lane_reset();
    assert_cfg_reset();
    core_cycles(48);
    core_middle();
    release_cfg_reset();
    release_lane_reset();
    release_core_reset();
    cfg_monitor_on = 1'b1;
    delay_ps(16 * longint'(period_ps));
    if (case_id >= 0)
      converter_start(case_id, first_line, looped);
  endtask
