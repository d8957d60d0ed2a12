// ============================================================================
// msl_status_tb.sv : core status block unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_status_tb;

  import msl_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         divider_phase = 1'b0;
  logic [7:0]   rx_lock = '0;
  logic [7:0]   rx_crc_error = '0;
  logic [7:0]   rx_oh_missing = '0;
  logic [7:0]   rx_sync_error = '0;
  logic [7:0]   tx_underflow = '0;
  logic [7:0]   tx_ready = '0;
  logic [7:0]   oh_update = '0;
  logic [63:0]  oh_group = '0;
  logic [63:0]  oh_phy = '0;
  logic [127:0] oh_mgmt = '0;
  logic         skew_alarm = 1'b0;
  logic         align_lost = 1'b0;
  logic         aligned = 1'b0;
  logic         rx_calendar = 1'b0;
  logic         tx_running = 1'b0;
  logic         switch_reject = 1'b0;
  logic         tx_switched = 1'b0;
  logic         spacing_reject = 1'b0;
  logic         map_reject = 1'b0;
  logic [12:0]  events_clear = '0;
  logic [7:0]   crc_clear = '0;
  logic [12:0]  irq_enable = '0;
  logic         irq_request;
  logic [12:0]  events;
  logic [31:0]  status;
  logic [127:0] rx_oh;
  logic [127:0] rx_mgmt;
  logic [127:0] crc_count;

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

  always @(posedge clk) begin
    divider_phase <= !divider_phase;
  end

  msl_status u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .divider_phase  (divider_phase),
    .rx_lock        (rx_lock),
    .rx_crc_error   (rx_crc_error),
    .rx_oh_missing  (rx_oh_missing),
    .rx_sync_error  (rx_sync_error),
    .tx_underflow   (tx_underflow),
    .tx_ready       (tx_ready),
    .oh_update      (oh_update),
    .oh_group       (oh_group),
    .oh_phy         (oh_phy),
    .oh_mgmt        (oh_mgmt),
    .skew_alarm     (skew_alarm),
    .align_lost     (align_lost),
    .aligned        (aligned),
    .rx_calendar    (rx_calendar),
    .tx_running     (tx_running),
    .switch_reject  (switch_reject),
    .tx_switched    (tx_switched),
    .spacing_reject (spacing_reject),
    .map_reject     (map_reject),
    .events_clear   (events_clear),
    .crc_clear      (crc_clear),
    .irq_enable     (irq_enable),
    .irq_request    (irq_request),
    .events         (events),
    .status         (status),
    .rx_oh          (rx_oh),
    .rx_mgmt        (rx_mgmt),
    .crc_count      (crc_count)
  );

  // Strobes from the register file last one cfg cycle, two core cycles
  // starting on a cfg edge, so phase 1 is their second cycle.
  task automatic cfg_strobe_clear(input logic [12:0] bits);
    @(negedge clk);
    while (divider_phase) @(negedge clk);
    events_clear = bits;
    repeat (2) @(negedge clk);
    events_clear = '0;
  endtask

  // Enables change on a cfg edge, the end of a phase 1 cycle
  task automatic set_irq_enable(input logic [12:0] bits);
    @(negedge clk);
    while (!divider_phase) @(negedge clk);
    irq_enable = bits;
  endtask

  // Interrupt request against EVENTS
  // In phase 1 the request equals the enabled EVENTS, and it never changes
  // on the edge that ends phase 1.
  logic irq_before = 1'b0;
  int   irq_errors = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (divider_phase && irq_request != |(events & irq_enable)) irq_errors++;
      if (!divider_phase && irq_request != irq_before) irq_errors++;
    end
    irq_before = irq_request;
  end

  task automatic pulse_crc(input int section, input int count);
    repeat (count) begin
      @(negedge clk);
      rx_crc_error[section] = 1'b1;
      @(negedge clk);
      rx_crc_error[section] = 1'b0;
    end
  endtask

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(events == '0 && crc_count == '0, "clear after reset");

    // One-cycle events in either divider phase are all kept
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      while (divider_phase != 1'(phase)) @(negedge clk);
      skew_alarm = 1'b1;
      rx_sync_error[5] = 1'b1;
      @(negedge clk);
      skew_alarm = 1'b0;
      rx_sync_error[5] = 1'b0;
      @(negedge clk);
      check(events[0] && events[5], $sformatf("events kept in phase %0d", phase));
      cfg_strobe_clear(13'h0021);
      @(negedge clk);
      check(events[0] == 1'b0 && events[5] == 1'b0, "clear acts");
    end

    // Interrupt request one cfg edge after the event, from either phase
    set_irq_enable(13'h0020);
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      while (divider_phase != 1'(phase)) @(negedge clk);
      rx_sync_error[5] = 1'b1;
      @(negedge clk);
      rx_sync_error[5] = 1'b0;
      check(irq_request == (phase == 0), $sformatf("request in the cycle after a phase %0d event", phase));
      @(negedge clk);
      check(irq_request, $sformatf("request two cycles after a phase %0d event", phase));
      cfg_strobe_clear(13'h0020);
      @(negedge clk);
      check(!events[5], "event cleared");
      @(negedge clk);
      check(!irq_request, "request falls after the clear");
    end
    set_irq_enable(13'h1FFF);

    // Event in the cycle of its clear stays set
    @(negedge clk);
    while (divider_phase) @(negedge clk);
    align_lost = 1'b1;
    @(negedge clk);
    check(divider_phase, "phase 1 now");
    events_clear = 13'h0002;
    @(negedge clk);
    events_clear = 13'h0002;
    align_lost = 1'b0;
    @(negedge clk);
    events_clear = '0;
    @(negedge clk);
    check(events[1], "event set in the cycle of its clear stays set");
    cfg_strobe_clear(13'h0002);
    @(negedge clk);
    check(!events[1], "cleared after");

    // Rejects from the register file set their bits once
    @(negedge clk);
    while (divider_phase) @(negedge clk);
    spacing_reject = 1'b1;
    map_reject = 1'b1;
    repeat (2) @(negedge clk);
    spacing_reject = 1'b0;
    map_reject = 1'b0;
    @(negedge clk);
    check(events[7] && events[8], "reject events");

    // Lock loss, calendar change, management change
    rx_lock = 8'hFF;
    repeat (2) @(negedge clk);
    check(!events[4], "no lock loss on lock");
    rx_lock = 8'hFB;
    repeat (2) @(negedge clk);
    check(events[4], "lock loss");
    rx_calendar = 1'b1;
    repeat (2) @(negedge clk);
    check(events[11], "receive calendar change");
    oh_mgmt[16*6 +: 16] = 16'hBEEF;
    oh_group[8*6 +: 8] = 8'h12;
    oh_phy[8*6 +: 8] = 8'h06;
    oh_update[6] = 1'b1;
    @(negedge clk);
    oh_update[6] = 1'b0;
    @(negedge clk);
    check(events[12] && rx_mgmt[16*6 +: 16] == 16'hBEEF && rx_oh[16*6 +: 16] == 16'h0612, "overhead fields");
    cfg_strobe_clear(13'h1000);
    oh_update[6] = 1'b1;
    @(negedge clk);
    oh_update[6] = 1'b0;
    @(negedge clk);
    check(!events[12], "same management value is no event");

    // Top events and status image
    switch_reject = 1'b1;
    tx_switched = 1'b1;
    rx_oh_missing[2] = 1'b1;
    tx_underflow[7] = 1'b1;
    @(negedge clk);
    switch_reject = 1'b0;
    tx_switched = 1'b0;
    rx_oh_missing[2] = 1'b0;
    tx_underflow[7] = 1'b0;
    aligned = 1'b1;
    tx_ready = 8'h3C;
    tx_running = 1'b1;
    @(negedge clk);
    check(events[9] && events[10] && events[3] && events[6], "top events");
    check(status == 32'h013C_01FB, $sformatf("status image %08h", status));

    // CRC counter counts, clears once, and saturates
    pulse_crc(3, 5);
    @(negedge clk);
    check(crc_count[16*3 +: 16] == 16'd5 && events[2], "CRC count");
    @(negedge clk);
    while (divider_phase) @(negedge clk);
    crc_clear[3] = 1'b1;
    @(negedge clk);
    rx_crc_error[3] = 1'b1;
    @(negedge clk);
    crc_clear[3] = 1'b0;
    rx_crc_error[3] = 1'b0;
    @(negedge clk);
    check(crc_count[16*3 +: 16] == 16'd1, "error in the clear cycle counts after it");
    rx_crc_error[1] = 1'b1;
    repeat (65540) @(negedge clk);
    rx_crc_error[1] = 1'b0;
    check(crc_count[16*1 +: 16] == 16'hFFFF, "CRC count saturates");

    // Reset clears events and counters
    @(negedge clk);
    rst_n = 1'b0;
    rx_lock = 8'h00;
    rx_calendar = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(events == '0 && crc_count == '0 && rx_mgmt == '0, "reset clears status");
    check(irq_errors == 0, $sformatf("request follows the enabled events (%0d errors)", irq_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_status_tb failed");
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_status_tb watchdog");
  end

endmodule
