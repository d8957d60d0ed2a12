// ============================================================================
// msl_rx_align_tb.sv : receive alignment testbench with columns and demapper
// ============================================================================
`timescale 1ps/1ps

module msl_rx_align_tb;

  import msl_pkg::*;

  // Frames of 36 rounds keep every case short
  localparam int ENTRIES      = 360;
  localparam int FRAME_BLOCKS = ENTRIES + 1;
  localparam int TABLE_FRAMES = 64;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rx_enable = 1'b0;

  logic [7:0]    rxb_wr;
  logic [255:0]  rxb_data [SECTIONS];
  logic [7:0]    section_lock;
  logic          clear_record;
  logic          read_start;
  logic          read_enable;
  logic [7:0]    record_valid;
  logic [63:0]   record_age;
  logic [7:0]    word_available;
  logic [7:0]    overflow;
  logic [2047:0] read_data;
  logic          words_valid;
  logic          frame_calendar;
  logic          aligned;
  logic [8:0]    skew;
  logic          skew_alarm;
  logic          align_lost;
  logic          frame_decided;
  logic          rx_calendar;
  logic          rx_request;
  logic          rx_acknowledge;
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

  always #427 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Receive path
  for (genvar s = 0; s < SECTIONS; s++) begin : g_column
    msl_rx_buffer u_rx_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .rxb_wr         (rxb_wr[s]),
      .rxb_data       (rxb_data[s]),
      .section_lock   (section_lock[s]),
      .clear_record   (clear_record),
      .read_start     (read_start),
      .read_enable    (read_enable),
      .record_valid   (record_valid[s]),
      .record_age     (record_age[8*s +: 8]),
      .word_available (word_available[s]),
      .overflow       (overflow[s]),
      .read_data      (read_data[256*s +: 256])
    );
  end

  msl_rx_align u_rx_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_enable      (rx_enable),
    .section_lock   (section_lock),
    .record_valid   (record_valid),
    .record_age     (record_age),
    .word_available (word_available),
    .overflow       (overflow),
    .read_data      (read_data),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .words_valid    (words_valid),
    .frame_calendar (frame_calendar),
    .aligned        (aligned),
    .skew           (skew),
    .skew_alarm     (skew_alarm),
    .align_lost     (align_lost),
    .frame_decided  (frame_decided),
    .rx_calendar    (rx_calendar),
    .rx_request     (rx_request),
    .rx_acknowledge (rx_acknowledge)
  );

  msl_rx_demap u_rx_demap (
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

  // Alignment unit alone, driven directly
  logic          alone_rx_enable = 1'b0;
  logic [7:0]    alone_lock = '0;
  logic [7:0]    alone_valid = '0;
  logic [63:0]   alone_age = '0;
  logic [7:0]    alone_available = '0;
  logic [7:0]    alone_overflow = '0;
  logic [2047:0] alone_data = '0;
  logic          alone_clear;
  logic          alone_start;
  logic          alone_read;
  logic          alone_words_valid;
  logic          alone_frame_calendar;
  logic          alone_aligned;
  logic [8:0]    alone_skew;
  logic          alone_alarm;
  logic          alone_lost;
  logic          alone_decided;
  logic          alone_calendar;
  logic          alone_request;
  logic          alone_ack;

  msl_rx_align u_align_alone (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_enable      (alone_rx_enable),
    .section_lock   (alone_lock),
    .record_valid   (alone_valid),
    .record_age     (alone_age),
    .word_available (alone_available),
    .overflow       (alone_overflow),
    .read_data      (alone_data),
    .clear_record   (alone_clear),
    .read_start     (alone_start),
    .read_enable    (alone_read),
    .words_valid    (alone_words_valid),
    .frame_calendar (alone_frame_calendar),
    .aligned        (alone_aligned),
    .skew           (alone_skew),
    .skew_alarm     (alone_alarm),
    .align_lost     (alone_lost),
    .frame_decided  (alone_decided),
    .rx_calendar    (alone_calendar),
    .rx_request     (alone_request),
    .rx_acknowledge (alone_ack)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) $display("FAIL %s at cycle %0d", what, cycle);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Overhead fields sent by each section in each frame
  logic overhead_calendar [SECTIONS][TABLE_FRAMES];
  logic overhead_good     [SECTIONS][TABLE_FRAMES];
  logic overhead_request  [SECTIONS][TABLE_FRAMES];
  logic overhead_ack      [SECTIONS][TABLE_FRAMES];

  task automatic fill_tables();
    for (int f = 0; f < TABLE_FRAMES; f++) begin
      for (int s = 0; s < SECTIONS; s++) begin
        overhead_calendar[s][f] = $urandom;
        overhead_good[s][f]     = ($urandom % 3) != 0 && (f % 7) != 3;
        overhead_request[s][f]  = $urandom;
        overhead_ack[s][f]      = $urandom;
      end
    end
  endtask

  // Block contents, known to the checker from section, frame and index
  function automatic logic [31:0] mix(input int s, input int f, input int i);
    logic [31:0] x;
    x = 32'(s) * 32'h9E3779B1 ^ 32'(f) * 32'h85EBCA77 ^ 32'(i) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [65:0] make_block(input int s, input int f, input int i);
    logic [31:0] h;
    logic [1:0]  sync;
    h = mix(s, f, i);
    if (h[5:0] == 6'd0) begin
      sync = {h[6], h[6]};
    end else begin
      sync = h[7] ? SYNC_CONTROL : SYNC_DATA;
    end
    return {sync, 8'(s), 16'(f), 16'(i), h[31:8]};
  endfunction

  function automatic logic [84:0] make_entry(input int s, input int f, input int i);
    logic [65:0] block;
    logic [19:0] tag;
    block = make_block(s, f, i);
    tag = '0;
    tag[3:0] = 4'(i % 10);
    tag[TAG_BAD_SYNC] = block[65] == block[64];
    if (i == 0) begin
      tag[TAG_FRAME_START] = 1'b1;
      tag[TAG_CALENDAR]    = overhead_calendar[s][f % TABLE_FRAMES];
      tag[TAG_OH_GOOD]     = overhead_good[s][f % TABLE_FRAMES];
      tag[TAG_REQUEST]     = overhead_request[s][f % TABLE_FRAMES];
      tag[TAG_ACKNOWLEDGE] = overhead_ack[s][f % TABLE_FRAMES];
    end
    return {tag, block[65], block[63:0]};
  endfunction

  // Section model
  // Blocks arrive two in three core cycles from a start cycle set per
  // section (its skew). Lock comes with an overhead block, as the framer
  // declares it, and packing starts at the frame start that follows.
  int   delays        [SECTIONS];
  int   locks         [SECTIONS];
  int   start_cycle   [SECTIONS];
  logic lock_request  [SECTIONS];
  logic locked        [SECTIONS];
  logic stalled       [SECTIONS];
  logic slip          [SECTIONS];
  int   delivered     [SECTIONS];
  int   position      [SECTIONS];
  int   frame         [SECTIONS];
  int   frame_blocks  [SECTIONS];
  logic packing       [SECTIONS];
  int   fill          [SECTIONS];
  logic [255:0] build [SECTIONS];
  int   start_written [SECTIONS];
  logic sections_run = 1'b0;

  task automatic start_sections();
    for (int s = 0; s < SECTIONS; s++) begin
      start_cycle[s]   = cycle + 2 + delays[s];
      delivered[s]     = 0;
      position[s]      = 0;
      frame[s]         = 0;
      frame_blocks[s]  = FRAME_BLOCKS;
      packing[s]       = 1'b0;
      fill[s]          = 0;
      stalled[s]       = 1'b0;
      slip[s]          = 1'b0;
      start_written[s] = -1;
    end
    sections_run = 1'b1;
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < SECTIONS; s++) begin
      int due;
      rxb_wr[s] <= 1'b0;
      due = (sections_run && cycle >= start_cycle[s]) ? ((cycle - start_cycle[s]) * 2 + 2) / 3 : 0;
      if (!lock_request[s]) begin
        locked[s]  = 1'b0;
        packing[s] = 1'b0;
        fill[s]    = 0;
      end
      if (delivered[s] < due) begin
        delivered[s]++;
        if (position[s] == 0 && lock_request[s]) begin
          locked[s] = 1'b1;
        end
        if (position[s] > 0) begin
          int i;
          i = position[s] - 1;
          if (locked[s] && (packing[s] || i == 0)) begin
            packing[s] = 1'b1;
            build[s][ENTRY_BITS*fill[s] +: ENTRY_BITS] = make_entry(s, frame[s], i);
            fill[s]++;
            if (fill[s] == 3) begin
              build[s][255] = 1'b0;
              fill[s] = 0;
              if (!stalled[s]) begin
                rxb_data[s] <= build[s];
                rxb_wr[s]   <= 1'b1;
                if (build[s][ENTRY_TAG_LSB + TAG_FRAME_START]) start_written[s] = cycle + 1;
              end
            end
          end
        end
        position[s]++;
        if (position[s] == frame_blocks[s]) begin
          position[s] = 0;
          frame[s]++;
          frame_blocks[s] = slip[s] ? FRAME_BLOCKS + 3 : FRAME_BLOCKS;
          slip[s] = 1'b0;
        end
      end
      section_lock[s] <= locked[s];
    end
  end

  // Checker
  // Every beat carries one entry position of one frame in all eight
  // sections, beats follow each other without gaps while aligned, and each
  // frame is demapped with the calendar decided from its own overheads.
  int   beats = 0;
  int   beats_unaligned = 0;
  int   beats_disagreeing = 0;
  int   tolerate_disagreement = 0;
  int   alarms = 0;
  int   losses = 0;
  int   decisions = 0;
  int   reads = 0;
  int   last_read = -10;
  logic expect_next = 1'b0;
  int   next_frame;
  int   next_index;
  logic decided_calendar = 1'b0;
  logic decided_request = 1'b0;
  logic decided_ack = 1'b0;
  logic decided_seen = 1'b0;
  int   expected_skew = -1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (align_lost) begin
        losses++;
        expect_next = 1'b0;
        decided_request = 1'b0;
        decided_ack = 1'b0;
      end
      if (skew_alarm) alarms++;
      if (!aligned) begin
        check(!rx_request && !rx_acknowledge, "request and acknowledge low while not aligned");
      end
      if (read_enable) begin
        reads++;
        check(cycle - last_read >= 3, "lockstep reads at least three cycles apart");
        last_read = cycle;
      end
      if (read_start) begin
        int newest;
        int oldest;
        newest = -1;
        oldest = 1 << 30;
        for (int s = 0; s < SECTIONS; s++) begin
          if (start_written[s] > newest) newest = start_written[s];
          if (start_written[s] < oldest) oldest = start_written[s];
        end
        expected_skew = newest - oldest;
      end
      if (rtr_rxd_valid) begin
        int  f;
        int  i;
        bit  agree;
        bit  ok;
        f = int'(rtr_rxd_data[55:40]);
        i = int'(rtr_rxd_data[39:24]);
        agree = 1'b1;
        for (int s = 0; s < SECTIONS; s++) begin
          agree &= int'(rtr_rxd_data[66*s + 56 +: 8]) == s;
          agree &= int'(rtr_rxd_data[66*s + 40 +: 16]) == f;
          agree &= int'(rtr_rxd_data[66*s + 24 +: 16]) == i;
        end
        beats++;
        if (!aligned) beats_unaligned++;
        if (!agree) begin
          beats_disagreeing++;
          check(tolerate_disagreement > 0, "sections agree in every beat");
          if (tolerate_disagreement == 0 && failed < 4) begin
            for (int s = 0; s < SECTIONS; s++) $display("  section %0d: %h frame %0d entry %0d", s, rtr_rxd_data[66*s + 56 +: 8], rtr_rxd_data[66*s + 40 +: 16], rtr_rxd_data[66*s + 24 +: 16]);
          end
          expect_next = 1'b0;
        end else begin
          if (expect_next) begin
            check(f == next_frame && i == next_index, $sformatf("beats follow without gaps (frame %0d entry %0d after frame %0d entry %0d)", f, i, next_frame, next_index));
          end
          ok = 1'b1;
          for (int s = 0; s < SECTIONS; s++) begin
            logic [65:0] block;
            logic [4:0]  map_entry;
            block = make_block(s, f, i);
            map_entry = decided_calendar ? map_b[5*(10*s + i % 10) +: 5] : map_a[5*(10*s + i % 10) +: 5];
            ok &= rtr_rxd_data[66*s +: 66] == block;
            ok &= rtr_rxd_error[s] == (block[65] == block[64]);
            ok &= rtr_rxd_used[s] == map_entry[4];
            ok &= rtr_rxd_client[4*s +: 4] == (map_entry[4] ? map_entry[3:0] : 4'd0);
          end
          check(ok, $sformatf("beat of frame %0d entry %0d demapped", f, i));
          expect_next = decided_seen & aligned;
          next_frame  = (i == ENTRIES - 1) ? f + 1 : f;
          next_index  = (i == ENTRIES - 1) ? 0 : i + 1;
        end
        if (tolerate_disagreement > 0) tolerate_disagreement--;
      end
      // The decision comes before the frame's first beat and after the
      // previous frame's last beat, with read_data still holding the words.
      // A restart in the read cycle or the cycle before has already cleared
      // ALIGNED, and CR and CA stay cleared.
      if (frame_decided) begin
        int f;
        int chosen;
        f = int'(read_data[55:40]);
        check(read_data[39:24] == 16'd0, "decisions only for frame-start words");
        chosen = -1;
        for (int s = SECTIONS - 1; s >= 0; s--) begin
          if (overhead_good[s][f % TABLE_FRAMES]) chosen = s;
        end
        if (chosen >= 0) begin
          decided_calendar = overhead_calendar[chosen][f % TABLE_FRAMES];
          decided_request  = aligned && overhead_request[chosen][f % TABLE_FRAMES];
          decided_ack      = aligned && overhead_ack[chosen][f % TABLE_FRAMES];
        end
        decided_seen = 1'b1;
        decisions++;
        check(rx_calendar == decided_calendar && frame_calendar == decided_calendar
              && rx_request == decided_request && rx_acknowledge == decided_ack,
              $sformatf("decided overhead fields of frame %0d", f));
      end
    end
  end

  // Scenario control
  task automatic restart();
    int longest;
    sections_run = 1'b0;
    rst_n = 1'b0;
    rx_enable = 1'b0;
    for (int s = 0; s < SECTIONS; s++) lock_request[s] = 1'b0;
    step(4);
    rst_n = 1'b1;
    expect_next = 1'b0;
    decided_calendar = 1'b0;
    decided_request = 1'b0;
    decided_ack = 1'b0;
    step();
    rx_enable = 1'b1;
    start_sections();
    longest = 0;
    for (int s = 0; s < SECTIONS; s++) if (locks[s] > longest) longest = locks[s];
    for (int t = 0; t <= longest; t++) begin
      for (int s = 0; s < SECTIONS; s++) if (locks[s] == t) lock_request[s] = 1'b1;
      step();
    end
  endtask

  task automatic wait_aligned(input int limit, input string what);
    int waited;
    waited = 0;
    while (!aligned && waited < limit) begin
      step();
      waited++;
    end
    check(aligned, what);
    step(4);
  endtask

  // Directed tests of the alignment unit alone
  task automatic alone_acquire();
    alone_valid = '1;
    while (!alone_aligned) step();
    alone_valid = '0;
  endtask

  function automatic logic [2047:0] alone_words(input logic [7:0] starts, input logic [7:0] good,
                                                input logic [7:0] calendar, input logic [7:0] request,
                                                input logic [7:0] ack);
    logic [2047:0] data;
    data = '0;
    for (int s = 0; s < SECTIONS; s++) begin
      data[256*s + ENTRY_TAG_LSB + TAG_FRAME_START] = starts[s];
      data[256*s + ENTRY_TAG_LSB + TAG_OH_GOOD]     = good[s];
      data[256*s + ENTRY_TAG_LSB + TAG_CALENDAR]    = calendar[s];
      data[256*s + ENTRY_TAG_LSB + TAG_REQUEST]     = request[s];
      data[256*s + ENTRY_TAG_LSB + TAG_ACKNOWLEDGE] = ack[s];
    end
    return data;
  endfunction

  // One read of the given words, returning whether a decision followed
  task automatic alone_read_words(input logic [2047:0] data, output bit decided);
    alone_data = data;
    alone_available = '1;
    while (!alone_read) step();
    alone_available = '0;
    decided = 1'b0;
    repeat (3) begin
      step();
      decided |= alone_decided;
    end
  endtask

  // Restart causes of the window test
  localparam int CAUSE_LOCK     = 0;
  localparam int CAUSE_OVERFLOW = 1;
  localparam int CAUSE_ENABLE   = 2;

  function automatic string cause_name(input int cause);
    case (cause)
      CAUSE_LOCK:     return "lock fall";
      CAUSE_OVERFLOW: return "overflow";
      default:        return "RX_ENABLE low";
    endcase
  endfunction

  task automatic alone_cause(input int cause, input bit active);
    case (cause)
      CAUSE_LOCK:     alone_lock[3] = !active;
      CAUSE_OVERFLOW: alone_overflow[5] = active;
      default:        alone_rx_enable = !active;
    endcase
  endtask

  // A frame-start read with a restart offset cycles from its read cycle.
  // An aligned decision before it sets CR and CA, and the read carries the
  // other calendar. A restart in the cycle of read_next (offset -2) stops
  // the read. From offset -1 on the read is made and decides C, and the
  // restart clears CR and CA.
  task automatic alone_window(input int cause, input int offset);
    bit    decided;
    bit    read_seen;
    bit    decided_seen;
    bit    request_after_read;
    bit    ack_after_read;
    logic  old_calendar;
    logic  new_calendar;
    string what;
    what = $sformatf("alone: %s %0d cycles from the read cycle", cause_name(cause), offset);

    alone_read_words(alone_words('1, '1, alone_calendar ? 8'hFF : 8'h00, '1, '1), decided);
    check(decided && alone_request && alone_ack, {what, ", request and acknowledge set before"});
    old_calendar = alone_calendar;
    new_calendar = !old_calendar;

    // The cycle that sets alone_available is the read_next cycle
    alone_data = alone_words('1, '1, new_calendar ? 8'hFF : 8'h00, '1, '1);
    alone_available = '1;
    read_seen = 1'b0;
    decided_seen = 1'b0;
    request_after_read = 1'b0;
    ack_after_read = 1'b0;
    for (int c = -2; c <= 3; c++) begin
      if (c == offset) alone_cause(cause, 1'b1);
      step();
      if (c == -1) read_seen = alone_words_valid;
      if (c == 0) begin
        decided_seen = alone_decided;
        request_after_read = alone_request;
        ack_after_read = alone_ack;
      end
      if (cause == CAUSE_LOCK && c == offset) alone_cause(cause, 1'b0);
    end
    alone_available = '0;

    check(read_seen == (offset > -2), {what, ", read made"});
    check(decided_seen == (offset > -2), {what, ", decision made"});
    check(alone_calendar == (offset > -2 ? new_calendar : old_calendar) && alone_frame_calendar == alone_calendar,
          {what, ", calendar"});
    check(request_after_read == (offset > 0) && ack_after_read == (offset > 0),
          {what, ", request and acknowledge after the read cycle"});
    check(!alone_request && !alone_ack && !alone_aligned, {what, ", request and acknowledge cleared"});

    alone_cause(cause, 1'b0);
    step();
    alone_acquire();
  endtask

  task automatic directed_alone();
    int reads_seen;
    int last;
    int count;
    bit decided;
    logic expected_calendar;
    logic expected_request;
    logic expected_ack;

    check((^{alone_clear, alone_start, alone_read, alone_words_valid, alone_frame_calendar,
                       alone_aligned, alone_skew, alone_alarm, alone_lost, alone_decided,
                       alone_calendar, alone_request, alone_ack}) !== 1'bx, "alone: outputs known after reset");
    check((^{record_valid, record_age, word_available, overflow, rtr_rxd_valid,
                       rtr_rxd_client, rtr_rxd_used, rtr_rxd_error}) !== 1'bx, "receive path control known after reset");
    check(!alone_aligned && !alone_read && !alone_start && !alone_alarm, "alone: idle after reset");

    // Acquisition waits for RX_ENABLE, lock and the cycle after a clear
    alone_valid = '1;
    alone_lock = '1;
    step(3);
    check(!alone_start && !alone_aligned && alone_clear, "alone: no acquisition while RX_ENABLE is low");
    alone_rx_enable = 1'b1;
    step();
    check(!alone_start, "alone: no acquisition in the clear cycle");
    alone_lock[6] = 1'b0;
    step(3);
    check(!alone_start, "alone: no acquisition with a section unlocked");
    alone_lock[6] = 1'b1;
    alone_valid[2] = 1'b0;
    step(3);
    check(!alone_start, "alone: no acquisition with a record missing");

    // Skew is the largest age of the acquisition cycle
    alone_age = {8'd3, 8'd0, 8'd17, 8'd150, 8'd201, 8'd9, 8'd0, 8'd77};
    alone_valid = '1;
    step();
    alone_age = '0;
    check(alone_start && alone_aligned, "alone: read_start with aligned");
    step();
    check(!alone_start, "alone: read_start lasts one cycle");
    step(2);
    check(alone_skew == 9'd201, $sformatf("alone: skew is the largest age (%0d)", alone_skew));
    alone_valid = '0;

    // Reads every third cycle while every column has a word
    alone_available = '1;
    reads_seen = 0;
    last = -10;
    count = 0;
    repeat (60) begin
      bit read_before;
      read_before = alone_read;
      if (alone_read) begin
        reads_seen++;
        count += (cycle - last == 3);
        last = cycle;
      end
      step();
      check(alone_words_valid == read_before, "alone: words_valid follows read_enable");
    end
    check(reads_seen == 20 && count == 19, $sformatf("alone: reads exactly three cycles apart (%0d)", reads_seen));
    alone_available = 8'hFE;
    step(2);
    repeat (10) begin
      check(!alone_read, "alone: no read while a column is empty");
      step();
    end
    alone_available = '0;

    // Each cause of a restart
    for (int s = 0; s < SECTIONS; s++) begin
      alone_overflow[s] = 1'b1;
      step();
      alone_overflow[s] = 1'b0;
      check(alone_lost && alone_clear && !alone_aligned, $sformatf("alone: overflow of column %0d restarts", s));
      step();
      check(!alone_lost && !alone_clear, "alone: restart events last one cycle");
      alone_acquire();
      alone_lock[s] = 1'b0;
      step();
      alone_lock[s] = 1'b1;
      check(alone_lost && !alone_aligned, $sformatf("alone: lock loss of section %0d restarts", s));
      step();
      alone_acquire();
    end
    alone_rx_enable = 1'b0;
    step();
    check(alone_lost && !alone_aligned, "alone: RX_ENABLE low restarts");
    step(4);
    check(alone_clear && !alone_lost, "alone: records held clear while RX_ENABLE is low");
    alone_rx_enable = 1'b1;
    step();
    alone_acquire();

    // Frame starts that disagree restart after the read
    alone_read_words(alone_words(8'hEF, '1, '0, '0, '0), decided);
    check(!decided && !alone_aligned, "alone: disagreeing frame starts restart without a decision");
    alone_acquire();
    alone_read_words(alone_words(8'h00, '1, '1, '1, '1), decided);
    check(!decided && alone_aligned, "alone: words without frame starts make no decision");

    // Calendar decision from the lowest-numbered good section
    expected_calendar = alone_calendar;
    expected_request  = 1'b0;
    expected_ack      = 1'b0;
    for (int n = 0; n < 64; n++) begin
      logic [7:0] good;
      logic [7:0] calendar;
      logic [7:0] request;
      logic [7:0] ack;
      good     = (n % 8 == 5) ? 8'h00 : 8'($urandom) & 8'($urandom);
      calendar = 8'($urandom);
      request  = 8'($urandom);
      ack      = 8'($urandom);
      for (int s = SECTIONS - 1; s >= 0; s--) begin
        if (good[s]) begin
          expected_calendar = calendar[s];
          expected_request  = request[s];
          expected_ack      = ack[s];
        end
      end
      alone_read_words(alone_words('1, good, calendar, request, ack), decided);
      check(decided && alone_calendar == expected_calendar && alone_frame_calendar == expected_calendar
            && alone_request == expected_request && alone_ack == expected_ack,
            $sformatf("alone: decision for good sections %b", good));
    end
    alone_overflow[0] = 1'b1;
    step();
    alone_overflow[0] = 1'b0;
    step();
    check(!alone_request && !alone_ack && alone_calendar == expected_calendar,
          "alone: restart clears request and acknowledge and keeps the calendar");

    // A restart in the cycle before a frame-start read still lets it decide
    // C, and clears CR and CA
    alone_acquire();
    alone_data = alone_words('1, '1, expected_calendar ? 8'h00 : 8'hFF, '1, '1);
    alone_available = '1;
    while (!alone_read) step();
    alone_available = '0;
    alone_overflow[7] = 1'b1;
    step();
    alone_overflow[7] = 1'b0;
    step();
    check(alone_decided && alone_calendar == !expected_calendar && !alone_request && !alone_ack,
          "alone: decision of C after the restart, request and acknowledge cleared");
    step(2);
    alone_acquire();

    // Restarts of each cause around a frame-start read
    for (int cause = CAUSE_LOCK; cause <= CAUSE_ENABLE; cause++) begin
      for (int offset = -2; offset <= 1; offset++) alone_window(cause, offset);
    end

    // A disagreeing read restarts in the cycle after its read cycle, which
    // is the read_next cycle of the next read, so no read follows it
    expected_calendar = alone_calendar;
    alone_data = alone_words(8'hFB, '1, expected_calendar ? 8'h00 : 8'hFF, '1, '1);
    alone_available = '1;
    while (!alone_read) step();
    step(2);
    alone_data = alone_words('1, '1, expected_calendar ? 8'h00 : 8'hFF, '1, '1);
    count = 0;
    repeat (6) begin
      step();
      count += alone_read;
    end
    alone_available = '0;
    check(count == 0 && alone_calendar == expected_calendar && !alone_aligned,
          "alone: no read after a disagreeing read");
    step(2);

    // Skew alarm on the second expiry in a column, only with all sections locked
    alone_valid = 8'h7F;
    step(2);
    count = 0;
    for (int n = 0; n < 3; n++) begin
      for (int s = 0; s < SECTIONS; s++) begin
        alone_age[8*s +: 8] = 8'(START_EXPIRY);
        step();
        count += alone_alarm;
        alone_age[8*s +: 8] = 8'd0;
        step();
      end
    end
    check(count == 16, $sformatf("alone: alarm from the second expiry on (%0d)", count));
    alone_lock[4] = 1'b0;
    alone_age[8*3 +: 8] = 8'(START_EXPIRY);
    step();
    check(!alone_alarm, "alone: no alarm with a section unlocked");
    alone_age[8*3 +: 8] = 8'd0;
    step();
    alone_lock[4] = 1'b1;
    alone_rx_enable = 1'b0;
    step(2);
    alone_rx_enable = 1'b1;
    step(2);
    alone_age[8*3 +: 8] = 8'(START_EXPIRY);
    step();
    check(!alone_alarm, "alone: first expiry after a clear raises no alarm");
    alone_age[8*3 +: 8] = 8'd0;
    step();
    alone_age[8*3 +: 8] = 8'(START_EXPIRY);
    step();
    check(alone_alarm, "alone: second expiry after a clear raises the alarm");
    alone_age[8*3 +: 8] = 8'd0;
    step();
    alone_rx_enable = 1'b0;
    alone_valid = '0;
  endtask

  initial begin
    int count;
    int frames_before;

    for (int i = 0; i < 13; i++) begin
      map_a[32*i +: 32] = $urandom;
      map_b[32*i +: 32] = $urandom;
    end
    map_a[399:384] = 16'($urandom);
    map_b[399:384] = 16'($urandom);
    fill_tables();
    for (int s = 0; s < SECTIONS; s++) begin
      lock_request[s] = 1'b0;
      locked[s]   = 1'b0;
      stalled[s]  = 1'b0;
      slip[s]     = 1'b0;
      rxb_data[s] = '0;
    end
    step(4);
    rst_n = 1'b1;
    step(2);
    directed_alone();

    // Alignment with 211 cycles of skew, sections locking in another order
    delays = '{0, 37, 120, 5, 211, 90, 64, 150};
    locks  = '{700, 10, 300, 0, 0, 900, 40, 500};
    restart();
    check(!aligned, "not aligned before every section holds a record");
    wait_aligned(2000, "aligned with 211 cycles of skew");
    check(skew == 9'(expected_skew) && expected_skew == 211, $sformatf("skew %0d measured as %0d", expected_skew, skew));
    check(alarms == 0, "no skew alarm within the limit");

    // Steady flow over several frames
    count = beats;
    frames_before = decisions;
    step(6 * 542);
    check(beats - count >= 5 * ENTRIES, "full rate while aligned");
    check(decisions - frames_before >= 5, "one decision per frame");
    check(beats_unaligned == 0 && beats_disagreeing == 0, "clean beats while aligned");

    // Lock loss of one section
    lock_request[2] = 1'b0;
    step(3);
    check(losses == 1 && !aligned, "lock loss restarts alignment");
    step(100);
    lock_request[2] = 1'b1;
    wait_aligned(2000, "realigned after lock loss");
    check(skew == 9'(expected_skew), "skew after realignment");
    step(3 * 542);

    // RX_ENABLE off and on
    rx_enable = 1'b0;
    step(2);
    check(losses == 2 && !aligned, "RX_ENABLE low restarts alignment");
    step(50);
    check(!aligned && !read_enable, "idle while RX_ENABLE is low");
    rx_enable = 1'b1;
    wait_aligned(2000, "realigned after RX_ENABLE");
    step(2 * 542);

    // RX_ENABLE rising while every section holds a fresh frame start
    // Section 4 has the largest delay, so its frame start is the last one.
    rx_enable = 1'b0;
    step(2);
    count = start_written[4];
    while (start_written[4] == count) step();
    step(5);
    rx_enable = 1'b1;
    step(100);
    check(!aligned, "records taken while RX_ENABLE was low are not used");
    wait_aligned(2000, "realigned after RX_ENABLE rose inside a frame");
    check(skew == 9'(expected_skew), "skew after RX_ENABLE rose inside a frame");
    step(2 * 542);

    // One section slips by a word, so frame starts disagree
    count = beats_disagreeing;
    slip[3] = 1'b1;
    tolerate_disagreement = 1000;
    while (losses == 3) step();
    step(4);
    tolerate_disagreement = 0;
    check(beats_disagreeing - count == 3, $sformatf("only the disagreeing read reaches the port (%0d beats)", beats_disagreeing - count));
    wait_aligned(2000, "realigned after a slip");
    check(skew == 9'(expected_skew), "skew after a slip");
    step(2 * 542);

    // One section stops writing, so the others overflow
    stalled[5] = 1'b1;
    count = 0;
    while (losses == 4 && count < 600) begin
      step();
      count++;
    end
    check(losses == 5 && !aligned, "overflow restarts alignment");
    step(542);
    check(!aligned, "no alignment while one column is silent");
    stalled[5] = 1'b0;
    wait_aligned(2000, "realigned after overflow");
    step(2 * 542);

    // Core reset in the middle of traffic
    rst_n = 1'b0;
    step(3);
    check(!aligned && !rtr_rxd_valid, "reset clears alignment and output");
    rst_n = 1'b1;
    expect_next = 1'b0;
    decided_calendar = 1'b0;
    decided_request = 1'b0;
    decided_ack = 1'b0;
    wait_aligned(2000, "realigned after core reset");
    step(2 * 542);

    // Skew beyond the record expiry
    check(alarms == 0, "no skew alarm in any realignment within the limit");
    alarms = 0;
    delays = '{0, 30, 60, 90, 120, 150, 180, 260};
    locks  = '{0, 0, 0, 0, 0, 0, 0, 0};
    restart();
    step(6 * 542);
    check(!aligned, "no alignment with 260 cycles of skew");
    check(alarms >= 5, $sformatf("skew alarm raised every frame (%0d)", alarms));

    // No alarm while a section is unlocked
    lock_request[0] = 1'b0;
    step(2);
    alarms = 0;
    step(3 * 542);
    check(alarms == 0, "no skew alarm while a section is unlocked");

    // Skew just inside the limit
    delays = '{223, 0, 100, 100, 100, 100, 100, 100};
    locks  = '{0, 0, 0, 0, 0, 0, 0, 0};
    restart();
    wait_aligned(2000, "aligned with 223 cycles of skew");
    check(skew == 9'(223), "skew of 223 measured");
    step(2 * 542);

    $display("%0d reads, %0d beats, %0d decisions, %0d alarms", reads, beats, decisions, alarms);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_rx_align_tb failed");
    $finish;
  end

  initial begin
    #200_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_rx_align_tb watchdog");
  end

endmodule
