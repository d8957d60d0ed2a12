// ============================================================================
// msl_rx_demap_tb.sv : receive demapper unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_rx_demap_tb;

  import msl_pkg::*;

  localparam int HISTORY = 8;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          words_valid = 1'b0;
  logic [2047:0] read_data = '0;
  logic          frame_calendar = 1'b0;
  logic [399:0]  map_a;
  logic [399:0]  map_b;
  logic          rtr_rxd_valid;
  logic [31:0]   rtr_rxd_client;
  logic [7:0]    rtr_rxd_used;
  logic [527:0]  rtr_rxd_data;
  logic [7:0]    rtr_rxd_error;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int beats = 0;
  int bad_beats = 0;

  always #427 clk = ~clk;

  msl_rx_demap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .words_valid    (words_valid),
    .read_data      (read_data),
    .frame_calendar (frame_calendar),
    .map_a          (map_a),
    .map_b          (map_b),
    .rtr_rxd_valid  (rtr_rxd_valid),
    .rtr_rxd_client (rtr_rxd_client),
    .rtr_rxd_used   (rtr_rxd_used),
    .rtr_rxd_data   (rtr_rxd_data),
    .rtr_rxd_error  (rtr_rxd_error)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  // Input history, index 0 is the cycle that just ended
  logic          valid_history    [HISTORY];
  logic          reset_history    [HISTORY];
  logic [2047:0] data_history     [HISTORY];
  logic          calendar_history [HISTORY];
  logic [399:0]  map_a_history    [HISTORY];
  logic [399:0]  map_b_history    [HISTORY];

  always @(posedge clk) begin
    for (int n = HISTORY - 1; n > 0; n--) begin
      valid_history[n]    <= valid_history[n-1];
      reset_history[n]    <= reset_history[n-1];
      data_history[n]     <= data_history[n-1];
      calendar_history[n] <= calendar_history[n-1];
      map_a_history[n]    <= map_a_history[n-1];
      map_b_history[n]    <= map_b_history[n-1];
    end
    valid_history[0]    <= words_valid;
    reset_history[0]    <= rst_n;
    data_history[0]     <= read_data;
    calendar_history[0] <= frame_calendar;
    map_a_history[0]    <= map_a;
    map_b_history[0]    <= map_b;
    cycle <= cycle + 1;
  end

  // Reference model
  // Entry j of a read whose words_valid was in cycle c leaves in cycle c+2+j,
  // demapped with the calendar and maps of cycle c+1+j.
  always @(negedge clk) begin
    int  beat;
    bit  in_reset;
    if (cycle > HISTORY) begin
      beat = -1;
      in_reset = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (valid_history[1+j] && reset_history[1+j]) beat = j;
      end
      for (int n = 0; n < 3; n++) begin
        if (!reset_history[n]) in_reset = 1'b1;
      end
      if (!reset_history[0]) begin
        check(!rtr_rxd_valid, "no beat in reset");
      end else if (in_reset || beat < 0) begin
        check(!rtr_rxd_valid && rtr_rxd_used == 0 && rtr_rxd_client == 0 && rtr_rxd_error == 0,
              "quiet between beats");
      end else begin
        logic [2047:0] data;
        logic [399:0]  map;
        bit            ok;
        data = data_history[1+beat];
        map  = calendar_history[0] ? map_b_history[0] : map_a_history[0];
        ok   = rtr_rxd_valid;
        for (int s = 0; s < SECTIONS; s++) begin
          logic [84:0] entry;
          logic [3:0]  slot;
          logic [4:0]  map_entry;
          logic [1:0]  sync;
          entry = data[WORD_BITS*s + ENTRY_BITS*beat +: ENTRY_BITS];
          slot  = entry[ENTRY_TAG_LSB +: 4];
          map_entry = (slot < 10) ? map[5*(10*s + slot) +: 5] : 5'd0;
          if (entry[ENTRY_TAG_LSB + TAG_BAD_SYNC]) begin
            sync = {entry[ENTRY_CTL], entry[ENTRY_CTL]};
          end else begin
            sync = entry[ENTRY_CTL] ? SYNC_CONTROL : SYNC_DATA;
          end
          ok &= rtr_rxd_data[66*s +: 66] == {sync, entry[63:0]};
          ok &= rtr_rxd_used[s] == map_entry[4];
          ok &= rtr_rxd_client[4*s +: 4] == (map_entry[4] ? map_entry[3:0] : 4'd0);
          ok &= rtr_rxd_error[s] == entry[ENTRY_TAG_LSB + TAG_BAD_SYNC];
        end
        beats++;
        if (!ok) bad_beats++;
        check(ok, $sformatf("beat %0d of a read", beat));
      end
    end
  end

  // Stimulus
  function automatic logic [84:0] make_entry();
    logic [84:0] entry;
    entry = {$urandom, $urandom, $urandom};
    entry[ENTRY_TAG_LSB +: 4] = ($urandom % 4 == 0) ? 4'($urandom % 16) : 4'($urandom % 10);
    entry[ENTRY_TAG_LSB + TAG_BAD_SYNC] = ($urandom % 5 == 0);
    return entry;
  endfunction

  function automatic logic [2047:0] make_read();
    logic [2047:0] data;
    for (int s = 0; s < SECTIONS; s++) begin
      data[WORD_BITS*s +: WORD_BITS] = {1'b0, make_entry(), make_entry(), make_entry()};
    end
    return data;
  endfunction

  function automatic logic [399:0] make_map();
    logic [399:0] map;
    for (int i = 0; i < 13; i++) map[32*i +: 32] = $urandom;
    map[399:384] = 16'($urandom);
    return map;
  endfunction

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // One read: read_data changes with words_valid and holds for gap cycles
  task automatic issue(input int gap);
    read_data   = make_read();
    words_valid = 1'b1;
    if ($urandom % 2) frame_calendar = $urandom;
    step();
    words_valid = 1'b0;
    for (int i = 1; i < gap; i++) begin
      if ($urandom % 3 == 0) frame_calendar = $urandom;
      step();
    end
  endtask

  initial begin
    map_a = make_map();
    map_b = make_map();
    step(HISTORY + 4);
    rst_n = 1'b1;
    step(2);
    check((^{rtr_rxd_valid, rtr_rxd_client, rtr_rxd_used, rtr_rxd_error}) !== 1'bx, "outputs known after reset");
    check(!rtr_rxd_valid && rtr_rxd_used == 0 && rtr_rxd_error == 0, "outputs quiet after reset");

    // Back-to-back reads
    for (int i = 0; i < 200; i++) issue(3);
    step(6);
    check(beats == 600, $sformatf("three beats per read at the full rate (%0d)", beats));

    // Spaced reads and a map change
    for (int i = 0; i < 200; i++) begin
      issue(3 + $urandom % 4);
      if (i == 100) begin
        map_a = make_map();
        map_b = make_map();
      end
    end
    step(6);
    check(beats == 1200, $sformatf("three beats per spaced read (%0d)", beats));

    // Reset in the middle of a read
    issue(3);
    read_data = make_read();
    words_valid = 1'b1;
    step();
    words_valid = 1'b0;
    rst_n = 1'b0;
    step(3);
    check(!rtr_rxd_valid, "no beat in reset");
    rst_n = 1'b1;
    step(4);
    for (int i = 0; i < 20; i++) issue(3 + $urandom % 2);
    step(6);

    check(bad_beats == 0, "every beat matched the model");
    $display("%0d beats", beats);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_rx_demap_tb failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_rx_demap_tb watchdog");
  end

endmodule
