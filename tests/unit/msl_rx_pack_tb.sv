// ============================================================================
// msl_rx_pack_tb.sv : receive packer unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_rx_pack_tb;

  import msl_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         entry_valid = 1'b0;
  logic [84:0]  entry = '0;
  logic         rxb_wr;
  logic [255:0] rxb_data;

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

  msl_rx_pack u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .entry_valid (entry_valid),
    .entry       (entry),
    .rxb_wr      (rxb_wr),
    .rxb_data    (rxb_data)
  );

  // Words expected from the entries sent
  logic [84:0]  pending [$];
  logic [255:0] expected [$];
  logic [255:0] held;
  int           words = 0;
  int           since_write = 99;
  int           sent = 0;

  task automatic send(input logic [84:0] value);
    @(negedge clk);
    entry_valid = 1'b1;
    entry = value;
    pending.push_back(value);
    if (pending.size() == 3) begin
      expected.push_back({1'b0, pending[2], pending[1], pending[0]});
      pending.delete();
    end
    sent++;
  endtask

  task automatic gap();
    @(negedge clk);
    entry_valid = 1'b0;
    entry = {$urandom, $urandom, $urandom} & {85{1'b1}};
  endtask

  function automatic logic [84:0] random_entry(input bit frame_start);
    logic [84:0] value;
    value = {$urandom, $urandom, $urandom} & {85{1'b1}};
    value[ENTRY_TAG_LSB + TAG_FRAME_START] = frame_start;
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      since_write <= since_write + 1;
      if (rxb_wr) begin
        words++;
        check(since_write >= 2, "words at least three cycles apart");
        since_write <= 0;
        if (expected.size() == 0) begin
          check(1'b0, "unexpected word");
        end else begin
          check(rxb_data == expected[0], "word contents");
          void'(expected.pop_front());
        end
        held <= rxb_data;
      end else if (words > 0) begin
        check(rxb_data == held, "word held until the next");
      end
    end
  end

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;

    // Frames of 30 entries at random gaps, one entry per cycle at most
    for (int frame = 0; frame < 60; frame++) begin
      for (int i = 0; i < 30; i++) begin
        send(random_entry(i == 0));
        if (($urandom % 3) == 0) gap();
      end
    end

    // Reset with a partly filled word, then an entry in the first cycle after it
    send(random_entry(1'b1));
    send(random_entry(1'b0));
    @(negedge clk);
    rst_n = 1'b0;
    entry_valid = 1'b0;
    pending.delete();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 30; i++) send(random_entry(i == 0));
    gap();
    repeat (4) @(negedge clk);

    check(expected.size() == 0 && words == 610, "every word written");
    $display("FIGURE words %0d entries %0d", words, sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_rx_pack_tb failed");
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_rx_pack_tb watchdog");
  end

endmodule
