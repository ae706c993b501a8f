// =============================================================================
// detmold_kkr_reset_tb.sv : four-state reset bench of the top level
// =============================================================================

`timescale 1ps/1ps

module detmold_kkr_reset_tb;

  localparam int CORE_PS      = 941;
  localparam int CFG_PS       = 4000;
  localparam int CORE_MINIMUM = 16;
  localparam int LANE_MINIMUM = 16;
  localparam int CFG_MINIMUM  = 8;
  localparam int SETTLE_CFG   = 4;
  localparam int WATCH_CORE   = 64;
  localparam int ACK_TIMEOUT  = 64;

  // Lane clock phases in ps, lane 0 in the low bits, spread over the core
  // period with lanes 3 and 4 near the core edge
  localparam logic [127:0] LANE_PHASE_PS = {16'd250, 16'd719, 16'd481, 16'd24,
                                            16'd938, 16'd602, 16'd367, 16'd113};

  logic          core_clk;
  logic [7:0]    lane_clk;
  logic          cfg_clk;
  logic          core_rst_n;
  logic          lane_rst_n;
  logic          cfg_rst_n;
  logic [44:0]   scan_out;
  logic [1023:0] fld_data;
  logic          fld_valid;
  logic          reg_req;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_rdata;
  logic          reg_ack;

  string         test_case;
  bit            watching;
  int            failures;
  int            unknown_count [4];
  longint        first_unknown [4];
  int            fld_data_unknown;

  detmold_kkr u_dut (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk),
    .cfg_clk    (cfg_clk),
    .scan_clk   (1'b0),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .adc_data   ({8{48'h5A5_A5A_5A5_A5A}}),
    .adc_valid  ('0),
    .fld_data   (fld_data),
    .fld_valid  (fld_valid),
    .err_data   ('0),
    .err_valid  (1'b0),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  ('0),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PS / 2) core_clk = 1'b1;
      #(CORE_PS - CORE_PS / 2) core_clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      lane_clk[lane] = 1'b0;
      #(LANE_PHASE_PS[16*lane +: 16]);
      forever begin
        lane_clk[lane] = 1'b1;
        #(CORE_PS / 2) lane_clk[lane] = 1'b0;
        #(CORE_PS - CORE_PS / 2);
      end
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1700;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PS / 2) cfg_clk = 1'b0;
      #(CFG_PS / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset pulses at the minimum lengths
  // ---------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Every lane clock must see the count, so the latest lane decides
  task automatic lane_cycles(input int count);
    int         edges [8];
    logic [7:0] previous;
    bit         done;
    for (int lane = 0; lane < 8; lane++) begin
      edges[lane] = 0;
    end
    previous = lane_clk;
    done = 1'b0;
    while (!done) begin
      @(lane_clk);
      done = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_clk[lane] === 1'b1 && previous[lane] === 1'b0) begin
          edges[lane]++;
        end
        if (edges[lane] < count) begin
          done = 1'b0;
        end
      end
      previous = lane_clk;
    end
  endtask

  task automatic pulse_core;
    core_rst_n = 1'b0;
    core_cycles(CORE_MINIMUM);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lane;
    lane_rst_n = 1'b0;
    lane_cycles(LANE_MINIMUM);
    lane_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg;
    cfg_rst_n = 1'b0;
    cfg_cycles(CFG_MINIMUM);
    cfg_rst_n = 1'b1;
  endtask

  // All three asserted in one instant, each released after its own minimum
  task automatic pulse_all;
    fork
      pulse_core();
      pulse_lane();
      pulse_cfg();
    join
  endtask

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  function automatic string watched_name(input int index);
    case (index)
      0:       return "fld_valid";
      1:       return "reg_ack";
      2:       return "scan_out";
      default: return "reg_rdata";
    endcase
  endfunction

  function automatic void note(input int index, input logic unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown_count[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      note(0, $isunknown(fld_valid));
      note(1, $isunknown(reg_ack));
      note(2, $isunknown(scan_out));
      note(3, reg_ack === 1'b1 && $isunknown(reg_rdata));
    end
  end

  // The interface gives fld_data no reset value, so it is only counted
  always @(negedge core_clk) begin
    if (watching && $isunknown(fld_data)) begin
      fld_data_unknown++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  task automatic read_register(input logic [11:0] address, input string name);
    int wait_cycles;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_req  = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("FAIL  detmold_kkr %s: read of %s not acknowledged (reg_ack %b)", test_case, name, reg_ack);
      failures++;
    end else begin
      $display("      detmold_kkr %s: read %-10s 0x%08h", test_case, name, reg_rdata);
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT);
  endtask

  task automatic read_all;
    read_register(12'h000, "ID");
    read_register(12'h004, "CTRL");
    read_register(12'h008, "STATUS");
    read_register(12'h00C, "TAG");
    read_register(12'h010, "COEF0");
    read_register(12'h014, "COEF1");
    read_register(12'h018, "COEF2");
    read_register(12'h01C, "COEF3");
    read_register(12'h020, "ERR_ACCEPT");
    read_register(12'h024, "ERR_DROP");
    read_register(12'h028, "DROP_CAUSE");
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  initial begin
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    reg_req    = 1'b0;
    reg_addr   = '0;
    watching   = 1'b0;
    failures   = 0;
    fld_data_unknown = 0;
    for (int index = 0; index < 4; index++) begin
      unknown_count[index] = 0;
    end
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "minimum";
    end

    // Registers start unknown, the pins start released
    core_cycles(4);

    // Icarus takes no case statement on a string
    if (test_case == "minimum") begin
      pulse_all();
    end else if (test_case == "together") begin
      core_rst_n = 1'b0;
      lane_rst_n = 1'b0;
      cfg_rst_n  = 1'b0;
      cfg_cycles(CFG_MINIMUM);
      core_rst_n = 1'b1;
      lane_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
    end else if (test_case == "ordered") begin
      core_rst_n = 1'b0;
      lane_rst_n = 1'b0;
      cfg_rst_n  = 1'b0;
      core_cycles(CORE_MINIMUM);
      core_rst_n = 1'b1;
      lane_cycles(4);
      lane_rst_n = 1'b1;
      cfg_cycles(4);
      cfg_rst_n = 1'b1;
    end else if (test_case == "core_alone") begin
      pulse_all();
      core_cycles(WATCH_CORE);
      pulse_core();
    end else if (test_case == "lane_alone") begin
      pulse_all();
      core_cycles(WATCH_CORE);
      pulse_lane();
    end else if (test_case == "cfg_alone") begin
      pulse_all();
      core_cycles(WATCH_CORE);
      pulse_cfg();
    end else begin
      $display("FAIL  unknown case %s", test_case);
      $finish;
    end

    // Past the synchronizers, every control output must be known
    cfg_cycles(SETTLE_CFG);
    watching = 1'b1;
    read_all();
    core_cycles(WATCH_CORE);
    watching = 1'b0;

    for (int index = 0; index < 4; index++) begin
      if (unknown_count[index] > 0) begin
        $display("FAIL  detmold_kkr %s: %s unknown in %0d cycles, first at %0d ps", test_case, watched_name(index),
                 unknown_count[index], first_unknown[index]);
        failures++;
      end
    end
    $display("      detmold_kkr %s: fld_data unknown in %0d cycles (no reset value is specified)", test_case, fld_data_unknown);
    if (failures == 0) begin
      $display("RESET SIM PASS  detmold_kkr %s", test_case);
    end else begin
      $display("RESET SIM FAIL  detmold_kkr %s, %0d findings", test_case, failures);
    end
    $finish;
  end

endmodule
