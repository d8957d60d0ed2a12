// ============================================================================
// msl_section_tb.sv : section partition loopback testbench
// ============================================================================
`timescale 1ps/1ps

module msl_section_tb #(
  parameter int LANE_FIFO_DEPTH = 16,
  parameter int TX_HALF_PERIOD  = 640
);

  import msl_pkg::*;

  localparam int SPACING = 36;
  localparam int FRAME_ENTRIES = 10 * SPACING;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         rx_clk;
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [2:0]   scan_out;
  logic [65:0]  lane_tx_data;
  logic [65:0]  lane_rx_data;
  logic         txb_req;
  logic         txb_valid = 1'b0;
  logic [255:0] txb_data = '0;
  logic         rxb_wr;
  logic [255:0] rxb_data;
  logic         oh_rx_update;
  logic [7:0]   oh_rx_group;
  logic [7:0]   oh_rx_phy;
  logic [15:0]  oh_rx_mgmt;
  logic         ctl_tx_flush = 1'b0;
  logic         sts_tx_ready;
  logic         sts_tx_underflow;
  logic         sts_rx_lock;
  logic         sts_rx_crc_error;
  logic         sts_rx_oh_missing;
  logic         sts_rx_sync_error;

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

  // Clocks in 2:3, lane looped back on its own clock
  always #427 core_clk = !core_clk;
  always #(TX_HALF_PERIOD) tx_clk = !tx_clk;
  assign rx_clk = tx_clk;

  logic [65:0] loop_delay [3];

  always @(posedge tx_clk) begin
    loop_delay[0] <= lane_tx_data;
    loop_delay[1] <= loop_delay[0];
    loop_delay[2] <= loop_delay[1];
  end

  assign lane_rx_data = loop_delay[2];

  msl_section #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (3'b000),
    .scan_out          (scan_out),
    .lane_tx_data      (lane_tx_data),
    .lane_rx_data      (lane_rx_data),
    .txb_req           (txb_req),
    .txb_valid         (txb_valid),
    .txb_data          (txb_data),
    .rxb_wr            (rxb_wr),
    .rxb_data          (rxb_data),
    .oh_tx_mgmt        (16'hC0DE),
    .oh_rx_update      (oh_rx_update),
    .oh_rx_group       (oh_rx_group),
    .oh_rx_phy         (oh_rx_phy),
    .oh_rx_mgmt        (oh_rx_mgmt),
    .ctl_spacing       (10'(SPACING)),
    .ctl_group         (8'h42),
    .ctl_phy           (8'h03),
    .ctl_tx_flush      (ctl_tx_flush),
    .sts_tx_ready      (sts_tx_ready),
    .sts_tx_underflow  (sts_tx_underflow),
    .sts_rx_lock       (sts_rx_lock),
    .sts_rx_crc_error  (sts_rx_crc_error),
    .sts_rx_oh_missing (sts_rx_oh_missing),
    .sts_rx_sync_error (sts_rx_sync_error)
  );

  // Path buffer contents
  // Frames of transmit entries, three to a word, and for each word the
  // receive word that the far end should build from it.
  logic [255:0] supply [$];
  logic [255:0] history [$];
  int           history_index [logic [255:0]];
  int           entry_count = 0;
  logic [2:0]   frame_bits = 3'b000;
  bit           supplying = 1'b0;

  function automatic logic [84:0] receive_entry(input logic [84:0] sent);
    logic [19:0] tag;
    logic        frame_start;
    frame_start = sent[ENTRY_TAG_LSB + TAG_FRAME_START];
    tag = '0;
    tag[3:0] = sent[ENTRY_TAG_LSB +: 4];
    tag[TAG_FRAME_START] = frame_start;
    tag[TAG_CALENDAR] = frame_start && sent[ENTRY_TAG_LSB + TAG_CALENDAR];
    tag[TAG_OH_GOOD] = frame_start;
    tag[TAG_REQUEST] = frame_start && sent[ENTRY_TAG_LSB + TAG_REQUEST];
    tag[TAG_ACKNOWLEDGE] = frame_start && sent[ENTRY_TAG_LSB + TAG_ACKNOWLEDGE];
    if (sent[ENTRY_TAG_LSB + TAG_USED]) begin
      return {tag, sent[64:0]};
    end
    return {tag, 1'b1, PAD_BLOCK[63:0]};
  endfunction

  function automatic logic [84:0] transmit_entry(input int index);
    logic [84:0] value;
    value = '0;
    value[63:0] = {$urandom, $urandom};
    value[ENTRY_CTL] = ($urandom % 4) == 0;
    value[ENTRY_TAG_LSB +: 4] = 4'(index % 10);
    value[ENTRY_TAG_LSB + TAG_FRAME_START] = index == 0;
    value[ENTRY_TAG_LSB + TAG_CALENDAR] = frame_bits[0];
    value[ENTRY_TAG_LSB + TAG_REQUEST] = frame_bits[1];
    value[ENTRY_TAG_LSB + TAG_ACKNOWLEDGE] = frame_bits[2];
    value[ENTRY_TAG_LSB + TAG_USED] = index == 0 || ($urandom % 8) != 0;
    return value;
  endfunction

  task automatic add_word();
    logic [84:0] sent [3];
    logic [255:0] received;
    for (int j = 0; j < 3; j++) begin
      if (entry_count == 0) frame_bits = 3'($urandom);
      sent[j] = transmit_entry(entry_count);
      entry_count = (entry_count + 1) % FRAME_ENTRIES;
    end
    supply.push_back({1'b0, sent[2], sent[1], sent[0]});
    received = {1'b0, receive_entry(sent[2]), receive_entry(sent[1]), receive_entry(sent[0])};
    if (sent[0][ENTRY_TAG_LSB + TAG_FRAME_START]) history_index[received] = history.size();
    history.push_back(received);
  endtask

  // Column model
  // A request returns its word two cycles later, and one more when a write
  // takes the port. Requests wait while the buffer is empty.
  int ready_cycle [$];
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    txb_valid <= 1'b0;
    if (!core_rst_n || ctl_tx_flush) begin
      ready_cycle.delete();
    end else begin
      if (txb_req) ready_cycle.push_back(cycle + 1 + int'(($urandom % 4) == 0));
      if (supplying && supply.size() < 8) add_word();
      if (ready_cycle.size() > 0 && cycle >= ready_cycle[0] && supply.size() > 0) begin
        void'(ready_cycle.pop_front());
        txb_valid <= 1'b1;
        txb_data  <= supply.pop_front();
      end
      check(ready_cycle.size() <= 2, "at most two requests");
    end
  end

  // Top control
  task automatic start_transmit();
    wait (sts_tx_ready);
    @(negedge core_clk);
    entry_count = 0;
    supplying = 1'b1;
  endtask

  task automatic stop_and_flush();
    @(negedge core_clk);
    supplying = 1'b0;
    supply.delete();
    repeat (30) @(negedge core_clk);
    ctl_tx_flush = 1'b1;
    repeat (8) @(negedge core_clk);
    ctl_tx_flush = 1'b0;
  endtask

  // Receive scoreboard
  // After a disturbance and the loss of lock that follows it, the first frame
  // start word is looked up in the history, and from then on every word must
  // follow in order.
  bit aligned = 1'b0;
  bit disturbed = 1'b0;
  int next_word = 0;
  int words_checked = 0;
  int updates = 0;
  int underflows = 0;
  int events_while_clean = 0;
  bit clean = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rxb_wr) begin
        if (aligned) begin
          check(next_word < history.size() && rxb_data == history[next_word], "receive word in order");
          next_word++;
          words_checked++;
        end else if (!disturbed && history_index.exists(rxb_data)) begin
          check(sts_rx_lock, "first matching word after lock");
          aligned = 1'b1;
          next_word = history_index[rxb_data] + 1;
        end
      end
      if (oh_rx_update) begin
        updates++;
        check(oh_rx_group == 8'h42 && oh_rx_phy == 8'h03 && oh_rx_mgmt == 16'hC0DE, "received fields");
      end
      if (clean && (sts_rx_crc_error || sts_rx_oh_missing || sts_rx_sync_error)) events_while_clean++;
      if (sts_tx_underflow) underflows++;
      if (!sts_rx_lock) disturbed = 1'b0;
    end
    check(scan_out == 3'b000, "scan outputs tied low");
  end

  task automatic disturb();
    aligned = 1'b0;
    disturbed = 1'b1;
    clean = 1'b0;
  endtask

  task automatic run_clean(input int cycles);
    int words_before;
    int underflows_before;
    wait (aligned);
    repeat (2 * (FRAME_ENTRIES + 1)) @(negedge core_clk);
    clean = 1'b1;
    words_before = words_checked;
    underflows_before = underflows;
    repeat (cycles) @(negedge core_clk);
    check(words_checked - words_before > cycles / 5, "receive words flowing");
    check(underflows == underflows_before, "no underflow in steady traffic");
    check(events_while_clean == 0, "no receive events in clean traffic");
    check(sts_rx_lock && sts_tx_ready, "lock and ready held");
    clean = 1'b0;
  endtask

  initial begin
    repeat (48) @(negedge core_clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    check(sts_tx_ready, "ready after reset");
    check(lane_tx_data == ERROR_BLOCK, "error blocks before data");
    check(underflows == 0, "no underflow before data");

    // Steady loopback
    start_transmit();
    run_clean(3000);

    // Underflow from an empty path buffer, then a flush and restart
    @(negedge core_clk);
    disturb();
    supplying = 1'b0;
    repeat (200) @(negedge core_clk);
    check(underflows == 1, "one underflow event when the buffer runs dry");
    stop_and_flush();
    check(!sts_tx_ready, "not ready while the flush ends");
    repeat (20) @(negedge core_clk);
    check(sts_tx_ready, "ready after the flush and drain");
    wait (!sts_rx_lock);
    start_transmit();
    run_clean(1000);

    // Transmit lane reset in mid-traffic
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    disturb();
    repeat (3) @(negedge core_clk);
    check(!sts_tx_ready, "not ready in a transmit lane reset");
    repeat (16) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    stop_and_flush();
    wait (!sts_rx_lock);
    start_transmit();
    run_clean(1000);

    // Receive lane reset in mid-traffic
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    disturb();
    repeat (3) @(negedge core_clk);
    check(!sts_rx_lock, "lock falls in a receive lane reset");
    repeat (16) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    check(oh_rx_group == 8'h42, "received fields kept through a receive reset");
    run_clean(1000);

    // Core reset in mid-traffic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    disturb();
    supplying = 1'b0;
    supply.delete();
    repeat (2) @(negedge core_clk);
    check(!txb_req && !rxb_wr && !sts_rx_lock && !sts_tx_ready, "quiet in core reset");
    check(oh_rx_group == 8'h00, "received fields cleared by core reset");
    repeat (46) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    check(txb_req, "request in the first cycle after core reset");
    start_transmit();
    run_clean(1000);

    // Every reset together, released in a random order at random phases
    for (int i = 0; i < 4; i++) begin
      #($urandom_range(0, 1500));
      core_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      disturb();
      supplying = 1'b0;
      supply.delete();
      repeat (48) @(negedge core_clk);
      fork
        begin #($urandom_range(0, 3000)) core_rst_n = 1'b1; end
        begin #($urandom_range(0, 3000)) tx_rst_n = 1'b1; end
        begin #($urandom_range(0, 3000)) rx_rst_n = 1'b1; end
      join
      repeat (10) @(negedge core_clk);
      check(lane_tx_data == ERROR_BLOCK && !sts_rx_lock, "idle after every reset");
      start_transmit();
      run_clean(800);
    end

    $display("FIGURE words %0d updates %0d underflows %0d", words_checked, updates, underflows);
    check(words_checked > 1500, "words checked");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_section_tb failed");
    $finish;
  end

  initial begin
    #1000000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_section_tb watchdog");
  end

endmodule
