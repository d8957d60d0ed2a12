// ============================================================================
// msl_rx_framer_tb.sv : receive framer unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_rx_framer_tb;

  import msl_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fields_rst_n = 1'b0;
  logic [9:0]  spacing = 10'd36;
  logic        block_valid = 1'b0;
  logic [65:0] block = '0;
  logic        entry_valid;
  logic [84:0] entry;
  logic        oh_update;
  logic [7:0]  oh_group;
  logic [7:0]  oh_phy;
  logic [15:0] oh_management;
  logic        lock;
  logic        crc_error;
  logic        oh_missing;
  logic        sync_error;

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

  msl_rx_framer u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fields_rst_n  (fields_rst_n),
    .scan_en       (1'b0),
    .spacing       (spacing),
    .block_valid   (block_valid),
    .block         (block),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .oh_update     (oh_update),
    .oh_group      (oh_group),
    .oh_phy        (oh_phy),
    .oh_management (oh_management),
    .lock          (lock),
    .crc_error     (crc_error),
    .oh_missing    (oh_missing),
    .sync_error    (sync_error)
  );

  // Event codes, with overhead fields in the low bits of an update
  localparam logic [3:0] EVENT_UPDATE    = 4'd1;
  localparam logic [3:0] EVENT_CRC       = 4'd2;
  localparam logic [3:0] EVENT_MISSING   = 4'd3;
  localparam logic [3:0] EVENT_SYNC      = 4'd4;
  localparam logic [3:0] EVENT_LOCK_UP   = 4'd5;
  localparam logic [3:0] EVENT_LOCK_DOWN = 4'd6;

  // Reference model of the lock rules, fed with every block sent
  typedef enum int {MODEL_SEARCH, MODEL_VERIFY, MODEL_LOCKED} model_state_t;

  model_state_t model_state = MODEL_SEARCH;
  int           model_index = 0;
  int           model_misses = 0;
  int           model_frame_blocks = 0;
  logic [4:0]   model_start_tag = '0;
  logic [84:0]  expected_entries [$];
  logic [35:0]  expected_events [$];
  int           locks = 0;
  int           entries_seen = 0;

  function automatic bit is_candidate(input logic [65:0] value);
    return value[65:64] == SYNC_CONTROL && value[7:0] == TYPE_ORDERED && value[11:8] == OH_OCODE;
  endfunction

  function automatic bit is_good(input logic [65:0] value);
    return is_candidate(value) && oh_crc(value[47:0]) == value[63:48];
  endfunction

  task automatic model_block(input logic [65:0] value);
    bit good;
    bit bad_sync;
    good = is_good(value);
    bad_sync = value[65] == value[64];
    if (model_state == MODEL_SEARCH) begin
      if (good) begin
        model_state = MODEL_VERIFY;
        model_index = 0;
        model_frame_blocks = 10 * spacing;
      end
    end else if (model_index == model_frame_blocks) begin
      model_index = 0;
      model_frame_blocks = 10 * spacing;
      model_start_tag = {value[14] & good, value[13] & good, good, value[12] & good, 1'b1};
      if (good) begin
        expected_events.push_back({EVENT_UPDATE, value[47:16]});
      end
      if (model_state == MODEL_VERIFY) begin
        if (good) begin
          model_state = MODEL_LOCKED;
          model_misses = 0;
          expected_events.push_back({EVENT_LOCK_UP, 32'd0});
        end else begin
          model_state = MODEL_SEARCH;
        end
      end else if (is_candidate(value)) begin
        model_misses = 0;
        if (!good) expected_events.push_back({EVENT_CRC, 32'd0});
      end else begin
        model_misses++;
        expected_events.push_back({EVENT_MISSING, 32'd0});
        if (model_misses == 3) begin
          model_state = MODEL_SEARCH;
          expected_events.push_back({EVENT_LOCK_DOWN, 32'd0});
        end
      end
    end else begin
      if (model_state == MODEL_LOCKED) begin
        expected_entries.push_back({10'd0, bad_sync, model_start_tag, 4'(model_index % 10),
                                    value[65], value[63:0]});
        if (bad_sync) expected_events.push_back({EVENT_SYNC, 32'd0});
      end
      model_start_tag = '0;
      model_index++;
    end
  endtask

  task automatic model_reset();
    model_state = MODEL_SEARCH;
    model_index = 0;
    expected_entries.delete();
    expected_events.delete();
  endtask

  // Output checks
  logic last_lock = 1'b0;

  task automatic observe(input logic [35:0] seen);
    if (expected_events.size() == 0) begin
      check(1'b0, $sformatf("unexpected event %0d", seen[35:32]));
    end else begin
      check(seen == expected_events[0], $sformatf("event %0d, expected %0d", seen[35:32],
                                                   expected_events[0][35:32]));
      void'(expected_events.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      check(oh_update + crc_error + oh_missing + sync_error <= 1, "one event per block");
      if (oh_update)  observe({EVENT_UPDATE, oh_management, oh_phy, oh_group});
      if (crc_error)  observe({EVENT_CRC, 32'd0});
      if (oh_missing) observe({EVENT_MISSING, 32'd0});
      if (sync_error) observe({EVENT_SYNC, 32'd0});
      if (lock && !last_lock) begin
        observe({EVENT_LOCK_UP, 32'd0});
        locks++;
      end
      if (!lock && last_lock) observe({EVENT_LOCK_DOWN, 32'd0});
      if (entry_valid) begin
        entries_seen++;
        if (expected_entries.size() == 0) begin
          check(1'b0, "unexpected entry");
        end else begin
          check(entry == expected_entries[0], "entry contents");
          void'(expected_entries.pop_front());
        end
      end
    end
    last_lock <= rst_n && lock;
  end

  // Stream source
  // Blocks arrive on two cycles in three with occasional extra gaps, as
  // from the lane FIFO.
  logic [7:0]  send_group = 8'h3C;
  logic [7:0]  send_phy = 8'h05;
  logic [15:0] send_management = 16'hBEEF;
  int          phase = 0;

  task automatic send(input logic [65:0] value);
    while (phase == 2 || ($urandom % 20) == 0) begin
      @(negedge clk);
      block_valid = 1'b0;
      phase = (phase + 1) % 3;
    end
    @(negedge clk);
    block_valid = 1'b1;
    block = value;
    phase = (phase + 1) % 3;
    model_block(value);
  endtask

  function automatic logic [65:0] data_block();
    logic [65:0] value;
    value = {$urandom, $urandom, $urandom} & {66{1'b1}};
    value[65:64] = value[65] ? SYNC_CONTROL : SYNC_DATA;
    value[11:8] = 4'h0;
    return value;
  endfunction

  function automatic logic [65:0] overhead_block();
    logic [47:0] fields;
    fields = {send_management, send_phy, send_group, 1'b0, 3'($urandom), OH_OCODE, TYPE_ORDERED};
    return {SYNC_CONTROL, oh_crc(fields), fields};
  endfunction

  // Frame kinds
  localparam int FRAME_GOOD    = 0;
  localparam int FRAME_BAD_CRC = 1;
  localparam int FRAME_MISSING = 2;
  localparam int FRAME_SYNC    = 3;
  localparam int FRAME_FALSE   = 4;
  localparam int FRAME_SLIP    = 5;

  task automatic send_frame(input int kind);
    logic [65:0] header;
    header = overhead_block();
    if (kind == FRAME_BAD_CRC) header[50] = !header[50];
    if (kind == FRAME_MISSING) header = data_block();
    send(header);
    for (int i = 0; i < 10 * spacing; i++) begin
      logic [65:0] value;
      value = data_block();
      if (kind == FRAME_SYNC && i % 97 == 5) value[65:64] = 2'(i % 2 == 0 ? 2'b00 : 2'b11);
      if (kind == FRAME_FALSE && i == 40) value = overhead_block();
      send(value);
    end
    if (kind == FRAME_SLIP) send(data_block());
  endtask

  task automatic restart(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    block_valid = 1'b0;
    model_reset();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    fields_rst_n = 1'b1;
    @(negedge clk);
    check(oh_group == 8'd0 && oh_phy == 8'd0 && oh_management == 16'd0, "fields reset to zero");

    // Lock from a start inside a frame
    repeat (123) send(data_block());
    repeat (4) send_frame(FRAME_GOOD);
    check(lock, "locked after two good overheads");

    // Errors that keep lock
    send_frame(FRAME_BAD_CRC);
    send_frame(FRAME_MISSING);
    send_frame(FRAME_GOOD);
    send_frame(FRAME_MISSING);
    send_frame(FRAME_MISSING);
    send_frame(FRAME_BAD_CRC);
    send_frame(FRAME_SYNC);
    send_frame(FRAME_FALSE);
    send_frame(FRAME_GOOD);
    check(lock, "lock kept through CRC errors and two misses");

    // Loss at the third miss, and lock again
    repeat (3) send_frame(FRAME_MISSING);
    send_frame(FRAME_GOOD);
    check(!lock, "lock lost at the third miss");
    repeat (3) send_frame(FRAME_GOOD);

    // Slip, a false overhead during search and a failed verify
    send_frame(FRAME_SLIP);
    repeat (4) send_frame(FRAME_MISSING);
    send_frame(FRAME_FALSE);
    send_frame(FRAME_BAD_CRC);
    send_frame(FRAME_GOOD);
    send_frame(FRAME_MISSING);
    repeat (3) send_frame(FRAME_GOOD);
    send_group = 8'hA5;
    send_phy = 8'h07;
    send_management = 16'h1234;
    repeat (2) send_frame(FRAME_GOOD);
    check(lock, "locked after a slip");

    // Reset in mid-frame, then blocks from the first cycle after it
    repeat (200) send(data_block());
    restart(16);
    check(oh_group == 8'hA5, "fields kept through a receive reset");
    repeat (3) send_frame(FRAME_GOOD);

    // Another spacing, including the standard value
    spacing = 10'd39;
    restart(16);
    repeat (3) send_frame(FRAME_GOOD);
    send_frame(FRAME_SYNC);
    spacing = 10'd1023;
    restart(16);
    repeat (3) send_frame(FRAME_GOOD);
    check(lock, "locked at the standard spacing");

    @(negedge clk);
    block_valid = 1'b0;
    repeat (10) @(negedge clk);
    check(expected_entries.size() == 0 && expected_events.size() == 0, "every output seen");
    $display("FIGURE locks %0d entries %0d", locks, entries_seen);
    check(locks >= 6, "locked in every part");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_rx_framer_tb failed");
    $finish;
  end

  initial begin
    #1000000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_rx_framer_tb watchdog");
  end

endmodule
