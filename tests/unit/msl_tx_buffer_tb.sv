// ============================================================================
// msl_tx_buffer_tb.sv : transmit column unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_tx_buffer_tb;

  import msl_pkg::*;

  localparam int START_FILL_WORDS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tx_flush = 1'b0;
  logic [65:0]  beat_block = '0;
  logic         block_write = 1'b0;
  logic [3:0]   block_slot = '0;
  logic         block_frame_start = 1'b0;
  logic         block_calendar = 1'b0;
  logic         block_used = 1'b0;
  logic         block_request = 1'b0;
  logic         block_acknowledge = 1'b0;
  logic         txb_req = 1'b0;
  logic         txb_valid;
  logic [255:0] txb_data;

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

  msl_tx_buffer u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .tx_flush          (tx_flush),
    .beat_block        (beat_block),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req),
    .txb_valid         (txb_valid),
    .txb_data          (txb_data)
  );

  // Scoreboard
  // Blocks go in on the beat cycle and their tag a cycle later, as from the
  // router input register and the tag queue.
  logic [84:0] expected [$];
  int          cycle = 0;
  int          request_cycle [$];
  int          blocks_in = 0;
  int          words_out = 0;
  int          latency_seen [int];
  int          stall = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic put_block(input logic [9:0] tag, input logic [65:0] block);
    @(negedge clk);
    beat_block  = block;
    block_write = 1'b0;
    @(negedge clk);
    block_write       = 1'b1;
    block_slot        = tag[3:0];
    block_frame_start = tag[4];
    block_calendar    = tag[5];
    block_used        = tag[6];
    block_request     = tag[7];
    block_acknowledge = tag[8];
    expected.push_back({10'd0, 1'b0, tag[8:0], block[65], block[63:0]});
    blocks_in++;
    beat_block = {$urandom, $urandom, $urandom};
  endtask

  task automatic put_block_stream(input int count);
    logic [9:0]  tag;
    logic [65:0] block;
    for (int i = 0; i < count; i++) begin
      tag   = {1'b0, 9'($urandom)};
      tag[3:0] = 4'($urandom % 10);
      block = {1'b1, 1'($urandom), $urandom, $urandom};
      put_block(tag, block);
    end
    @(negedge clk);
    block_write = 1'b0;
  endtask

  // Back-to-back blocks, one per cycle, as a run of router beats
  task automatic put_burst(input int count);
    logic [65:0] next_block;
    logic [9:0]  tag;
    next_block = {2'b01, $urandom, $urandom};
    @(negedge clk);
    beat_block = next_block;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      tag               = {1'b0, 9'($urandom)};
      block_write       = 1'b1;
      block_slot        = 4'($urandom % 10);
      block_frame_start = tag[4];
      block_calendar    = tag[5];
      block_used        = tag[6];
      block_request     = tag[7];
      block_acknowledge = tag[8];
      expected.push_back({10'd0, 1'b0, block_acknowledge, block_request, block_used,
                          block_calendar, block_frame_start, block_slot, next_block[65], next_block[63:0]});
      blocks_in++;
      next_block = {1'($urandom), 1'($urandom), $urandom, $urandom};
      beat_block = next_block;
    end
    @(negedge clk);
    block_write = 1'b0;
  endtask

  // Section model
  always @(posedge clk) begin
    if (!rst_n || tx_flush) begin
      request_cycle.delete();
    end else begin
      if (txb_req) begin
        request_cycle.push_back(cycle);
      end
      if (txb_valid) begin
        check(request_cycle.size() > 0, "valid without a request");
        if (request_cycle.size() > 0) begin
          latency_seen[cycle - request_cycle.pop_front()] = 1;
        end
        for (int j = 0; j < 3; j++) begin
          if (expected.size() == 0) begin
            check(1'b0, "word without blocks");
          end else begin
            check(txb_data[85*j +: 85] == expected.pop_front(), $sformatf("entry %0d of word %0d", j, words_out));
          end
        end
        check(txb_data[255] == 1'b0, "bit 255 zero");
        words_out++;
      end
    end
  end

  task automatic request_word();
    @(negedge clk);
    txb_req = 1'b1;
    @(negedge clk);
    txb_req = 1'b0;
  endtask

  // Keeps up to two words requested, like the section prefetch
  task automatic request_stream(input int count);
    int issued = 0;
    while (issued < count) begin
      @(negedge clk);
      txb_req = request_cycle.size() < 2 && ($urandom % 4) != 0;
      issued += int'(txb_req);
    end
    @(negedge clk);
    txb_req = 1'b0;
  endtask

  int last_latency;
  int request_at;

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;

    // Reads wait for the start fill after reset
    request_word();
    put_block_stream(3 * (START_FILL_WORDS - 1));
    repeat (10) @(negedge clk);
    check(words_out == 0, "no read before the start fill");
    put_block_stream(3);
    repeat (6) @(negedge clk);
    check(words_out == 1, "waiting read served once the start fill is in");
    request_stream(START_FILL_WORDS - 1);
    repeat (10) @(negedge clk);
    check(words_out == START_FILL_WORDS && expected.size() == 0, "start fill read back");

    // Read of an empty buffer waits
    request_word();
    repeat (10) @(negedge clk);
    check(words_out == START_FILL_WORDS, "no read while empty");
    put_block_stream(3);
    repeat (6) @(negedge clk);
    check(words_out == START_FILL_WORDS + 1, "waiting read served after the write");

    // Quiet read takes cycle 1 to cycle 3
    latency_seen.delete();
    put_block_stream(6);
    repeat (4) @(negedge clk);
    request_word();
    repeat (6) @(negedge clk);
    check(latency_seen.exists(2) && latency_seen.size() == 1, "quiet read in cycle 3");

    // Read meeting a write comes a cycle later
    latency_seen.delete();
    fork
      put_burst(3);
      begin
        repeat (4) @(negedge clk);
        txb_req = 1'b1;
        @(negedge clk);
        txb_req = 1'b0;
      end
    join
    repeat (8) @(negedge clk);
    check(latency_seen.exists(3) && latency_seen.size() == 1, "read after a write in cycle 4");
    request_stream(1);
    repeat (8) @(negedge clk);
    check(expected.size() == 0, "all words read back");

    // Full buffer of 64 words, then read out
    put_burst(BUFFER_BLOCKS);
    repeat (4) @(negedge clk);
    check(expected.size() == BUFFER_BLOCKS, "full buffer held");
    request_stream(BUFFER_WORDS);
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "full buffer read back");

    // Writes and reads together
    fork
      begin
        for (int burst = 0; burst < 20; burst++) begin
          while (expected.size() > BUFFER_BLOCKS - 30) @(negedge clk);
          put_burst(3 * ($urandom_range(1, 8)));
        end
      end
      begin
        repeat (40) @(negedge clk);
        request_stream(60);
      end
    join
    repeat (10) @(negedge clk);
    check(words_out > 80, "words moved under load");

    // Flush empties the buffer and the read queue
    put_burst(12);
    request_word();
    @(negedge clk);
    tx_flush = 1'b1;
    expected.delete();
    repeat (8) @(negedge clk);
    tx_flush = 1'b0;
    request_at = words_out;
    request_word();
    repeat (8) @(negedge clk);
    check(words_out == request_at, "flushed buffer is empty");
    put_block_stream(3 * (START_FILL_WORDS - 1));
    repeat (6) @(negedge clk);
    check(words_out == request_at, "no read before the start fill after a flush");
    put_block_stream(3);
    repeat (6) @(negedge clk);
    check(words_out == request_at + 1, "first word after flush");
    request_stream(START_FILL_WORDS - 1);
    repeat (10) @(negedge clk);
    check(expected.size() == 0, "start fill after flush read back");

    // Reset in mid-traffic, then a block in the first cycle after it
    put_burst(4);
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    request_at = words_out;
    fork
      put_burst(3 * START_FILL_WORDS);
      request_word();
    join
    repeat (8) @(negedge clk);
    check(words_out == request_at + 1 && expected.size() == 3 * (START_FILL_WORDS - 1), "word after reset");

    $display("FIGURE words %0d", words_out);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_tx_buffer_tb failed");
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_tx_buffer_tb watchdog");
  end

endmodule
