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

  // Power-up state
  // The stop registers and the divider have no reset. They start at 1, the
  // state in which a divider held through a stop gives the cfg domain no
  // edge at all.
  initial begin
    u_dut.stop_seen_q  = 1'b1;
    u_dut.stop_ended_q = 1'b1;
    u_dut.divider_q    = 1'b1;
    u_dut.phase_q      = 1'b1;
  end

  // Edge counters
  // Edges are taken at the core edges, so the power-up values set at time
  // zero count as no edge. A cfg edge is in reset when cfg_rst_n is low
  // just before it.
  int   cfg_edges = 0;
  int   cfg_reset_edges = 0;
  int   core_edges = 0;
  int   phase_errors = 0;
  logic cfg_clock_before;
  logic cfg_rst_n_before;

  always @(posedge core_clk) begin
    cfg_clock_before = cfg_clock;
    cfg_rst_n_before = cfg_rst_n;
    #1;
    core_edges++;
    if (!cfg_clock_before && cfg_clock) begin
      cfg_edges++;
      if (cfg_rst_n_before === 1'b0) cfg_reset_edges++;
    end
  end

  // Phase 1 is the core cycle that ends on a cfg rising edge. It is not
  // judged in a stop or in the cycle that ends it, where the divider takes
  // its phase.
  logic phase_before;
  logic stop_before;

  always @(posedge core_clk) begin
    phase_before = divider_phase;
    stop_before  = u_dut.stop_request || u_dut.stop_seen_q;
    #1;
    if (!scan_mode && !stop_before && (phase_before !== (!cfg_clock_before && cfg_clock))) phase_errors++;
  end

  int start;
  int reset_start;

  // Stop from a running divider
  // Both resets are asserted at a negedge with cfg_clk at the given level.
  // The divider keeps running, so its rising edge comes on the first core
  // edge from low and on the second from high, and it is in reset.
  task automatic stop(input logic cfg_level);
    while (cfg_clock !== cfg_level) @(negedge core_clk);
    start       = cfg_edges;
    reset_start = cfg_reset_edges;
    rst_core_n  = 1'b0;
    rst_cfg_n   = 1'b0;
    @(negedge core_clk);
    check(cfg_edges == start + int'(!cfg_level),
          $sformatf("cfg edge on the first core edge of a stop only from low (level %b)", cfg_level));
    @(negedge core_clk);
    check(cfg_edges == start + 1 && cfg_reset_edges == reset_start + 1,
          $sformatf("one cfg edge in reset by the second core edge (level %b)", cfg_level));
    repeat (16) @(negedge core_clk);
    check(cfg_edges == start + 9 && cfg_reset_edges == reset_start + 9,
          $sformatf("cfg_clk at half rate in a stop (level %b, %0d edges)", cfg_level, cfg_edges - start));
  endtask

  // First release after a stop
  // Exactly one cfg edge falls on the first two core edges after the
  // release, the divider is set low at the third and rises at the fourth.
  task automatic first_release(input string what);
    start       = cfg_edges;
    reset_start = cfg_reset_edges;
    repeat (2) @(negedge core_clk);
    check(cfg_edges == start + 1, $sformatf("one cfg edge on the first two core edges after %s", what));
    @(negedge core_clk);
    check(cfg_clock === 1'b0 && cfg_edges == start + 1, $sformatf("cfg_clk low at the third core edge after %s", what));
    @(negedge core_clk);
    check(cfg_clock === 1'b1 && cfg_edges == start + 2, $sformatf("cfg_clk rises at the fourth core edge after %s", what));
  endtask

  // Both released together
  // Both resets end at the fourth core edge, and the cfg domain takes its
  // reset at both cfg edges after the release.
  task automatic release_both(input string what);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    fork
      first_release(what);
      begin
        repeat (3) begin
          @(negedge core_clk);
          check(!cfg_rst_n && !core_rst_n, $sformatf("both resets held to the third core edge after %s", what));
        end
        @(negedge core_clk);
        check(cfg_rst_n && core_rst_n, $sformatf("both resets end at the fourth core edge after %s", what));
      end
    join
    check(cfg_reset_edges == reset_start + 2, $sformatf("cfg edges in reset after %s (%0d)", what, cfg_reset_edges - reset_start));
  endtask

  initial begin
    // Power-up from the stop registers and the divider at 1, both resets
    // asserted for 60 core cycles
    repeat (2) @(negedge core_clk);
    check(cfg_edges == 1 && cfg_reset_edges == 1, $sformatf("power-up: cfg edge in reset by the second core edge (%0d)", cfg_edges));
    repeat (58) @(negedge core_clk);
    check(cfg_edges == 30 && cfg_reset_edges == 30, $sformatf("power-up: cfg_clk at half rate in reset (%0d)", cfg_edges));
    check(!core_rst_n && !cfg_rst_n, "power-up: both resets held");
    release_both("the power-up reset");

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

    // Stops from a running divider in both phases, released together
    stop(1'b0);
    release_both("a stop from low");
    repeat (5) @(negedge core_clk);
    stop(1'b1);
    release_both("a stop from high");
    repeat (5) @(negedge core_clk);

    // Configuration reset released first: its reset ends at the fourth core
    // edge, and the core reset at the second after its own release
    stop(1'b0);
    rst_cfg_n = 1'b1;
    fork
      first_release("the cfg release");
      begin
        repeat (3) begin
          @(negedge core_clk);
          check(!cfg_rst_n, "cfg reset held to the third core edge after its release");
        end
        @(negedge core_clk);
        check(cfg_rst_n, "cfg reset ends at the fourth core edge after its release");
      end
    join
    start = cfg_edges;
    repeat (12) @(negedge core_clk);
    check(cfg_edges - start == 6 && !core_rst_n, "cfg clock runs with the core still in reset");
    rst_core_n = 1'b1;
    @(negedge core_clk);
    check(!core_rst_n, "core reset held at the first edge after its release");
    @(negedge core_clk);
    check(core_rst_n, "core reset ends at the second edge after its release");

    // Core reset released first: it ends at the fourth core edge, and the
    // cfg reset at the second cfg edge after its own release
    repeat (5) @(negedge core_clk);
    stop(1'b1);
    rst_core_n = 1'b1;
    fork
      first_release("the core release");
      begin
        repeat (3) begin
          @(negedge core_clk);
          check(!core_rst_n, "core reset held to the third core edge after its release");
        end
        @(negedge core_clk);
        check(core_rst_n && !cfg_rst_n, "core reset alone ends at the fourth core edge after its release");
      end
    join
    repeat (12) @(negedge core_clk);
    check(!cfg_rst_n, "cfg reset held after the core release");
    while (cfg_clock !== 1'b1) @(negedge core_clk);
    start = cfg_edges;
    rst_cfg_n = 1'b1;
    while (cfg_edges < start + 2) begin
      check(!cfg_rst_n, "cfg reset held to the second cfg edge after its release");
      @(negedge core_clk);
    end
    check(cfg_rst_n, "cfg reset ends at the second cfg edge after its release");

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
