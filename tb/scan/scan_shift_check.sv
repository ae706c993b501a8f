// =============================================================================
// scan_shift_check.sv : shift pattern through every chain, compare outputs
// =============================================================================

`timescale 1ns/10ps

module scan_shift_check #(
  parameter int CHAINS  = 5,
  parameter int PATTERN = 1024
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 4096;

  logic [35:0] table_word [CHAINS];
  logic        pattern    [CHAINS][MAX_CYCLES];
  logic        observed   [CHAINS][MAX_CYCLES];
  logic [31:0] state      [CHAINS];
  string       table_file;
  logic        sample;
  int          cycles;
  int          failures;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // The expected output of a chain is its input delayed and possibly
  // inverted, so the first cycle that can be compared is the delay itself
  function automatic int count_mismatches(int chain, int delay, logic parity);
    int count;
    count = 0;
    for (int index = 0; index < PATTERN; index++) begin
      if (observed[chain][index + delay] !== (pattern[chain][index] ^ parity)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic stream_matches(int chain, int delay, logic parity);
    for (int index = 0; index < PATTERN; index++) begin
      if (observed[chain][index + delay] !== (pattern[chain][index] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;

    // Expected chains from the netlist trace
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL  no chain table given (+chains=FILE)");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      table_word[chain] = 'x;
    end
    $readmemh(table_file, table_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain])) begin
        $display("FAIL  chain table %s has no entry for chain %0d", table_file, chain);
        $finish;
      end
      if (table_word[chain][31:16] > longest) begin
        longest = table_word[chain][31:16];
      end
      state[chain] = 32'h9E3779B9 * (chain + 1);
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  chains too long for the bench (%0d cycles)", cycles);
      $finish;
    end

    // Shift
    scan_clk = 1'b0;
    scan_in  = '0;
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] = (cycle < PATTERN) ? state[chain][0] : 1'b0;
      end
      #2;
      scan_clk = 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1;
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      int   delay;
      logic parity;
      logic traced;
      int   mismatches;
      int   unknown;
      int   found;

      length = table_word[chain][15:0];
      delay  = table_word[chain][31:16];
      parity = table_word[chain][32];
      traced = table_word[chain][33];
      unknown = 0;
      for (int index = delay; index < delay + PATTERN; index++) begin
        // Icarus reads $isunknown of an indexed array word wrongly
        sample = observed[chain][index];
        if ($isunknown(sample)) begin
          unknown++;
        end
      end
      mismatches = count_mismatches(chain, delay, parity);

      if (traced && mismatches == 0 && unknown == 0) begin
        $display("chain %2d  length %4d  parity %s  delay %4d  bits %0d  PASS",
                 chain, length, parity ? "odd " : "even", delay, PATTERN);
      end else begin
        failures++;
        $display("chain %2d  length %4d  parity %s  delay %4d  bits %0d  mismatches %0d  unknown %0d  FAIL%0s",
                 chain, length, parity ? "odd " : "even", delay, PATTERN, mismatches, unknown,
                 traced ? "" : " (trace)");

        // Where the stream does come out, if anywhere
        found = -1;
        for (int shift = 0; shift + PATTERN <= cycles && found < 0; shift++) begin
          if (stream_matches(chain, shift, parity)) begin
            found = shift;
          end else if (stream_matches(chain, shift, !parity)) begin
            found = shift;
            $display("chain %2d  stream comes out with the other parity", chain);
          end
        end
        if (found >= 0) begin
          $display("chain %2d  stream comes out after %0d cycles, the netlist gives %0d", chain, found, delay);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
