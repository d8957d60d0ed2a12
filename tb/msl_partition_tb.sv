// ============================================================================
// msl_partition_tb.sv : self-checking testbench of one section partition
// ============================================================================
module msl_partition_tb;
  import msl_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk     = 1'b0;
  logic         core_rst_n   = 1'b0;
  logic         tx_clk       = 1'b0;
  logic         tx_rst_n     = 1'b0;
  logic         rx_clk       = 1'b0;
  logic         rx_rst_n     = 1'b0;
  // Held high, so that a scan path leaking into a lane clock root stops
  // that clock at once
  logic         scan_clk     = 1'b1;
  logic [2:0]   scan_out;

  logic [65:0]  lane_tx_data;
  logic [65:0]  lane_rx_data = ERROR_BLOCK;
  logic         txb_req;
  logic         txb_valid    = 1'b0;
  logic [255:0] txb_data     = 256'h0;
  logic         rxb_wr;
  logic [255:0] rxb_data;

  logic [15:0]  oh_tx_mgmt   = 16'h0;
  logic         oh_rx_update;
  logic [7:0]   oh_rx_group;
  logic [7:0]   oh_rx_phy;
  logic [15:0]  oh_rx_mgmt;
  logic [9:0]   ctl_spacing  = 10'(SPACING_LOWEST);
  logic [7:0]   ctl_group    = 8'h0;
  logic [7:0]   ctl_phy      = 8'h0;
  logic         ctl_tx_flush = 1'b0;

  logic         sts_tx_ready;
  logic         sts_tx_underflow;
  logic         sts_rx_lock;
  logic         sts_rx_crc_error;
  logic         sts_rx_oh_missing;
  logic         sts_rx_sync_error;

  msl_section dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .scan_clk          (scan_clk),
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
    .oh_tx_mgmt        (oh_tx_mgmt),
    .oh_rx_update      (oh_rx_update),
    .oh_rx_group       (oh_rx_group),
    .oh_rx_phy         (oh_rx_phy),
    .oh_rx_mgmt        (oh_rx_mgmt),
    .ctl_spacing       (ctl_spacing),
    .ctl_group         (ctl_group),
    .ctl_phy           (ctl_phy),
    .ctl_tx_flush      (ctl_tx_flush),
    .sts_tx_ready      (sts_tx_ready),
    .sts_tx_underflow  (sts_tx_underflow),
    .sts_rx_lock       (sts_rx_lock),
    .sts_rx_crc_error  (sts_rx_crc_error),
    .sts_rx_oh_missing (sts_rx_oh_missing),
    .sts_rx_sync_error (sts_rx_sync_error)
  );

  // ==========================================================================
  // Run settings and bench state
  // ==========================================================================
  // Entry fields
  localparam int  ENTRY_CONTROL     = 64;
  localparam int  ENTRY_TAG         = 65;
  localparam int  TAG_START         = 4;
  localparam int  TAG_CALENDAR      = 5;
  localparam int  TAG_USED          = 6;
  localparam int  TAG_GOOD          = 6;
  localparam int  TAG_REQUEST       = 7;
  localparam int  TAG_ACKNOWLEDGE   = 8;
  localparam int  TAG_BAD_SYNC      = 9;

  localparam int  LINE              = 1024;
  localparam int  PRINT_LIMIT       = 30;
  localparam int  CORE_RESET_CYCLES = 48;
  localparam int  LANE_RESET_CYCLES = 16;
  localparam int  START_FILL_WORDS  = 8;
  localparam int  UPDATE_LATENCY    = 8;
  localparam real LANE_PERIOD_PS    = 1280.0;

  string       test_name      = "loopback";
  int unsigned seed           = 1;
  real         period_ns      = 0.853333;
  real         core_period_ps = 2560.0 / 3.0;
  real         rx_phase_ps    = 640.0;
  longint      watchdog_ns    = 60000;
  msl_random   random;

  int          errors         = 0;
  bit          clocks_on      = 1'b0;
  bit          finishing      = 1'b0;
  longint      cycle          = 0;
  int          frame_entries  = 10 * SPACING_LOWEST;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Core edges fall on the whole picosecond nearest to n half periods, so a
  // period of 2560/3 ps stays exactly 2:3 with the 1280 ps lane clocks.
  initial begin : core_clock
    longint edge_ps;
    longint next_ps;
    longint count;
    wait (clocks_on);
    edge_ps = 0;
    count   = 0;
    forever begin
      count++;
      next_ps = longint'(real'(count) * core_period_ps / 2.0 + 0.5);
      #(real'(next_ps - edge_ps) / 1000.0);
      edge_ps  = next_ps;
      core_clk = !core_clk;
    end
  end

  always @(posedge core_clk) cycle = cycle + 1;

  initial begin : transmit_clock
    wait (clocks_on);
    forever #(LANE_PERIOD_PS / 2000.0) tx_clk = !tx_clk;
  end

  // Receive clock, delayed
  initial begin : receive_clock
    wait (clocks_on);
    #(rx_phase_ps / 1000.0);
    forever #(LANE_PERIOD_PS / 2000.0) rx_clk = !rx_clk;
  end

  // Core reset edges
  // The receive framer and packer enter a core reset one cycle after the
  // rest of the core domain, so outputs are judged from the second edge.
  int core_reset_edges = 0;
  bit reset_acted      = 1'b0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 2) reset_acted = 1'b1;
  end

  // ==========================================================================
  // Path buffer column
  // ==========================================================================
  // Supplied entries and frame starts
  logic [84:0]  sent_entry  [$];
  longint       start_entry [logic [64:0]];
  logic [255:0] supply      [$];
  longint       read_due    [$];
  bit           supplying   = 1'b0;
  bit           filled      = 1'b0;
  int           frame_entry = 0;
  logic [2:0]   frame_bits  = 3'b000;

  function automatic logic [84:0] new_entry();
    logic [84:0] value;
    if (frame_entry == 0) frame_bits = 3'(random.next());
    value = 85'h0;
    value[63:0]          = {random.next(), random.next()};
    value[ENTRY_CONTROL] = random.chance(25);
    // A control entry never poses as an overhead candidate
    if (value[ENTRY_CONTROL] && value[11:0] == {O_CODE, TYPE_OVERHEAD}) value[0] = !value[0];
    value[ENTRY_TAG +: 4]              = 4'(frame_entry % 10);
    value[ENTRY_TAG + TAG_START]       = frame_entry == 0;
    value[ENTRY_TAG + TAG_CALENDAR]    = frame_bits[0];
    value[ENTRY_TAG + TAG_USED]        = frame_entry == 0 || random.range(0, 7) != 0;
    value[ENTRY_TAG + TAG_REQUEST]     = frame_bits[1];
    value[ENTRY_TAG + TAG_ACKNOWLEDGE] = frame_bits[2];
    frame_entry = (frame_entry + 1) % frame_entries;
    return value;
  endfunction

  task automatic add_word();
    logic [84:0] entries [3];
    for (int j = 0; j < 3; j++) begin
      entries[j] = new_entry();
      if (entries[j][ENTRY_TAG + TAG_START])
        start_entry[entries[j][64:0]] = longint'(sent_entry.size());
      sent_entry.push_back(entries[j]);
    end
    supply.push_back({1'b0, entries[2], entries[1], entries[0]});
  endtask

  // Reads return two cycles after the request, or three when a write takes
  // the port, and wait for the start fill after a reset or flush.
  always @(negedge core_clk) begin
    txb_valid = 1'b0;
    if (!core_rst_n || ctl_tx_flush) begin
      read_due.delete();
      filled = 1'b0;
    end else begin
      if (txb_req) read_due.push_back(cycle + 2 + longint'(random.chance(25)));
      if (read_due.size() > 2) fail($sformatf("%0d words requested and not yet read", read_due.size()));
      if (supplying && supply.size() < START_FILL_WORDS) add_word();
      if (supply.size() >= START_FILL_WORDS) filled = 1'b1;
      if (filled && read_due.size() > 0 && supply.size() > 0 && cycle >= read_due[0]) begin
        void'(read_due.pop_front());
        txb_valid = 1'b1;
        txb_data  = supply.pop_front();
      end
    end
  end

  // ==========================================================================
  // Transmit lane
  // ==========================================================================
  logic [65:0] line_block [LINE];
  byte         line_kind  [LINE];
  longint      line_entry [LINE];
  longint      tx_count         = 0;
  longint      rx_count         = 0;
  int          loop_blocks      = 3;

  bit          lane_strict      = 1'b0;
  longint      lane_next        = 0;
  bit          lane_oh_sent     = 1'b0;
  longint      lane_checked     = 0;
  logic [15:0] mgmt_before      = 16'h0;
  bit          lane_judged      = 1'b0;
  real         lane_reset_from  = 0.0;
  int          lane_reset_rises = 0;

  initial for (int n = 0; n < LINE; n++) begin
    line_block[n] = ERROR_BLOCK;
    line_kind[n]  = KIND_NONE;
    line_entry[n] = -1;
  end

  // Next block of the supplied stream
  task automatic lane_block(output byte kind, output longint number);
    logic [84:0] entry;
    logic [65:0] expected;
    overhead_t   sent;
    kind   = KIND_NONE;
    number = -1;
    if (lane_next >= longint'(sent_entry.size())) begin
      fail($sformatf("lane sends %h with no entry supplied", lane_tx_data));
      lane_strict = 1'b0;
      return;
    end
    entry  = sent_entry[lane_next];
    number = lane_next;
    if (entry[ENTRY_TAG + TAG_START] && !lane_oh_sent) begin
      kind         = KIND_OVERHEAD;
      lane_oh_sent = 1'b1;
      sent.c       = entry[ENTRY_TAG + TAG_CALENDAR];
      sent.cr      = entry[ENTRY_TAG + TAG_REQUEST];
      sent.ca      = entry[ENTRY_TAG + TAG_ACKNOWLEDGE];
      sent.group   = ctl_group;
      sent.phy     = ctl_phy;
      // An overhead built just after oh_tx_mgmt changes may carry the old value
      sent.mgmt    = lane_tx_data[47:32] == mgmt_before ? mgmt_before : oh_tx_mgmt;
      expected     = overhead_block(sent);
    end else begin
      kind         = KIND_DATA;
      lane_oh_sent = 1'b0;
      lane_next++;
      expected     = entry[ENTRY_TAG + TAG_USED]
                     ? {entry[ENTRY_CONTROL] ? SYNC_CONTROL : SYNC_DATA, entry[63:0]} : PAD_BLOCK;
    end
    if (lane_tx_data !== expected) begin
      fail($sformatf("lane sends %h for entry %0d, expected %s %h", lane_tx_data, number,
                     kind == KIND_OVERHEAD ? "overhead" : "block", expected));
      lane_strict = 1'b0;
    end
    lane_checked++;
  endtask

  // Both resets reach the lane side asynchronously, so it sends the error
  // block from the first tx_clk rising edge after either is asserted
  always @(core_rst_n, tx_rst_n) begin
    if (core_rst_n && tx_rst_n) begin
      lane_reset_from  = -1.0;
      lane_reset_rises = 0;
    end else if (lane_reset_from < 0.0) begin
      lane_reset_from = $realtime;
    end
  end

  always @(posedge tx_clk) begin
    if (lane_reset_from >= 0.0 && $realtime > lane_reset_from) lane_reset_rises++;
  end

  always @(negedge tx_clk) begin
    byte    kind;
    longint number;
    kind   = KIND_NONE;
    number = -1;
    if (lane_judged && lane_reset_rises > 0) begin
      if (lane_tx_data !== ERROR_BLOCK) fail($sformatf("lane sends %h in reset", lane_tx_data));
    end else if (lane_strict && lane_tx_data !== ERROR_BLOCK) begin
      lane_block(kind, number);
    end
    line_block[tx_count % LINE] = lane_tx_data;
    line_kind[tx_count % LINE]  = kind;
    line_entry[tx_count % LINE] = number;
    tx_count++;
  end

  // ==========================================================================
  // Loopback with faults
  // ==========================================================================
  int          crc_faults        = 0;
  int          missing_faults    = 0;
  int          sync_faults       = 0;
  int          crc_expected      = 0;
  int          missing_expected  = 0;
  int          sync_expected     = 0;
  bit          oh_fault   [longint];
  logic        sync_fault [longint];
  int          missing_variant   = 0;

  overhead_t   last_good;
  longint      last_good_cycle   = -1000;
  int          good_since_search = 0;
  bit          tracking          = 1'b0;

  initial last_good = '0;

  // Overhead made a non-candidate
  function automatic logic [65:0] missing_fault(input logic [65:0] block);
    int flipped;
    missing_variant = (missing_variant + 1) % 4;
    flipped = missing_variant == 2 ? random.range(0, 7) : random.range(8, 11);
    case (missing_variant)
      0:       block[65:64] = SYNC_DATA;
      1:       block[65:64] = 2'b11;
      default: block[flipped] = !block[flipped];
    endcase
    return block;
  endfunction

  always @(negedge rx_clk) begin
    logic [65:0] block;
    byte         kind;
    longint      number;
    longint      index;
    bit          armed;
    int          flipped;
    block  = ERROR_BLOCK;
    kind   = KIND_NONE;
    number = -1;
    index  = rx_count - longint'(loop_blocks);
    if (index >= 0 && index < tx_count && index > tx_count - LINE) begin
      block  = line_block[index % LINE];
      kind   = line_kind[index % LINE];
      number = line_entry[index % LINE];
    end

    // Faults while locked and followed
    armed = tracking && sts_rx_lock && number >= 0;
    if (armed && kind == KIND_OVERHEAD && crc_faults > 0) begin
      flipped        = 48 + random.range(0, 15);
      block[flipped] = !block[flipped];
      crc_faults--;
      crc_expected++;
      oh_fault[number] = 1'b1;
    end else if (armed && kind == KIND_OVERHEAD && missing_faults > 0) begin
      block = missing_fault(block);
      missing_faults--;
      missing_expected++;
      oh_fault[number] = 1'b1;
    end else if (armed && kind == KIND_DATA && sync_faults > 0 && random.chance(4)) begin
      block[65:64] = random.chance(50) ? 2'b00 : 2'b11;
      sync_faults--;
      sync_expected++;
      sync_fault[number] = block[65];
    end

    if (core_rst_n && rx_rst_n && overhead_good(block)) begin
      last_good       = overhead_fields(block);
      last_good_cycle = cycle;
      good_since_search++;
    end
    if (!core_rst_n || !rx_rst_n) good_since_search = 0;
    lane_rx_data = block;
    rx_count++;
  end

  // ==========================================================================
  // Receive port
  // ==========================================================================
  bit           disturbed     = 1'b0;
  bit           clean         = 1'b0;
  longint       rx_next       = 0;
  longint       words_checked = 0;
  longint       last_write    = -100;
  logic [255:0] rxb_last      = 256'h0;
  bit           rxb_seen      = 1'b0;
  bit           lock_last     = 1'b0;
  int           lock_falls    = 0;

  // Entry that the far end should deliver for a supplied one
  function automatic logic [84:0] expected_entry(input longint number);
    logic [84:0] sent;
    logic [19:0] tag;
    logic        control;
    logic [63:0] payload;
    sent     = sent_entry[number];
    tag      = 20'h0;
    tag[3:0] = sent[ENTRY_TAG +: 4];
    tag[TAG_START] = sent[ENTRY_TAG + TAG_START];
    if (sent[ENTRY_TAG + TAG_START] && !oh_fault.exists(number)) begin
      tag[TAG_CALENDAR]    = sent[ENTRY_TAG + TAG_CALENDAR];
      tag[TAG_GOOD]        = 1'b1;
      tag[TAG_REQUEST]     = sent[ENTRY_TAG + TAG_REQUEST];
      tag[TAG_ACKNOWLEDGE] = sent[ENTRY_TAG + TAG_ACKNOWLEDGE];
    end
    control = sent[ENTRY_TAG + TAG_USED] ? sent[ENTRY_CONTROL] : PAD_BLOCK[65];
    payload = sent[ENTRY_TAG + TAG_USED] ? sent[63:0] : PAD_BLOCK[63:0];
    if (sync_fault.exists(number)) begin
      tag[TAG_BAD_SYNC] = 1'b1;
      control           = sync_fault[number];
    end
    return {tag, control, payload};
  endfunction

  // Tag rules that hold for every word, whatever the stream
  task automatic check_tags(input logic [255:0] word);
    logic [19:0] tag;
    logic [3:0]  slot;
    if (word[255]) fail("rxb_data bit 255 is not zero");
    for (int j = 0; j < 3; j++) begin
      tag = word[85*j + ENTRY_TAG +: 20];
      if (tag[19:10] != 10'h0)
        fail($sformatf("entry %0d has unused tag bits set (tag %h)", j, tag));
      if (tag[3:0] > 4'd9)
        fail($sformatf("entry %0d has slot %0d", j, tag[3:0]));
      if (j > 0 && tag[3:0] != (slot == 4'd9 ? 4'd0 : slot + 4'd1))
        fail($sformatf("entry %0d has slot %0d after slot %0d", j, tag[3:0], slot));
      slot = tag[3:0];
      if (j > 0 && tag[TAG_START])
        fail($sformatf("frame start in entry %0d", j));
      if (tag[TAG_START] && tag[3:0] != 4'd0)
        fail($sformatf("frame start at slot %0d", tag[3:0]));
      if (!tag[TAG_START] && tag[TAG_REQUEST])
        fail($sformatf("entry %0d is not a frame start and has the request bit set (tag %h)", j, tag));
      if (!tag[TAG_START] && (tag[TAG_CALENDAR] || tag[TAG_GOOD] || tag[TAG_ACKNOWLEDGE]))
        fail($sformatf("entry %0d is not a frame start and has calendar, good or acknowledge set (tag %h)", j, tag));
      if (tag[TAG_START] && !tag[TAG_GOOD] && (tag[TAG_CALENDAR] || tag[TAG_REQUEST] || tag[TAG_ACKNOWLEDGE]))
        fail($sformatf("frame start after a bad overhead carries C, CR or CA (tag %h)", tag));
    end
  endtask

  task automatic compare_word();
    logic [84:0] expected;
    logic [84:0] found;
    if (rx_next + 2 >= longint'(sent_entry.size())) begin
      fail($sformatf("word past the last entry supplied (%0d)", rx_next));
      tracking = 1'b0;
      return;
    end
    for (int j = 0; j < 3; j++) begin
      expected = expected_entry(rx_next + j);
      found    = rxb_data[85*j +: 85];
      if (found !== expected)
        fail($sformatf("entry %0d (number %0d): tag %h control %b payload %h, expected tag %h control %b payload %h",
                       j, rx_next + j, found[84:65], found[64], found[63:0], expected[84:65], expected[64], expected[63:0]));
    end
    rx_next += 3;
    words_checked++;
  endtask

  // After a disturbance and the loss of lock that follows it, the first
  // word is looked up by its frame start, and every later word must follow
  // it in order. The packer can load a word as it enters a reset with
  // rxb_wr already low, so rxb_data is held to its word only out of reset.
  always @(negedge core_clk) begin
    if (reset_acted && !finishing) begin
      if (rxb_wr) begin
        if (cycle - last_write < 3) fail($sformatf("rxb_wr %0d cycles after the previous word", cycle - last_write));
        last_write = cycle;
        if (!sts_rx_lock && !lock_last) fail("rxb_wr without sts_rx_lock");
        check_tags(rxb_data);
        if (tracking) begin
          compare_word();
        end else if (!disturbed) begin
          if (!rxb_data[ENTRY_TAG + TAG_START]) begin
            fail("first word after lock does not begin with a frame start");
          end else if (!start_entry.exists(rxb_data[64:0])) begin
            fail($sformatf("first word after lock matches no frame start supplied (%h)", rxb_data[64:0]));
          end else begin
            tracking = 1'b1;
            rx_next  = start_entry[rxb_data[64:0]];
            compare_word();
          end
        end
      end else if (rxb_seen && rxb_data !== rxb_last && core_rst_n && rx_rst_n) begin
        fail("rxb_data changed without rxb_wr");
      end
      rxb_last = rxb_data;
      rxb_seen = 1'b1;
    end
    if (reset_acted && core_rst_n && lock_last && !sts_rx_lock) begin
      lock_falls++;
      good_since_search = 0;
    end
    lock_last = sts_rx_lock;
    if (!sts_rx_lock) begin
      tracking  = 1'b0;
      disturbed = 1'b0;
    end
  end

  // ==========================================================================
  // Received fields, events and ports in reset
  // ==========================================================================
  // From a core reset until the first good overhead the fields read their
  // reset value, and afterwards they change only with oh_rx_update. They
  // may take the reset value at the first edge of a core reset.
  logic [31:0] fields;
  logic [31:0] fields_last     = 32'h0;
  bit          fields_cleared  = 1'b0;
  int          updates         = 0;
  int          crc_seen        = 0;
  int          missing_seen    = 0;
  int          sync_seen       = 0;
  int          underflows      = 0;

  assign fields = {oh_rx_mgmt, oh_rx_phy, oh_rx_group};

  always @(negedge core_clk) begin
    if (core_reset_edges >= 2) begin
      fields_cleared = 1'b1;
      if (fields !== 32'h0)
        fail($sformatf("in core reset oh_rx_group %h, oh_rx_phy %h, oh_rx_mgmt %h, not 0", oh_rx_group, oh_rx_phy, oh_rx_mgmt));
      if (txb_req !== 1'b0 || rxb_wr !== 1'b0 || oh_rx_update !== 1'b0)
        fail($sformatf("in core reset txb_req %b, rxb_wr %b, oh_rx_update %b", txb_req, rxb_wr, oh_rx_update));
      if ({sts_tx_ready, sts_tx_underflow, sts_rx_lock, sts_rx_crc_error, sts_rx_oh_missing, sts_rx_sync_error} !== 6'h0)
        fail("status outputs not 0 in core reset");
    end else if (reset_acted && !finishing) begin
      if (oh_rx_update) begin
        updates++;
        fields_cleared = 1'b0;
        if (good_since_search < 2)
          fail("oh_rx_update before the second good overhead since the search began");
        if (cycle - last_good_cycle > UPDATE_LATENCY)
          fail($sformatf("oh_rx_update %0d cycles after the last good overhead", cycle - last_good_cycle));
        if (fields !== {last_good.mgmt, last_good.phy, last_good.group})
          fail($sformatf("oh_rx_update with group %h, PHY %h, management %h, expected %h, %h, %h", oh_rx_group,
                         oh_rx_phy, oh_rx_mgmt, last_good.group, last_good.phy, last_good.mgmt));
      end else if (fields_cleared && fields !== 32'h0) begin
        fail($sformatf("before the first good overhead oh_rx_group %h, oh_rx_phy %h, oh_rx_mgmt %h, not 0",
                       oh_rx_group, oh_rx_phy, oh_rx_mgmt));
      end else if (fields !== fields_last && core_reset_edges == 0) begin
        fail($sformatf("received fields changed from %h to %h without oh_rx_update", fields_last, fields));
      end
      if (sts_rx_crc_error) crc_seen++;
      if (sts_rx_oh_missing) missing_seen++;
      if (sts_rx_sync_error) sync_seen++;
      if (sts_tx_underflow) underflows++;
      if (clean && (sts_rx_crc_error || sts_rx_oh_missing || sts_rx_sync_error || sts_tx_underflow))
        fail("receive event or underflow in clean traffic");
    end
    if (scan_out !== 3'b000) fail("scan outputs not tied low");
    fields_last = fields;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic disturb(input bit lane_broken);
    tracking  = 1'b0;
    disturbed = 1'b1;
    clean     = 1'b0;
    if (lane_broken) lane_strict = 1'b0;
  endtask

  task automatic settings(input int spacing);
    ctl_spacing   = 10'(spacing);
    frame_entries = 10 * spacing;
    ctl_group     = 8'(random.range(1, 255));
    ctl_phy       = 8'(random.range(1, 255));
    oh_tx_mgmt    = 16'(random.range(1, 65535));
    mgmt_before   = oh_tx_mgmt;
    rx_phase_ps   = real'(random.range(1, 1279));
    loop_blocks   = random.range(2, 6);
  endtask

  task automatic new_management();
    mgmt_before = oh_tx_mgmt;
    oh_tx_mgmt  = 16'(random.range(1, 65535));
  endtask

  // Power-up reset
  task automatic power_up();
    clocks_on = 1'b1;
    wait_core(CORE_RESET_CYCLES);
    core_rst_n  = 1'b1;
    tx_rst_n    = 1'b1;
    rx_rst_n    = 1'b1;
    lane_judged = 1'b1;
    wait_core(10);
    if (!sts_tx_ready) fail("sts_tx_ready low after reset");
    if (lane_tx_data !== ERROR_BLOCK) fail("lane not sending the error block before data");
    if (underflows != 0) fail("underflow before data");
  endtask

  task automatic start_transmit();
    wait (sts_tx_ready);
    @(negedge core_clk);
    frame_entry  = 0;
    lane_next    = longint'(sent_entry.size());
    lane_oh_sent = 1'b0;
    lane_strict  = 1'b1;
    supplying    = 1'b1;
  endtask

  // Stop and flush as the top does
  task automatic stop_and_flush();
    @(negedge core_clk);
    supplying = 1'b0;
    supply.delete();
    wait_core(30);
    ctl_tx_flush = 1'b1;
    wait_core(8);
    ctl_tx_flush = 1'b0;
  endtask

  task automatic run_clean(input int cycles);
    longint words_before;
    longint lane_before;
    wait (tracking);
    wait_core(2 * (frame_entries + 1));
    clean        = 1'b1;
    words_before = words_checked;
    lane_before  = lane_checked;
    wait_core(cycles);
    if (words_checked - words_before < longint'(cycles / 5))
      fail($sformatf("%0d receive words in %0d clean cycles", words_checked - words_before, cycles));
    if (lane_checked - lane_before < longint'(cycles / 2))
      fail($sformatf("%0d lane blocks in %0d clean cycles", lane_checked - lane_before, cycles));
    if (!sts_rx_lock || !sts_tx_ready) fail("lock or ready lost in clean traffic");
    clean = 1'b0;
  endtask

  task automatic expect_events(input string what);
    if (crc_seen != crc_expected || missing_seen != missing_expected || sync_seen != sync_expected)
      fail($sformatf("%s: %0d CRC errors, %0d missing overheads, %0d sync errors; expected %0d, %0d, %0d", what,
                     crc_seen, missing_seen, sync_seen, crc_expected, missing_expected, sync_expected));
  endtask

  // ==========================================================================
  // loopback
  // ==========================================================================
  // Steady traffic with new management values, then a path buffer that
  // runs dry, a flush and a restart.
  task automatic run_loopback();
    watchdog_ns = 40000;
    settings(SPACING_LOWEST);
    power_up();

    start_transmit();
    run_clean(2000);
    new_management();
    run_clean(1500);

    // Path buffer runs dry
    @(negedge core_clk);
    disturb(1'b0);
    supplying = 1'b0;
    wait_core(200);
    if (underflows != 1) fail($sformatf("%0d underflow events when the buffer ran dry, expected 1", underflows));
    stop_and_flush();
    if (sts_tx_ready) fail("sts_tx_ready high as the flush ends");
    wait_core(20);
    if (!sts_tx_ready) fail("sts_tx_ready low after the flush and drain");
    wait (!sts_rx_lock);
    start_transmit();
    run_clean(1500);
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================
  // Each reset alone in mid-traffic, then all together released in a
  // random order.
  task automatic run_resets();
    logic [31:0] kept;
    watchdog_ns = 60000;
    settings(39);
    power_up();
    start_transmit();
    run_clean(1000);

    // Transmit lane reset
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    disturb(1'b1);
    wait_core(3);
    if (sts_tx_ready) fail("sts_tx_ready high in a transmit lane reset");
    repeat (LANE_RESET_CYCLES) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    stop_and_flush();
    wait (!sts_rx_lock);
    start_transmit();
    run_clean(1000);

    // Receive lane reset, which keeps the received fields
    new_management();
    run_clean(1000);
    kept = fields;
    #(real'(random.range(0, 1279)) / 1000.0);
    rx_rst_n = 1'b0;
    disturb(1'b0);
    wait_core(3);
    if (sts_rx_lock) fail("sts_rx_lock high in a receive lane reset");
    repeat (LANE_RESET_CYCLES) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    if (fields !== kept) fail("received fields not kept through a receive lane reset");
    run_clean(1000);

    // Core reset, with a request in the first cycle after it
    new_management();
    run_clean(600);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    disturb(1'b1);
    supplying = 1'b0;
    supply.delete();
    wait_core(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (!txb_req) fail("no txb_req in the first cycle after a core reset");
    start_transmit();
    run_clean(1000);

    // Every reset together, lane resets at random phases
    for (int round = 0; round < 3; round++) begin
      new_management();
      wait_core(random.range(0, 300));
      fork
        begin #(real'(random.range(0, 1500)) / 1000.0) tx_rst_n = 1'b0; end
        begin #(real'(random.range(0, 1500)) / 1000.0) rx_rst_n = 1'b0; end
      join
      @(negedge core_clk);
      core_rst_n = 1'b0;
      disturb(1'b1);
      supplying = 1'b0;
      supply.delete();
      wait_core(CORE_RESET_CYCLES);
      fork
        begin wait_core(random.range(0, 4)); core_rst_n = 1'b1; end
        begin #(real'(random.range(0, 4000)) / 1000.0) tx_rst_n = 1'b1; end
        begin #(real'(random.range(0, 4000)) / 1000.0) rx_rst_n = 1'b1; end
      join
      wait_core(10);
      if (lane_tx_data !== ERROR_BLOCK || sts_rx_lock) fail("lane busy or lock held after every reset");
      start_transmit();
      run_clean(600);
    end
  endtask

  // ==========================================================================
  // faults
  // ==========================================================================
  // CRC errors, missing overheads and bad sync headers in lock, then three
  // overheads missing in a row, which lose the lock.
  task automatic run_faults();
    logic [31:0] kept;
    watchdog_ns = 60000;
    settings(SPACING_LOWEST + 9);
    power_up();
    start_transmit();
    run_clean(1000);

    for (int n = 0; n < 3; n++) begin
      crc_faults = 1;
      wait (crc_faults == 0);
      wait_core(2 * (frame_entries + 1));
    end
    for (int n = 0; n < 2; n++) begin
      missing_faults = 1;
      wait (missing_faults == 0);
      new_management();
      wait_core(2 * (frame_entries + 1));
    end
    sync_faults = 24;
    wait (sync_faults == 0);
    wait_core(20);
    expect_events("single faults");
    if (lock_falls != 0) fail("lock lost to single faults");
    run_clean(1000);

    // Three in a row
    kept = fields;
    missing_faults = 3;
    wait (!sts_rx_lock);
    wait_core(20);
    expect_events("three missing overheads");
    if (fields !== kept) fail("received fields not kept through a loss of lock");
    new_management();
    run_clean(1000);
  endtask

  // ==========================================================================
  // Run selection and end of run
  // ==========================================================================
  task automatic finish_run();
    finishing = 1'b1;
    $display("SUMMARY test %s seed %0d: %0d lane blocks, %0d receive words, %0d updates, %0d lock losses, %0d errors",
             test_name, seed, lane_checked, words_checked, updates, lock_falls, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_on);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "loopback";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.853333;
    if (period_ns * 1000.0 < 2560.0 / 3.0 - 0.5 || period_ns * 1000.0 > 2560.0 / 3.0 + 0.5)
      core_period_ps = period_ns * 1000.0;
    random = new(seed);

    case (test_name)
      "loopback": run_loopback();
      "resets":   run_resets();
      "faults":   run_faults();
      default:    fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
