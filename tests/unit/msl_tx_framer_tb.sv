// ============================================================================
// msl_tx_framer_tb.sv : transmit framer unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_tx_framer_tb;

  import msl_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic [7:0]  group = 8'h00;
  logic [7:0]  phy = 8'h00;
  logic [15:0] management = 16'h0000;
  logic        entry_valid;
  logic [84:0] entry;
  logic        entry_take;
  logic        fifo_ready = 1'b0;
  logic        fifo_write;
  logic [65:0] fifo_data;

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

  msl_tx_framer u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .group       (group),
    .phy         (phy),
    .management  (management),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_take  (entry_take),
    .fifo_ready  (fifo_ready),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data)
  );

  // Entry source and expected blocks
  // An expected item with bit 66 set is an overhead, carrying C, CR and CA
  // in bits 2 to 0.
  logic [84:0] source [$];
  logic [66:0] expected [$];
  logic        offer = 1'b0;
  logic [7:0]  group_seen;
  logic [7:0]  phy_seen;
  logic [15:0] management_seen;
  int          overheads = 0;
  int          pads = 0;
  int          controls = 0;

  function automatic logic [84:0] random_entry();
    logic [84:0] value;
    value = {$urandom, $urandom, $urandom} & {85{1'b1}};
    value[ENTRY_TAG_LSB + TAG_FRAME_START] = ($urandom % 5) == 0;
    return value;
  endfunction

  task automatic add_entry(input logic [84:0] value);
    source.push_back(value);
    if (value[ENTRY_TAG_LSB + TAG_FRAME_START]) begin
      expected.push_back({1'b1, 63'd0, value[ENTRY_TAG_LSB + TAG_ACKNOWLEDGE],
                          value[ENTRY_TAG_LSB + TAG_REQUEST], value[ENTRY_TAG_LSB + TAG_CALENDAR]});
    end
    if (!value[ENTRY_TAG_LSB + TAG_USED]) begin
      expected.push_back({1'b0, PAD_BLOCK});
    end else begin
      expected.push_back({1'b0, value[ENTRY_CTL] ? SYNC_CONTROL : SYNC_DATA, value[63:0]});
    end
  endtask

  assign entry_valid = offer && source.size() > 0;
  assign entry       = source.size() > 0 ? source[0] : '0;

  always @(posedge clk) begin
    group_seen      <= group;
    phy_seen        <= phy;
    management_seen <= management;
    offer           <= ($urandom % 4) != 0;
    fifo_ready      <= ($urandom % 3) != 0;

    if (rst_n && !flush) begin
      check(fifo_write == (entry_valid && fifo_ready), "write when an entry and room are there");
      if (fifo_write) begin
        if (expected.size() == 0) begin
          check(1'b0, "block without an entry");
        end else if (expected[0][66]) begin
          overheads++;
          check(fifo_data[65:64] == SYNC_CONTROL && fifo_data[7:0] == TYPE_ORDERED
                && fifo_data[11:8] == OH_OCODE && fifo_data[15] == 1'b0, "overhead fixed fields");
          check(fifo_data[14:12] == expected[0][2:0], "overhead C, CR and CA");
          check(fifo_data[23:16] == group_seen && fifo_data[31:24] == phy_seen
                && fifo_data[47:32] == management_seen, "overhead settings");
          check(fifo_data[63:48] == oh_crc(fifo_data[47:0]), "overhead CRC");
          check(!entry_take, "entry held behind its overhead");
          void'(expected.pop_front());
        end else begin
          if (expected[0][65:0] == PAD_BLOCK) pads++;
          if (expected[0][65:64] == SYNC_CONTROL) controls++;
          check(fifo_data == expected[0][65:0], "data, pad or control block");
          check(entry_take, "entry taken with its block");
          void'(expected.pop_front());
        end
      end
      if (entry_take) void'(source.pop_front());
    end
  end

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;

    // Random traffic with settings changes and flushes
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(20, 200)) begin
        @(negedge clk);
        if (source.size() < 8) add_entry(random_entry());
        if (($urandom % 50) == 0) begin
          group      = 8'($urandom);
          phy        = 8'($urandom);
          management = 16'($urandom);
        end
      end
      @(negedge clk);
      flush = 1'b1;
      source.delete();
      expected.delete();
      repeat ($urandom_range(1, 8)) @(negedge clk);
      flush = 1'b0;
    end

    // Reset between an overhead and its entry
    do begin
      @(negedge clk);
      if (source.size() == 0) add_entry(random_entry() | (85'd1 << (ENTRY_TAG_LSB + TAG_FRAME_START)));
    end while (!(fifo_write && expected.size() > 0 && expected[0][66]));
    @(negedge clk);
    rst_n = 1'b0;
    source.delete();
    expected.delete();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    add_entry(random_entry() | (85'd1 << (ENTRY_TAG_LSB + TAG_FRAME_START)));
    repeat (50) @(negedge clk);

    $display("FIGURE overheads %0d pads %0d controls %0d", overheads, pads, controls);
    check(overheads > 100 && pads > 100 && controls > 100, "every block kind written");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_tx_framer_tb failed");
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_tx_framer_tb watchdog");
  end

endmodule
