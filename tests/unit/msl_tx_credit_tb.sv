// ============================================================================
// msl_tx_credit_tb.sv : transmit credit and tag queue unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_tx_credit_tb;

  import msl_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        issue;
  logic [15:0] issue_tag;
  logic        tx_running = 1'b0;
  logic        tx_flush = 1'b0;
  logic        credit_ok;
  logic        queue_empty;
  logic [7:0]  words_read = '0;
  logic        rtr_txd_valid = 1'b0;
  logic        block_write;
  logic [3:0]  block_slot;
  logic        block_frame_start;
  logic        block_calendar;
  logic        block_request;
  logic        block_acknowledge;
  logic [7:0]  block_used;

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

  msl_tx_credit u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .issue             (issue),
    .issue_tag         (issue_tag),
    .tx_running        (tx_running),
    .tx_flush          (tx_flush),
    .credit_ok         (credit_ok),
    .queue_empty       (queue_empty),
    .words_read        (words_read),
    .rtr_txd_valid     (rtr_txd_valid),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .block_used        (block_used)
  );

  // Calendar stand-in
  logic        issue_enable = 1'b0;
  logic [15:0] tag_count = '0;

  assign issue     = credit_ok && tx_running && issue_enable;
  assign issue_tag = tag_count;

  // Router model
  // A request reaches the port a cycle after its issue and is answered
  // between 2 and max_latency cycles after that, in order.
  int          cycle = 0;
  int          max_latency = 24;
  int          beat_due [$];
  int          last_due = 0;
  logic [15:0] tags_in_flight [$];
  int          in_flight_peak = 0;
  bit          spurious_beat = 1'b0;

  // Column model
  int          issued_blocks [SECTIONS];
  int          written_blocks [SECTIONS];
  int          read_words [SECTIONS];
  int          read_percent = 100;
  int          occupancy_peak = 0;
  int          writes = 0;
  int          dropped = 0;

  always @(posedge clk) begin
    int due;
    int occupancy;
    cycle <= cycle + 1;

    if (!rst_n) begin
      beat_due.delete();
      tags_in_flight.delete();
      last_due = 0;
      for (int s = 0; s < SECTIONS; s++) begin
        issued_blocks[s] = 0;
        written_blocks[s] = 0;
        read_words[s] = 0;
      end
    end else begin
      // Requests
      if (issue) begin
        due = cycle + 1 + $urandom_range(2, max_latency);
        if (due <= last_due) due = last_due + 1;
        last_due = due;
        beat_due.push_back(due);
        tags_in_flight.push_back(issue_tag);
        tag_count <= tag_count + 16'd1;
        for (int s = 0; s < SECTIONS; s++) issued_blocks[s]++;
      end
      if (beat_due.size() > in_flight_peak) in_flight_peak = beat_due.size();

      // Beats
      rtr_txd_valid <= 1'b0;
      if (beat_due.size() > 0 && beat_due[0] == cycle + 1) begin
        void'(beat_due.pop_front());
        rtr_txd_valid <= 1'b1;
      end else if (spurious_beat) begin
        rtr_txd_valid <= 1'b1;
        spurious_beat = 1'b0;
      end

      // Tags at the columns
      if (block_write) begin
        writes++;
        if (tags_in_flight.size() == 0) begin
          check(1'b0, "block written with no request in flight");
        end else begin
          check({block_used, block_acknowledge, block_request, block_calendar, block_frame_start, block_slot}
                == tags_in_flight.pop_front(), "tag order");
        end
        for (int s = 0; s < SECTIONS; s++) written_blocks[s]++;
      end else if (u_dut.pop) begin
        dropped++;
        if (tags_in_flight.size() > 0) void'(tags_in_flight.pop_front());
      end

      // Section reads, one word when three blocks are written
      for (int s = 0; s < SECTIONS; s++) begin
        words_read[s] <= 1'b0;
        if (written_blocks[s] - 3 * read_words[s] >= 3 && ($urandom % 100) < read_percent
            && !words_read[s] && !tx_flush) begin
          words_read[s] <= 1'b1;
          read_words[s]++;
        end
        occupancy = issued_blocks[s] - 3 * read_words[s];
        if (occupancy > occupancy_peak) occupancy_peak = occupancy;
        check(occupancy <= BUFFER_BLOCKS, "occupancy within the buffer");
      end
    end
  end

  task automatic restart();
    @(negedge clk);
    tx_running = 1'b0;
    repeat (30) @(negedge clk);
    tx_flush = 1'b1;
    for (int s = 0; s < SECTIONS; s++) begin
      issued_blocks[s] = 0;
      written_blocks[s] = 0;
      read_words[s] = 0;
    end
    repeat (8) @(negedge clk);
    tx_flush = 1'b0;
    @(negedge clk);
    tx_running = 1'b1;
  endtask

  int issued_before;
  int start_cycle;

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;

    // Beat with no request in flight is dropped
    @(negedge clk);
    tx_running = 1'b1;
    spurious_beat = 1'b1;
    repeat (5) @(negedge clk);
    check(writes == 0, "spurious beat dropped");
    check(queue_empty, "queue empty after a spurious beat");

    // Fill with no reads: exactly 192 requests
    read_percent = 0;
    issue_enable = 1'b1;
    repeat (300) @(negedge clk);
    check(tag_count == 16'(BUFFER_BLOCKS), $sformatf("192 requests without reads (%0d)", tag_count));
    check(occupancy_peak == BUFFER_BLOCKS, "occupancy reaches 192");

    // Reads at the lane rate keep the buffers near full
    read_percent = 22;
    issued_before = int'(tag_count);
    start_cycle = cycle;
    repeat (3000) @(negedge clk);
    $display("FIGURE requests_per_cycle %0.3f", real'(int'(tag_count) - issued_before) / (cycle - start_cycle));
    check(in_flight_peak <= 26, "requests in flight within router latency");

    // Fast reads give a request in almost every cycle
    read_percent = 100;
    issued_before = int'(tag_count);
    start_cycle = cycle;
    repeat (1000) @(negedge clk);
    check(int'(tag_count) - issued_before > 900, "request in almost every cycle");

    // Beats in flight at a stop pop their tags unwritten
    @(negedge clk);
    tx_running = 1'b0;
    issue_enable = 1'b0;
    repeat (40) @(negedge clk);
    check(queue_empty && dropped > 0, "stopped beats drain the queue");
    restart();
    issue_enable = 1'b1;
    repeat (200) @(negedge clk);
    check(writes > 0 && credit_ok, "credit after a flush");

    // A router slower than the queue depth fills all 32 entries
    max_latency = 60;
    in_flight_peak = 0;
    repeat (2000) @(negedge clk);
    check(in_flight_peak == TAG_QUEUE_DEPTH, $sformatf("queue fills to 32 (%0d)", in_flight_peak));
    max_latency = 24;

    // Reset in mid-traffic, then a request in the first cycles after it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (48) @(negedge clk);
    check(queue_empty && !credit_ok, "reset clears the queue and credit");
    rst_n = 1'b1;
    issued_before = int'(tag_count);
    repeat (3) @(negedge clk);
    check(int'(tag_count) > issued_before, "requests after reset");
    repeat (200) @(negedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_tx_credit_tb failed");
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_tx_credit_tb watchdog");
  end

endmodule
