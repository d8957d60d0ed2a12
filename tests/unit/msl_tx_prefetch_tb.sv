// ============================================================================
// msl_tx_prefetch_tb.sv : transmit prefetch unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_tx_prefetch_tb;

  import msl_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         txb_req;
  logic         txb_valid = 1'b0;
  logic [255:0] txb_data = '0;
  logic         entry_valid;
  logic [84:0]  entry;
  logic         entry_take;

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

  always #427 clk = !clk;

  msl_tx_prefetch u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .flush       (flush),
    .txb_req     (txb_req),
    .txb_valid   (txb_valid),
    .txb_data    (txb_data),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_take  (entry_take)
  );

  // Column model
  // A request seen in cycle 1 returns its word in cycle 3, one cycle later
  // when a write takes the port, and later still while the buffer is empty.
  int          request_cycle [$];
  int          cycle = 0;
  int          next_word = 0;
  int          late_percent = 0;
  int          empty_percent = 0;
  logic [84:0] expected [$];
  logic        take_random = 1'b0;
  int          entries_seen = 0;

  function automatic logic [84:0] make_entry(input int word, input int index);
    return {20'(word * 3 + index) ^ 20'h5A5A5, 1'b0, 32'(word), 32'(index)} ;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    txb_valid <= 1'b0;
    if (!rst_n || flush) begin
      request_cycle.delete();
    end else begin
      if (txb_req) request_cycle.push_back(cycle + 1 + int'(($urandom % 100) < late_percent));
      if (request_cycle.size() > 0 && cycle >= request_cycle[0]
          && ($urandom % 100) >= empty_percent) begin
        void'(request_cycle.pop_front());
        txb_valid <= 1'b1;
        txb_data  <= {1'b0, make_entry(next_word, 2), make_entry(next_word, 1), make_entry(next_word, 0)};
        for (int j = 0; j < 3; j++) expected.push_back(make_entry(next_word, j));
        next_word <= next_word + 1;
      end
      check(request_cycle.size() <= 2, "at most two requests queued");
    end
  end

  // Framer model
  assign entry_take = entry_valid && (take_random ? ($urandom % 3) != 0 : 1'b1);

  always @(posedge clk) begin
    if (rst_n && !flush && entry_take) begin
      entries_seen++;
      if (expected.size() == 0) begin
        check(1'b0, "entry without a word");
      end else begin
        check(entry == expected.pop_front(), "entry order");
      end
    end
  end

  task automatic run_rate(input int cycles, input int late, output real rate);
    int start;
    late_percent = late;
    empty_percent = 0;
    take_random = 1'b0;
    repeat (20) @(posedge clk);
    start = entries_seen;
    repeat (cycles) @(posedge clk);
    rate = real'(entries_seen - start) / cycles;
  endtask

  task automatic do_flush();
    @(negedge clk);
    flush = 1'b1;
    expected.delete();
    repeat (8) @(negedge clk);
    flush = 1'b0;
  endtask

  real rate;

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;

    // Full rate with no port collisions, and with every read late
    run_rate(600, 0, rate);
    $display("FIGURE entries_per_cycle_on_time %0.3f", rate);
    check(rate > 0.99, "one entry per cycle when reads are on time");
    run_rate(600, 100, rate);
    $display("FIGURE entries_per_cycle_late %0.3f", rate);
    check(rate >= 0.75, "at least 6 entries in 8 cycles when reads are late");

    // Random stalls on both sides, with flushes
    for (int i = 0; i < 30; i++) begin
      late_percent = 30;
      empty_percent = $urandom_range(0, 60);
      take_random = 1'b1;
      repeat ($urandom_range(10, 200)) @(posedge clk);
      do_flush();
    end

    // Reset in mid-traffic, then a request in the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1 check(txb_req, "request in the first cycle after reset");
    repeat (100) @(posedge clk);

    $display("FIGURE entries %0d", entries_seen);
    check(entries_seen > 2500, "entries moved");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_tx_prefetch_tb failed");
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_tx_prefetch_tb watchdog");
  end

endmodule
