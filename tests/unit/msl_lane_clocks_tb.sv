// ============================================================================
// msl_lane_clocks_tb.sv : lane clocks and resets unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_lane_clocks_tb;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic tx_lane_clk;
  logic rx_lane_clk;
  logic tx_lane_rst_n;
  logic rx_lane_rst_n;
  logic tx_core_rst_n;
  logic rx_core_rst_n;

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
  always #640 tx_clk = !tx_clk;
  always #641 rx_clk = !rx_clk;
  always #2500 scan_clk = !scan_clk;

  msl_lane_clocks u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .tx_lane_clk   (tx_lane_clk),
    .rx_lane_clk   (rx_lane_clk),
    .tx_lane_rst_n (tx_lane_rst_n),
    .rx_lane_rst_n (rx_lane_rst_n),
    .tx_core_rst_n (tx_core_rst_n),
    .rx_core_rst_n (rx_core_rst_n)
  );

  // Clock selection
  always @(tx_clk or rx_clk or scan_clk or scan_mode) begin
    #1;
    check(tx_lane_clk == (scan_mode ? scan_clk : tx_clk), "transmit clock select");
    check(rx_lane_clk == (scan_mode ? scan_clk : rx_clk), "receive clock select");
  end

  // Release counted in edges of each clock
  task automatic expect_release(input string what, ref logic reset, ref logic clk, input int edges);
    for (int i = 0; i < edges; i++) begin
      check(!reset, $sformatf("%s held for %0d edges", what, edges));
      @(posedge clk);
      #1;
    end
    check(reset, $sformatf("%s released after %0d edges", what, edges));
  endtask

  initial begin
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (20) @(negedge tx_clk);
    check(tx_lane_rst_n && rx_lane_rst_n && tx_core_rst_n && rx_core_rst_n, "all out of reset");

    // Transmit lane reset alone
    #333 tx_rst_n = 1'b0;
    #1 check(!tx_lane_rst_n, "transmit reset asserts at once on the lane side");
    @(posedge core_clk);
    #1 check(!tx_core_rst_n, "and at the next core edge on the core side");
    check(rx_lane_rst_n && rx_core_rst_n, "receive side kept through a transmit reset");
    repeat (16) @(posedge tx_clk);
    #100 tx_rst_n = 1'b1;
    fork
      expect_release("transmit lane side", tx_lane_rst_n, tx_lane_clk, 2);
      expect_release("transmit core side", tx_core_rst_n, core_clk, 3);
    join

    // Receive lane reset alone
    #217 rx_rst_n = 1'b0;
    #1 check(!rx_lane_rst_n, "receive reset asserts at once on the lane side");
    @(posedge core_clk);
    #1 check(!rx_core_rst_n, "and at the next core edge on the core side");
    check(tx_lane_rst_n && tx_core_rst_n, "transmit side kept through a receive reset");
    repeat (16) @(posedge rx_clk);
    #100 rx_rst_n = 1'b1;
    fork
      expect_release("receive lane side", rx_lane_rst_n, rx_lane_clk, 2);
      expect_release("receive core side", rx_core_rst_n, core_clk, 3);
    join

    // Core reset alone
    @(posedge core_clk);
    #50 core_rst_n = 1'b0;
    #1 check(!tx_lane_rst_n && !rx_lane_rst_n, "core reset asserts both lane sides at once");
    check(tx_core_rst_n && rx_core_rst_n, "core sides hold until the next core edge");
    @(posedge core_clk);
    #1 check(!tx_core_rst_n && !rx_core_rst_n, "core sides follow the core reset one edge later");
    repeat (47) @(posedge core_clk);
    #50 core_rst_n = 1'b1;
    expect_release("core sides after core reset", tx_core_rst_n, core_clk, 1);
    check(rx_core_rst_n, "receive core side released with the transmit core side");
    fork
      expect_release("transmit lane side after core reset", tx_lane_rst_n, tx_lane_clk, 2);
      expect_release("receive lane side after core reset", rx_lane_rst_n, rx_lane_clk, 2);
    join

    // Scan clock select
    @(negedge core_clk);
    scan_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    scan_mode = 1'b0;
    repeat (4) @(posedge core_clk);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_lane_clocks_tb failed");
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_lane_clocks_tb watchdog");
  end

endmodule
