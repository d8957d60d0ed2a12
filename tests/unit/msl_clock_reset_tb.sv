// ============================================================================
// msl_clock_reset_tb.sv : clock roots and reset unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_clock_reset_tb;

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic core_clock;
  logic cfg_clock;
  logic core_rst_n;
  logic cfg_rst_n;
  logic divider_phase;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  always #427 core_clk = !core_clk;
  always #2500 scan_clk = !scan_clk;

  msl_clock_reset u_dut (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .core_clock    (core_clock),
    .cfg_clock     (cfg_clock),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .divider_phase (divider_phase)
  );

  // Edge counters
  int   cfg_edges = 0;
  int   core_edges = 0;
  int   phase_errors = 0;
  logic cfg_clock_before;

  always @(posedge core_clk) begin
    cfg_clock_before = cfg_clock;
    #1;
    core_edges++;
    if (!cfg_clock_before && cfg_clock) cfg_edges++;
  end

  // Phase 1 is the core cycle that ends on a cfg rising edge, and has no
  // phase while the divider is held.
  logic phase_before;
  logic clear_before;

  always @(posedge core_clk) begin
    phase_before = divider_phase;
    clear_before = u_dut.divider_clear;
    #1;
    if (!scan_mode && !clear_before && (phase_before !== (!cfg_clock_before && cfg_clock))) phase_errors++;
  end

  // Configuration edges in reset
  int cfg_reset_edges = 0;

  always @(posedge cfg_clock) begin
    if (cfg_rst_n === 1'b0) cfg_reset_edges++;
  end

  int start;

  initial begin
    // Both resets: divider held
    repeat (10) @(negedge core_clk);
    check(cfg_edges == 0 && core_rst_n === 1'b0 && cfg_rst_n === 1'b0, "divider held while both resets are asserted");

    // Configuration reset released first
    rst_cfg_n = 1'b1;
    repeat (12) @(negedge core_clk);
    check(cfg_edges == 5 || cfg_edges == 4, $sformatf("cfg clock at half rate (%0d)", cfg_edges));
    check(cfg_rst_n && !core_rst_n, "cfg reset released alone");
    check(cfg_reset_edges == 3, $sformatf("cfg edges in reset after the divider starts (%0d)", cfg_reset_edges));
    rst_core_n = 1'b1;
    repeat (3) @(negedge core_clk);
    check(core_rst_n, "core reset released after two edges");

    // Core reset alone leaves the cfg clock running
    start = cfg_edges;
    rst_core_n = 1'b0;
    #1 check(!core_rst_n, "core reset asserts at once");
    repeat (20) @(negedge core_clk);
    check(cfg_edges - start == 10 && cfg_rst_n, "cfg clock runs in a core reset");
    rst_core_n = 1'b1;
    repeat (3) @(negedge core_clk);

    // Configuration reset alone leaves the cfg clock running
    start = cfg_edges;
    rst_cfg_n = 1'b0;
    #1 check(!cfg_rst_n, "cfg reset asserts at once");
    repeat (20) @(negedge core_clk);
    check(cfg_edges - start == 10 && core_rst_n, "cfg clock runs in a cfg reset");
    rst_cfg_n = 1'b1;
    repeat (6) @(negedge core_clk);
    check(cfg_rst_n, "cfg reset released after two cfg edges");
    check(phase_errors == 0, $sformatf("divider phase (%0d errors)", phase_errors));

    // Scan mode takes both roots to scan_clk
    scan_mode = 1'b1;
    #10000;
    @(posedge scan_clk);
    #1 check(core_clock && cfg_clock, "scan clock high on both roots");
    @(negedge scan_clk);
    #1 check(!core_clock && !cfg_clock, "scan clock low on both roots");
    scan_mode = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_clock_reset_tb failed");
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_clock_reset_tb watchdog");
  end

endmodule
