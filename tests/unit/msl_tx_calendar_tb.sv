// ============================================================================
// msl_tx_calendar_tb.sv : transmit calendar unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_tx_calendar_tb;

  import msl_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         divider_phase = 1'b0;
  logic         tx_enable = 1'b0;
  logic [7:0]   tx_ready = 8'hFF;
  logic [9:0]   spacing = 10'd36;
  logic         switch_strobe = 1'b0;
  logic [399:0] map_a;
  logic [399:0] map_b;
  logic         rx_request = 1'b0;
  logic         rx_acknowledge = 1'b0;
  logic         credit_ok = 1'b1;
  logic         queue_empty;
  logic         issue;
  logic [15:0]  issue_tag;
  logic         rtr_txq_valid;
  logic [31:0]  rtr_txq_client;
  logic [7:0]   rtr_txq_used;
  logic         tx_running;
  logic         tx_flush;
  logic         switch_pending;
  logic         tx_calendar;
  logic         switch_reject;
  logic         tx_switched;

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

  msl_tx_calendar u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .divider_phase  (divider_phase),
    .tx_enable      (tx_enable),
    .tx_ready       (tx_ready),
    .spacing        (spacing),
    .switch_strobe  (switch_strobe),
    .map_a          (map_a),
    .map_b          (map_b),
    .rx_request     (rx_request),
    .rx_acknowledge (rx_acknowledge),
    .credit_ok      (credit_ok),
    .queue_empty    (queue_empty),
    .issue          (issue),
    .issue_tag      (issue_tag),
    .rtr_txq_valid  (rtr_txq_valid),
    .rtr_txq_client (rtr_txq_client),
    .rtr_txq_used   (rtr_txq_used),
    .tx_running     (tx_running),
    .tx_flush       (tx_flush),
    .switch_pending (switch_pending),
    .tx_calendar    (tx_calendar),
    .switch_reject  (switch_reject),
    .tx_switched    (tx_switched)
  );

  // Maps
  // Map A gives slot n client n mod 16, map B client 15 - n mod 16, and the
  // used bits differ between the maps. A rewrite of a map XORs its clients
  // with a new mask.
  logic [3:0] mask_a = 4'd0;
  logic [3:0] mask_b = 4'd0;

  for (genvar n = 0; n < GROUP_SLOTS; n++) begin : g_map
    assign map_a[5*n +: 5] = {n % 3 != 0, 4'(n % 16) ^ mask_a};
    assign map_b[5*n +: 5] = {n % 4 != 0, 4'(15 - n % 16) ^ mask_b};
  end

  // Tag queue stand-in, five cycles per request
  int in_flight [$];
  int cycle = 0;

  assign queue_empty = in_flight.size() == 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_flight.delete();
    end else begin
      if (in_flight.size() > 0 && in_flight[0] <= cycle) void'(in_flight.pop_front());
      if (issue) in_flight.push_back(cycle + 5);
    end
  end

  // Request checker
  // Follows the calendar from each frame start and checks the port one
  // cycle after each issue.
  int          position = 0;
  int          round = 0;
  int          frame_rounds = 0;
  int          frames = 0;
  int          requests = 0;
  logic        frame_calendar = 1'b0;
  logic        frame_request = 1'b0;
  logic        frame_acknowledge = 1'b0;
  logic        last_calendar;
  logic [15:0] last_tag;
  logic        expect_valid = 1'b0;
  int          last_position;
  int          flush_cycles = 0;
  bit          expect_frame_start = 1'b1;

  int switched = 0;

  always @(posedge clk) begin
    if (tx_flush) flush_cycles++;
    if (tx_switched) switched++;
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_frame_start = 1'b1;
    end else begin
      // Port of the previous issue
      check(rtr_txq_valid == expect_valid, "request valid follows issue");
      if (expect_valid) begin
        for (int s = 0; s < SECTIONS; s++) begin
          int n;
          n = SLOTS * s + last_position;
          check(rtr_txq_client[4*s +: 4] == (last_calendar ? 4'(15 - n % 16) ^ mask_b : 4'(n % 16) ^ mask_a),
                "client from map");
          check(rtr_txq_used[s] == (last_calendar ? n % 4 != 0 : n % 3 != 0), "used from map");
        end
      end
      expect_valid <= issue;

      if (issue) begin
        if (expect_frame_start) begin
          position = 0;
          round = 0;
          expect_frame_start = 1'b0;
        end
        if (position == 0 && round == 0) begin
          check(issue_tag[4], "frame start tagged");
          frames++;
          frame_rounds = int'(spacing);
          frame_calendar = issue_tag[5];
          frame_request = issue_tag[6];
          frame_acknowledge = issue_tag[7];
          check(frame_acknowledge == rx_request, "CA is the decided CR");
        end else begin
          check(!issue_tag[4], "no frame start inside a frame");
          check(issue_tag[7:5] == {frame_acknowledge, frame_request, frame_calendar}, "frame bits held");
        end
        check(int'(issue_tag[3:0]) == position, "round position");
        last_position = position;
        last_calendar = issue_tag[5];
        requests++;
        position++;
        if (position == SLOTS) begin
          position = 0;
          round++;
          if (round == frame_rounds) round = 0;
        end
      end
    end
  end

  task automatic write_switch();
    // One cfg cycle is two core cycles
    @(negedge clk);
    switch_strobe = 1'b1;
    repeat (2) @(negedge clk);
    switch_strobe = 1'b0;
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frames + count;
    while (frames < target) @(negedge clk);
  endtask

  // Waits until the next issue is the last request of a frame
  task automatic wait_last_request();
    do @(negedge clk); while (!(position == SLOTS - 1 && round == frame_rounds - 1));
  endtask

  int   pulses;
  int   start;
  logic calendar_before;

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;

    // Start at a frame start, full rate
    repeat (4) @(negedge clk);
    check(!tx_running && !rtr_txq_valid, "idle until enabled");
    tx_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(tx_running, "running once enabled");
    start = requests;
    repeat (1000) @(negedge clk);
    check(requests - start == 1000, "one request per cycle with credit");
    check(frames == 3, $sformatf("frames of 360 requests (%0d)", frames));

    // Credit gaps
    fork
      repeat (500) begin
        @(negedge clk);
        credit_ok = ($urandom % 3) != 0;
      end
    join
    credit_ok = 1'b1;

    // Spacing change at the next frame start
    spacing = 10'd39;
    wait_frames(3);
    check(frame_rounds == 39, "new spacing in use");

    // Switchover: request, CR, then C changes on CA
    check(!switch_pending && !tx_calendar, "calendar A at start");
    write_switch();
    @(negedge clk);
    check(switch_pending, "switch pending after SWITCH");
    wait_frames(2);
    check(frame_request && !frame_calendar, "CR sent, C unchanged");
    pulses = switched;
    rx_acknowledge = 1'b1;
    wait_frames(2);
    check(frame_calendar && !frame_request && tx_calendar, "C changed, CR cleared");
    check(switched - pulses == 1, "TX_SWITCHED once");
    check(switch_pending, "pending until CA falls");

    // Switch request while pending is rejected once
    pulses = 0;
    fork
      write_switch();
      repeat (6) begin
        @(negedge clk);
        pulses += int'(switch_reject);
      end
    join
    check(pulses == 1, "SWITCH_REJECT once per write");
    rx_acknowledge = 1'b0;
    repeat (2) @(negedge clk);
    check(!switch_pending, "idle once CA falls");
    rx_request = 1'b1;
    wait_frames(2);
    check(frame_acknowledge, "CA follows the received CR");
    rx_request = 1'b0;

    // Stop, drain, flush for 8 cycles, restart at a frame start
    repeat (37) @(negedge clk);
    flush_cycles = 0;
    tx_enable = 1'b0;
    repeat (4) @(negedge clk);
    check(!tx_running && !rtr_txq_valid, "requests stop");
    mask_a = 4'h5;
    mask_b = 4'hA;
    repeat (30) @(negedge clk);
    check(flush_cycles == 8, $sformatf("flush for 8 cycles (%0d)", flush_cycles));
    expect_frame_start = 1'b1;
    tx_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(tx_running && frame_calendar, "restart with the current calendar");

    // A section not ready stops the direction too
    repeat (100) @(negedge clk);
    flush_cycles = 0;
    tx_ready = 8'hF7;
    repeat (30) @(negedge clk);
    check(!tx_running && flush_cycles == 8, "stop on a section not ready");
    expect_frame_start = 1'b1;
    tx_ready = 8'hFF;
    repeat (100) @(negedge clk);
    check(tx_running, "restart when all sections are ready");

    // Acknowledge sampling point
    // The frame decision is registered in the cycle before the frame start
    // issues. A CA that rises in the frame-start cycle acts one frame later,
    // and one that rises in the cycle before acts at once.
    calendar_before = frame_calendar;
    write_switch();
    wait_frames(1);
    wait_last_request();
    @(negedge clk);
    rx_acknowledge = 1'b1;
    wait_frames(1);
    check(frame_request && frame_calendar == calendar_before, "CA of the frame-start cycle not yet taken");
    wait_frames(1);
    check(!frame_request && frame_calendar != calendar_before, "CA taken at the next frame start");
    rx_acknowledge = 1'b0;
    repeat (2) @(negedge clk);
    check(!switch_pending, "idle again once CA falls");

    calendar_before = frame_calendar;
    write_switch();
    wait_frames(1);
    check(frame_request, "CR sent for the second switch");
    wait_last_request();
    rx_acknowledge = 1'b1;
    wait_frames(1);
    check(!frame_request && frame_calendar != calendar_before, "CA of the cycle before the frame start taken");
    rx_acknowledge = 1'b0;
    repeat (2) @(negedge clk);

    // Reset returns to calendar A, then a request soon after it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (48) @(negedge clk);
    check(!tx_calendar && !switch_pending && !tx_running, "reset to idle with calendar A");
    rst_n = 1'b1;
    start = requests;
    repeat (6) @(negedge clk);
    check(requests > start && !frame_calendar, "requests after reset on map A");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_tx_calendar_tb failed");
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_tx_calendar_tb watchdog");
  end

endmodule
