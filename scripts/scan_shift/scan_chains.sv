// ============================================================================
// scan_chains.sv : shift pattern driver and chain checker
// ============================================================================
`timescale 1ns/1ps

module scan_chains #(
  parameter int CHAINS = 3,
  parameter int MARGIN = 100
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   length   [CHAINS];
  bit   inverted [CHAINS];
  bit   pattern  [];
  logic observed [];
  int   cycles;
  int   passed = 0;
  int   failed = 0;

  // Chain table
  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_chains: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_chains: can't open %s", path);
    end
    while (!$feof(file)) begin
      if ($fscanf(file, "chain %d length %d inverted %d\n", chain, chain_length, chain_inverted) != 3) begin
        if (!$feof(file)) $fatal(1, "scan_chains: unparsed line in %s", path);
        break;
      end
      if (chain < 0 || chain >= CHAINS || chain_inverted > 1) begin
        $fatal(1, "scan_chains: chain %0d is not one of %0d", chain, CHAINS);
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "scan_chains: %s lists %0d chains, the design has %0d", path, rows, CHAINS);
    end
  endtask

  // First shift at which the output repeats the pattern, with its polarity
  task automatic measure(input int c, output int shift, output bit polarity);
    shift    = -1;
    polarity = 0;
    for (int d = 0; d <= cycles - MARGIN && shift < 0; d++) begin
      for (int p = 0; p < 2 && shift < 0; p++) begin
        bit match;
        match = 1;
        for (int k = d; k < cycles && match; k++) begin
          match = observed[c * cycles + k] === (pattern[c * cycles + k - d] ^ p[0]);
        end
        if (match) begin
          shift    = d;
          polarity = p[0];
        end
      end
    end
  endtask

  initial begin
    int seed;
    int longest;

    read_table();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + MARGIN;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pattern  = new[CHAINS * cycles];
    observed = new[CHAINS * cycles];
    foreach (pattern[i]) pattern[i] = $urandom() & 1;

    // Shift
    // The output is read 1 ns after the new input, so that a chain without
    // flops shows the bit just applied.
    scan_clk = 1'b0;
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c * cycles + k];
      #1;
      for (int c = 0; c < CHAINS; c++) observed[c * cycles + k] = scan_out[c];
      #1.5 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
    end

    // Judge
    for (int c = 0; c < CHAINS; c++) begin
      int shift;
      bit polarity;
      int unknown;
      bit ok;
      string measured_length;
      string measured_polarity;
      string verdict;
      unknown = 0;
      // Icarus's $isunknown misreads elements of a dynamic array, so each
      // bit is compared with 0 and 1 instead.
      for (int k = length[c]; k < cycles; k++) begin
        if (observed[c * cycles + k] !== 1'b0 && observed[c * cycles + k] !== 1'b1) unknown++;
      end
      measure(c, shift, polarity);
      ok = unknown == 0 && shift == length[c] && polarity == inverted[c];
      measured_length   = "none";
      measured_polarity = "none";
      if (shift >= 0) begin
        measured_length   = $sformatf("%0d", shift);
        measured_polarity = $sformatf("%0d", polarity);
      end
      verdict = "FAIL";
      if (ok) begin
        verdict = "PASS";
        passed++;
      end else begin
        failed++;
      end
      $display("chain %0d: length %0d, measured %0s, inverted %0d, measured %0s, unknown bits %0d: %0s",
               c, length[c], measured_length, inverted[c], measured_polarity, unknown, verdict);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL");
    $finish;
  end

endmodule
