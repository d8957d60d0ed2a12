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
  logic stop_before;

  always @(posedge core_clk) begin
    phase_before = divider_phase;
    stop_before  = u_dut.stop_request || u_dut.stop_seen_q;
    #1;
    if (!scan_mode && !stop_before && (phase_before !== (!cfg_clock_before && cfg_clock))) phase_errors++;
  end

  // Configuration edges in reset
  int cfg_reset_edges = 0;

  always @(posedge cfg_clock) begin
    if (cfg_rst_n === 1'b0) cfg_reset_edges++;
  end

  int start;
  int released;

  // Edge counts of a stop and a restart
  // Both resets are asserted at a negedge in the given divider phase. The
  // divider makes one rising edge, on the second core edge, and then holds
  // cfg_clk high. Both are released together, and the first rising edge of
  // the restarted divider comes on the fourth core edge after the release.
  task automatic stop_and_restart(input logic cfg_level);
    int reset_edges_before;
    while (cfg_clock !== cfg_level) @(negedge core_clk);
    start = cfg_edges;
    reset_edges_before = cfg_reset_edges;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    @(negedge core_clk);
    check(cfg_edges == start, $sformatf("no cfg edge on the first core edge of a stop (level %b)", cfg_level));
    @(negedge core_clk);
    check(cfg_edges == start + 1 && cfg_reset_edges == reset_edges_before + 1,
          $sformatf("one cfg edge in reset on the second (level %b)", cfg_level));
    repeat (16) @(negedge core_clk);
    check(cfg_edges == start + 1 && cfg_clock === 1'b1, $sformatf("cfg_clk held high in a stop (level %b)", cfg_level));

    start = cfg_edges;
    cfg_reset_edges = 0;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    released = core_edges;
    while (cfg_edges == start) @(negedge core_clk);
    check(core_edges - released == 4, $sformatf("restart on the fourth core edge (%0d)", core_edges - released));
    repeat (6) @(negedge core_clk);
    check(cfg_rst_n && core_rst_n, "both resets released");
    check(cfg_reset_edges == 2, $sformatf("cfg edges in reset after a restart (%0d)", cfg_reset_edges));
  endtask

  initial begin
    // Power-up: both resets from time 0, one cfg edge in reset, then held
    repeat (10) @(negedge core_clk);
    check(cfg_edges == 1 && cfg_clock === 1'b1, $sformatf("one cfg edge, then held high (%0d)", cfg_edges));
    check(cfg_reset_edges == 1 && core_rst_n === 1'b0 && cfg_rst_n === 1'b0, "that edge is in reset");

    // Configuration reset released first
    cfg_reset_edges = 0;
    rst_cfg_n = 1'b1;
    repeat (12) @(negedge core_clk);
    check(cfg_edges == 6, $sformatf("cfg clock at half rate after the restart (%0d)", cfg_edges));
    check(cfg_rst_n && !core_rst_n, "cfg reset released alone");
    check(cfg_reset_edges == 2, $sformatf("cfg edges in reset after the divider starts (%0d)", cfg_reset_edges));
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

    // Stops from a running divider in both phases
    stop_and_restart(1'b0);
    stop_and_restart(1'b1);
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
