// ============================================================================
// msl_tb_runs.svh : the bench runs, one per +test name
// ============================================================================

  // ==========================================================================
  // workload
  // ==========================================================================
  // Default spacing with lanes locked 2:3 to the core. The throughput window
  // is one frame's worth of requests and one frame of beats after alignment.
  task automatic run_workload();
    longint deadline;
    watchdog_ns = 60000;
    clocks_locked();
    for (int s = 0; s < SECTIONS; s++) delay_blocks[s] = random.range(2, 9);
    power_on();
    program_block(SPACING_RESET);
    measure_on = 1'b1;
    enable_block();
    wait_aligned(3.0, "workload");

    deadline = cycle + 2 * frame_cycles();
    while ((tx_figure == 0.0 || rx_figure == 0.0) && cycle < deadline) @(negedge core_clk);
    if (tx_figure == 0.0 || rx_figure == 0.0) fail("throughput window did not close");
    $display("FIGURE tx_blocks_per_cycle %.4f", tx_figure);
    $display("FIGURE rx_blocks_per_cycle %.4f", rx_figure);

    expect_flowing("workload");
    expect_running();
    expect_skew(6);
    expect_events(13'h0);
    expect_crc_counts();
    expect_received_overhead();
    expect_switch_state(1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // skew
  // ==========================================================================
  // Lanes delayed in a random order across the spread; the receive resets
  // are released in the reverse order, latest lane first.
  task automatic spread_lanes(input int order [SECTIONS], input real spread_ns);
    for (int position = 0; position < SECTIONS; position++)
      set_lane_delay(order[position], 2500.0 + real'(position) * spread_ns * 1000.0 / 7.0);
  endtask

  // Newest frame start whose overhead reached receive lane s
  function automatic int unsigned newest_overhead(input int s);
    int unsigned frame;
    for (int n = transmit.frame_starts.size() - 1; n >= 0; n--) begin
      frame = transmit.frame_starts[n];
      if (receive.oh_tag[s][frame % REQUESTS] == frame + 1) return frame;
    end
    return 0;
  endfunction

  task automatic run_skew();
    int          order [SECTIONS];
    int          aligns;
    int unsigned frame;
    longint      beats;
    logic [31:0] status;
    watchdog_ns = 40000;
    clocks_free(37.0);
    for (int s = 0; s < SECTIONS; s++) order[s] = s;
    order.shuffle();
    spread_lanes(order, 180.0);

    bring_up(SPACING_LOWEST, 1'b1);
    wait_transmit_started(2.0, "skew bring-up");
    wait_frames(1.0);
    for (int position = SECTIONS - 1; position >= 0; position--) begin
      rst_rx_n[order[position]] = 1'b1;
      wait_core(290);
    end
    wait_aligned(6.0, "180 ns of skew");
    wait_frames(2.0);
    expect_skew(6);
    expect_running();
    expect_events(13'h0);
    expect_flowing("180 ns of skew");

    // SPACING written while one frame's overhead is half way through the
    // lanes, which arrive 30 core cycles apart in the skew order. The late
    // lanes' framers take the new value one frame early, so their frame
    // starts disagree with the others' and the group restarts at once, two
    // frames before those lanes lose lock.
    clear_events();
    frame = newest_overhead(order[0]);
    while (newest_overhead(order[0]) == frame) @(negedge core_clk);
    wait_core(100);
    aligns = receive.aligns;
    receive_disturbed(1'b1);
    axi_write(ADDR_SPACING, 32'(SPACING_LOWEST + 3));
    wait_core(1100);
    expect_events(13'(1 << EV_ALIGN_LOST), 13'((1 << EV_OH_MISSING) | (1 << EV_SKEW_ALARM)));
    wait_realigned(aligns, 10.0, "after a SPACING change");
    expect_flowing("after a SPACING change");
    clear_events();

    // Written after the latest lane took an overhead and before the
    // calendar's next frame start, which leads the lanes by the path
    // buffer, every framer takes the new value at the same frame.
    frame = newest_overhead(order[SECTIONS - 1]);
    while (newest_overhead(order[SECTIONS - 1]) == frame) @(negedge core_clk);
    wait_core(10);
    axi_write(ADDR_SPACING, 32'(SPACING_LOWEST));
    wait_frames(3.0);
    expect_events(13'h0);
    expect_flowing("after a SPACING change between frames");

    // Beyond the record expiry
    rst_rx_n = 8'h00;
    receive_disturbed(1'b0);
    spread_lanes(order, 250.0);
    wait_core(40);
    rst_rx_n = 8'hFF;
    wait_frames(3.0);
    clear_events();
    beats = rx_beats;
    aligns = receive.aligns;
    wait_frames(3.0);
    if (rx_beats != beats || receive.aligns != aligns) fail("group aligned with 250 ns of skew");
    expect_events(13'(1 << EV_SKEW_ALARM));
    axi_read(ADDR_STATUS, status);
    if (status[8:0] != 9'h0FF) fail($sformatf("STATUS %h with 250 ns of skew, expected lock FF and not aligned", status));
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================
  task automatic core_reset_in_traffic(input int latency);
    logic [31:0] value;
    longint      started;
    router_latency = latency;
    wait_core(40);

    // The reset meets a beat with used slots, so the first cycle of the
    // reset shows whether client and used fall with rtr_rxd_valid
    started = cycle;
    do @(negedge core_clk);
    while (!(rtr_rxd_valid && rtr_rxd_used != 0) && cycle < started + 400);
    if (!(rtr_rxd_valid && rtr_rxd_used != 0)) fail("no receive beat with used slots to reset against");
    rst_core_n = 1'b0;
    core_reset_asserted();
    axi_read(ADDR_GROUP, value);
    if (value != 32'(regs.group)) fail($sformatf("GROUP reads %h during core reset", value));
    while (cycle < core_reset_from + CORE_RESET_CYCLES - 1) @(negedge core_clk);

    // Router beats from the cycle of release until the first request
    // answer nothing, so the block must drop them all.
    filler_first = cycle + 1;
    filler_last  = cycle + 4;
    @(negedge core_clk);
    rst_core_n = 1'b1;
    release_if_free();

    wait_core(24);
    expect_events(13'h0);
    expect_crc_counts();
    wait_transmit_started(2.0, "after core reset");
    wait_core(40);
    router_latency = base_latency;
    wait_aligned(5.0, "after core reset");
    wait_frames(1.0);
    expect_running();
    expect_switch_state(1'b0, 1'b0, 1'b0);
    expect_known(ADDR_CONTROL);
    expect_known(ADDR_GROUP);
    expect_known(ADDR_TX_MAP_A + 12'(4 * random.range(0, GROUP_SLOTS - 1)));
    expect_known(ADDR_RX_MAP_B + 12'(4 * random.range(0, GROUP_SLOTS - 1)));
    expect_events(13'h0);
    expect_flowing("after core reset");
  endtask

  task automatic run_reset_core();
    watchdog_ns = 40000;
    clocks_free(-23.0);
    for (int s = 0; s < SECTIONS; s++) delay_blocks[s] = random.range(2, 9);
    bring_up(SPACING_LOWEST);
    wait_frames(1.5);
    core_reset_in_traffic(ROUTER_LATENCY_MAX);
    wait_core(random.range(0, 600));
    core_reset_in_traffic(0);

    // A switch still completes after the receiver realigned on its own
    calendar_switch(8'h00, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // reset_lanes
  // ==========================================================================
  localparam logic [12:0] EVENTS_FROM_RESTART = 13'((1 << EV_LOCK_LOSS) | (1 << EV_OH_MISSING) |
                                                    (1 << EV_ALIGN_LOST) | (1 << EV_TX_UNDERFLOW) |
                                                    (1 << EV_SKEW_ALARM));

  task automatic run_reset_lanes();
    int     order [SECTIONS];
    int     aligns;
    longint skew_cycles;
    watchdog_ns = 60000;
    clocks_free(13.0);
    for (int s = 0; s < SECTIONS; s++) begin
      delay_blocks[s] = random.range(2, 9);
      order[s] = s;
    end
    order.shuffle();
    bring_up(SPACING_LOWEST);
    wait_frames(1.0);

    // Each transmit lane alone. Alignments are counted from the reset on.
    for (int n = 0; n < SECTIONS; n++) begin
      wait_core(random.range(0, 400));
      tx_lane_reset(order[n]);
      aligns = aligns_disturbed;
      wait_transmit_started(2.0, $sformatf("after transmit reset of lane %0d", order[n]));
      expect_lanes_together();
      if (n == 0 || n == SECTIONS - 1) begin
        wait_realigned(aligns, 9.0, $sformatf("after transmit reset of lane %0d", order[n]));
        wait_frames(1.0);
        expect_skew(6);
        skew_cycles = longint'(receive.align_spread_ns * 1000.0 / core_period_ps);
        if (skew_cycles >= 60) fail($sformatf("skew of %0d cycles after a transmit restart", skew_cycles));
        expect_flowing($sformatf("after transmit reset of lane %0d", order[n]));
      end else begin
        wait_frames(0.5);
      end
    end
    expect_events(13'h0, EVENTS_FROM_RESTART);
    clear_events();

    // Each receive lane alone: one asserted 30 blocks into a frame, the
    // others released onto an overhead
    order.shuffle();
    for (int n = 0; n < SECTIONS; n++) begin
      wait_core(random.range(0, 300));
      if (n == 0) begin
        rx_reset_after_data[order[n]] = 30;
        while (rst_rx_n[order[n]]) @(negedge core_clk);
        repeat (LANE_RESET_CYCLES) @(negedge rx_clk[order[n]]);
        rst_rx_n[order[n]] = 1'b1;
      end else begin
        rx_lane_reset_to_overhead(order[n]);
      end
      aligns = aligns_disturbed;
      wait_realigned(aligns, 5.0, $sformatf("after receive reset of lane %0d", order[n]));
      wait_frames(0.5);
      expect_flowing($sformatf("after receive reset of lane %0d", order[n]));
    end
    expect_events(13'((1 << EV_ALIGN_LOST) | (1 << EV_LOCK_LOSS)), EVENTS_FROM_RESTART);
    expect_running();
  endtask

  // ==========================================================================
  // reset_cfg_and_all
  // ==========================================================================
  // A write accepted, its response held, then the configuration reset
  task automatic cfg_reset_abandoning_write();
    longint released;
    axi_claim();
    cfg_drive_edge();
    cfg_awvalid = 1'b1;
    cfg_awaddr  = ADDR_TX_MGMT;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'h0000_A5A5;
    cfg_wstrb   = 4'hF;
    cfg_bready  = 1'b0;
    do cfg_sample_edge();
    while (!(cfg_awready && cfg_wready));
    registers_written(ADDR_TX_MGMT, 32'h0000_A5A5, 4'hF, cycle + 1);
    cfg_drive_edge();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid) cfg_sample_edge();
    cfg_drive_edge();
    rst_cfg_n = 1'b0;
    cfg_reset_asserted();
    cfg_bready = 1'b1;
    repeat (CFG_RESET_CYCLES) cfg_drive_edge();

    // A write offered in the first cycle after the reset ends, which is the
    // cycle that begins on the second cfg rising edge after release. The
    // slave raises its readies in the cycle after it sees the valids.
    rst_cfg_n = 1'b1;
    released  = cycle;
    cfg_drive_edge();
    cfg_drive_edge();
    cfg_awvalid = 1'b1;
    cfg_awaddr  = ADDR_GROUP;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'h0000_005C;
    cfg_sample_edge();
    if (!(cfg_awready && cfg_wready)) begin
      cfg_sample_edge();
      if (!(cfg_awready && cfg_wready))
        fail("write offered in the first cycle after the configuration reset not accepted in the next");
    end
    while (!(cfg_awready && cfg_wready) && cycle < released + 400) cfg_sample_edge();
    registers_written(ADDR_GROUP, 32'h0000_005C, 4'hF, cycle + 1);
    cfg_drive_edge();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid) cfg_sample_edge();
    if (cfg_bresp != RESP_OKAY) fail($sformatf("write after configuration reset answered %b", cfg_bresp));
    cfg_sample_edge();
    axi_busy = 1'b0;
  endtask

  task automatic expect_configuration_reset();
    expect_known(ADDR_CONTROL);
    expect_known(ADDR_GROUP);
    expect_known(ADDR_SPACING);
    expect_known(ADDR_IRQ_ENABLE);
    expect_known(ADDR_TX_MGMT);
    for (int s = 0; s < SECTIONS; s++) expect_known(ADDR_PHY + 12'(4 * s));
    for (int m = 0; m < 4; m++) expect_known(MAP_BASE[m] + 12'(4 * random.range(0, GROUP_SLOTS - 1)));
  endtask

  // The framers go on expecting overhead at the spacing they last used, so
  // after a configuration reset the receive lanes are reset once the
  // spacing is written again, rather than waiting out a default-length frame.
  task automatic restart_block(input string what);
    int aligns;
    aligns = receive.aligns;
    program_block(SPACING_LOWEST);
    rst_rx_n = 8'h00;
    receive_disturbed(1'b0);
    wait_core(CORE_RESET_CYCLES);
    rst_rx_n = 8'hFF;
    enable_block();
    wait_transmit_started(2.0, what);
    wait_realigned(aligns, 9.0, what);
    wait_frames(1.0);
    expect_flowing(what);
  endtask

  // Asserted at a time in the given core cycle when clock holds level
  task automatic assert_at_level(input int kind, input int s, input bit level);
    int steps;
    @(posedge core_clk);
    #0.05;
    steps = 0;
    while ((kind == 1 ? rx_clk[s] : tx_clk[s]) != level && steps < 14) begin
      #0.05;
      steps++;
    end
    if (kind == 0) begin
      rst_tx_n[s] = 1'b0;
      transmit.stopped(cycle, 12);
      events_must[EV_TX_UNDERFLOW] = 1'b1;
      receive_disturbed(1'b1);
    end else if (kind == 1) begin
      rst_rx_n[s] = 1'b0;
      receive_disturbed(1'b0);
    end else begin
      rst_core_n = 1'b0;
      core_reset_asserted();
    end
  endtask

  task automatic run_reset_cfg_and_all();
    longint reference;
    int     s;
    watchdog_ns = 60000;
    clocks_locked();
    for (int n = 0; n < SECTIONS; n++) delay_blocks[n] = random.range(2, 9);
    bring_up(SPACING_LOWEST);
    wait_frames(1.0);

    // Configuration reset alone; core status kept
    crc_faults[2] = 1;
    wait_frames(1.5);
    expect_events(13'(1 << EV_CRC_ERROR));
    cfg_reset_abandoning_write();
    expect_configuration_reset();
    wait_frames(1.0);
    expect_events(13'(1 << EV_CRC_ERROR), EVENTS_FROM_RESTART);
    expect_crc_counts();
    clear_events();
    restart_block("after configuration reset");

    // Every reset at once, at a random point of the traffic
    wait_core(random.range(0, 1200));
    all_resets();
    restart_block("after every reset at once");

    // Each reset in each of three core cycles and both lane clock levels
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 3; offset++) begin
        for (int level = 0; level < 2; level++) begin
          s = random.range(0, SECTIONS - 1);
          do @(negedge core_clk); while (cycle % 3 != 0);
          reference = cycle;
          while (cycle < reference + offset) @(negedge core_clk);
          assert_at_level(kind, s, level[0]);
          if (kind == 0) begin
            repeat (LANE_RESET_CYCLES) @(negedge tx_clk[s]);
            rst_tx_n[s] = 1'b1;
            transmit.lane_reset_ended(s);
          end else if (kind == 1) begin
            repeat (LANE_RESET_CYCLES) @(negedge rx_clk[s]);
            rst_rx_n[s] = 1'b1;
          end else begin
            wait_core(CORE_RESET_CYCLES);
            rst_core_n = 1'b1;
          end
          release_if_free();
          if (kind == 1) wait_core(40);
          else wait_transmit_started(2.0, $sformatf("reset sweep kind %0d offset %0d level %0d", kind, offset, level));
        end
      end
    end
    wait_aligned(9.0, "after the reset sweep");
    wait_frames(1.5);
    expect_flowing("after the reset sweep");
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================
  task automatic run_errors();
    int     aligns;
    longint flagged;
    watchdog_ns = 40000;
    clocks_free(-100.0);
    for (int s = 0; s < SECTIONS; s++) delay_blocks[s] = random.range(2, 9);
    bring_up(SPACING_LOWEST);
    wait_frames(1.0);
    expect_events(13'h0);

    // Overhead CRC errors keep lock
    for (int s = 0; s < SECTIONS; s++) crc_faults[s] = 1 + s % 3;
    wait_frames(4.5);
    expect_crc_counts();
    expect_events(13'(1 << EV_CRC_ERROR));
    expect_running();
    expect_flowing("CRC errors");
    for (int s = 0; s < SECTIONS; s += 2) begin
      axi_write(ADDR_CRC_COUNT + 12'(4 * s), 32'h0);
    end
    expect_crc_counts();
    clear_events();

    // Bad sync headers and lost overheads, one section at a time, so that
    // each section's own event is seen
    flagged = receive.flagged;
    for (int s = 0; s < SECTIONS; s++) begin
      sync_faults[s] = 1 + s % 3;
      wait_core(150);
      expect_events(13'(1 << EV_SYNC_ERROR));
      clear_events();
    end
    wait_core(100);
    expect_flowing("bad sync headers");
    if (receive.flagged - flagged != 15)
      fail($sformatf("%0d receive beats flagged a bad sync header, 15 were sent", receive.flagged - flagged));

    for (int s = 0; s < SECTIONS; s++) begin
      missing_faults[s] = 1;
      wait_frames(1.2);
      expect_events(13'(1 << EV_OH_MISSING));
      clear_events();
    end

    // Overhead lost twice keeps lock
    missing_faults[3] = 2;
    wait_frames(3.0);
    expect_events(13'(1 << EV_OH_MISSING));
    expect_running();
    clear_events();

    // Overhead lost three times in a row loses lock, then regains it
    aligns = receive.aligns;
    receive_disturbed(1'b0);
    missing_faults[5] = 3;
    wait_realigned(aligns, 9.0, "after three lost overheads");
    wait_frames(1.0);
    expect_events(13'((1 << EV_OH_MISSING) | (1 << EV_LOCK_LOSS) | (1 << EV_ALIGN_LOST)));
    expect_running();
    expect_flowing("after lock loss");
  endtask

  // ==========================================================================
  // switch
  // ==========================================================================
  // One switch, with the CRC of the switch frame's overhead corrupted on the
  // sections in faults.
  task automatic calendar_switch(input logic [7:0] faults, input bit twice, input bit rewrite);
    logic        from;
    longint      deadline;
    logic [31:0] value;
    map_entry_t  map [GROUP_SLOTS];

    deadline = cycle + 20 * frame_cycles();
    do begin
      axi_read(ADDR_SWITCH, value);
      wait_core(40);
    end while (value[0] && cycle < deadline);
    if (value[0]) fail("switch still pending before a new request");
    wait_frames(0.5);

    from = transmit.calendar;
    for (int s = 0; s < SECTIONS; s++) switch_faults[s] = faults[s];
    if (rewrite) router_latency = ROUTER_LATENCY_MAX;
    axi_write(ADDR_SWITCH, 32'h1);
    if (twice) axi_write(ADDR_SWITCH, 32'h1);

    while (transmit.calendar == from && cycle < deadline) @(negedge core_clk);
    if (transmit.calendar == from) begin
      fail("transmit calendar did not change");
      return;
    end

    // The old map, now inactive, rewritten while its requests are in flight
    if (rewrite) begin
      random_map(random, 20, map);
      if (map[0].client == regs.map[TX_B - int'(from)][0].client) map[0].client = map[0].client + 4'h1;
      for (int n = 0; n < GROUP_SLOTS; n++) plan_map[TX_A + int'(from)][n] = map[n];
      write_map(TX_A + int'(from));
      router_latency = base_latency;
    end

    do begin
      wait_core(40);
      axi_read(ADDR_SWITCH, value);
    end while ((value[0] || value[2] != !from) && cycle < deadline);
    expect_switch_state(1'b0, !from, !from);
    wait_frames(1.0);
    for (int s = 0; s < SECTIONS; s++) switch_faults[s] = 1'b0;
    expect_events(13'((1 << EV_TX_SWITCHED) | (1 << EV_RX_SWITCHED) |
                      (faults != 0 ? (1 << EV_CRC_ERROR) : 0) | (twice ? (1 << EV_SWITCH_REJECT) : 0)));
    expect_crc_counts();
    expect_flowing("after a calendar switch");
    clear_events();
  endtask

  task automatic run_switch();
    int          order [SECTIONS];
    logic [31:0] value;
    watchdog_ns = 60000;
    clocks_free(50.0);
    for (int s = 0; s < SECTIONS; s++) begin
      delay_blocks[s] = random.range(2, 9);
      order[s] = s;
    end
    order.shuffle();
    bring_up(SPACING_LOWEST);
    wait_frames(1.0);

    // Maps in use refuse writes
    axi_read(ADDR_TX_MAP_A + 12'(4 * 5), value);
    axi_write(ADDR_TX_MAP_A + 12'(4 * 5), value ^ 32'h1F);
    axi_read(ADDR_RX_MAP_A + 12'(4 * 7), value);
    axi_write(ADDR_RX_MAP_A + 12'(4 * 7), value ^ 32'h1F);
    expect_known(ADDR_TX_MAP_A + 12'(4 * 5));
    expect_known(ADDR_RX_MAP_A + 12'(4 * 7));
    expect_events(13'(1 << EV_MAP_REJECT));
    clear_events();

    calendar_switch(8'(1 << order[0]), 1'b1, 1'b1);
    for (int n = 1; n < SECTIONS; n++) calendar_switch(8'(1 << order[n]), 1'b0, 1'b0);
    calendar_switch(8'hFF, 1'b0, 1'b0);
    expect_running();
  endtask

  // ==========================================================================
  // rx_phases
  // ==========================================================================
  // Newest frame start whose overhead reached every receive lane
  function automatic int unsigned newest_frame_delivered();
    int unsigned frame;
    for (int n = transmit.frame_starts.size() - 1; n >= 0; n--) begin
      frame = transmit.frame_starts[n];
      if (receive.overhead_delivered(frame)) return frame;
    end
    return 0;
  endfunction

  // Receive word writes of the eight sections spread over the 4.5 core
  // cycles between words, so every core cycle holds a write.
  task automatic run_rx_phases();
    int          aligns;
    int unsigned frame;
    watchdog_ns = 40000;
    clocks_locked();
    for (int s = 0; s < SECTIONS; s++) set_lane_delay(s, 3200.0 + real'(s) * 480.0);
    bring_up(SPACING_LOWEST);
    wait_frames(3.0);
    expect_events(13'h0);
    expect_flowing("worst receive phases");

    aligns = receive.aligns;
    rst_rx_n = 8'h00;
    receive_disturbed(1'b0);
    for (int s = 0; s < SECTIONS; s++) set_lane_delay(s, 2000.0 + real'(random.range(0, 12000)));
    wait_core(40);
    rst_rx_n = 8'hFF;
    wait_realigned(aligns, 5.0, "random receive phases");
    clear_events();
    wait_frames(3.0);
    expect_events(13'h0);
    expect_running();
    expect_flowing("random receive phases");

    // RX_ENABLE off from just before one frame's start words are written
    // until just after, so their records are still young when it returns.
    // Records are cleared while RX_ENABLE is 0, so the group waits for the
    // frame after.
    frame = newest_frame_delivered();
    while (newest_frame_delivered() == frame) @(negedge core_clk);
    wait_core(frame_cycles() - 60);
    aligns = receive.aligns;
    enable_block(2'b01);
    frame = newest_frame_delivered() + SLOTS * int'(regs.spacing);
    while (!receive.overhead_delivered(frame)) @(negedge core_clk);
    wait_core(40);
    enable_block(2'b11);
    receive.expect_frame = longint'(frame) + SLOTS * int'(regs.spacing);
    wait_realigned(aligns, 4.0, "after RX_ENABLE off and on");
    expect_events(13'(1 << EV_ALIGN_LOST));
    expect_flowing("after RX_ENABLE off and on");
  endtask

  // ==========================================================================
  // tx_collide
  // ==========================================================================
  // Router latency 2 fills the path buffers from empty with a write every
  // third cycle while the sections read.
  task automatic run_tx_collide();
    logic [31:0] status;
    int          paused;
    int          lane_held;
    watchdog_ns = 40000;
    clocks_free(0.0, 1'b1);
    router_latency = ROUTER_LATENCY_MIN;
    for (int s = 0; s < SECTIONS; s++) delay_blocks[s] = random.range(2, 9);
    bring_up(SPACING_LOWEST);
    wait_frames(1.0);
    lane_held = 9;
    for (int n = 0; n < 3; n++) begin
      // One lane paused just as its framer writes an overhead, so that the
      // FIFO fills and the framer holds the frame start entry with its
      // overhead sent when the flush comes. That is as many blocks ahead of
      // the overhead on the lane as the lane side holds when full, taken as
      // 9 (a FIFO of 8 and the output register) until the first stop, where
      // the paused lane drains exactly that many.
      paused = random.range(0, SECTIONS - 1);
      while (tx_count[paused] != overhead_sent_at[paused] + SLOTS * int'(regs.spacing) + 1 - lane_held)
        @(negedge tx_clk[paused]);
      lane_pause_ps[paused] += 48.0 * LANE_PERIOD_PS;
      enable_block(2'b10);
      drain_count[paused]    = 0;
      drain_counting[paused] = 1'b1;

      // With the router at 2 cycles STATUS shows the flush from 10 core
      // cycles after the write for at least the 8 cycles of ctl_tx_flush.
      // A read that starts 6 cycles after the write is sampled 4 cycles into
      // it, while no section is ready.
      wait_core(6);
      axi_read(ADDR_STATUS, status);
      if (status[24:16] != 9'h0)
        fail($sformatf("STATUS %h during the flush, expected transmit ready and running 0", status));
      wait_core(150 + random.range(0, 100));
      drain_counting[paused] = 1'b0;
      if (n == 0) lane_held = drain_count[paused];

      // The drain after the stop raised TX_UNDERFLOW once, and a lane reset
      // while the lanes send error blocks raises none
      if (n == 0) begin
        clear_events();
        wait_core(30);
        expect_events(13'h0, EVENTS_FROM_RESTART & ~13'(1 << EV_TX_UNDERFLOW));
        rst_tx_n = 8'h00;
        repeat (LANE_RESET_CYCLES + 4) @(negedge tx_clk[0]);
        rst_tx_n = 8'hFF;
        for (int s = 0; s < SECTIONS; s++) transmit.lane_reset_ended(s);
        wait_core(40);
        expect_events(13'h0, EVENTS_FROM_RESTART & ~13'(1 << EV_TX_UNDERFLOW));
      end
      enable_block(2'b11);
      wait_transmit_started(2.0, "restart from empty buffers");
      wait_frames(0.6);
    end
    wait_aligned(9.0, "after restarts");
    wait_frames(1.0);
    expect_flowing("tx_collide");
    clear_events();

    // Each lane's clocks paused in turn, and then every other lane's, so
    // that the lanes end in step. While one lane lags, its column is the
    // fullest and alone holds back the requests, and its receive FIFO runs
    // empty.
    for (int lane = 0; lane < SECTIONS; lane++) begin
      lane_pause_ps[lane] += 48.0 * LANE_PERIOD_PS;
      wait_core(200);
      for (int other = 0; other < SECTIONS; other++)
        if (other != lane) lane_pause_ps[other] += 48.0 * LANE_PERIOD_PS;
      wait_core(200);
    end
    wait_frames(1.0);
    expect_events(13'h0);
    expect_flowing("after lane clock pauses");
  endtask

  // ==========================================================================
  // cfg_events
  // ==========================================================================
  localparam int HISTORY = 128;

  longint irq_rise       = -1;
  longint irq_fall       = -1;
  logic   irq_level      = 1'b0;
  bit     irq_fine       = 1'b0;
  longint cfg_phase_zero = 0;
  logic   irq_history    [HISTORY];
  bit     phase_history  [HISTORY];

  // cfg_irq edges, and whether it ever moves at a core edge that is not a
  // cfg rising edge. Divider phase 0 cycles see cfg_clk_out high.
  always @(negedge core_clk) begin
    if (monitors_on && cfg_irq != irq_level) begin
      if (cfg_irq) irq_rise = cycle;
      else irq_fall = cycle;
      if (!cfg_clk_out) irq_fine = 1'b1;
    end
    irq_level = cfg_irq;
    if (cfg_clk_out) cfg_phase_zero = cycle;
    irq_history[cycle % HISTORY]   = cfg_irq;
    phase_history[cycle % HISTORY] = !cfg_clk_out;
  end

  // EVENTS bit in cycle c: set from before, cleared by a clear acting in
  // cycle clear_at, and set again by an event in cycle event_at unless that
  // event came before the clear
  function automatic bit events_bit(input longint c, input bit set_before, input longint clear_at,
                                    input longint event_at);
    return (set_before && c <= clear_at) || (c > event_at && event_at >= clear_at);
  endfunction

  // cfg_irq shows EVENTS as they stood in the last divider phase 1 cycle
  task automatic expect_irq_trace(input longint first, input longint last, input bit set_before,
                                  input longint clear_at, input longint event_at, input string what);
    longint sampled;
    bit     expected;
    if (first <= cycle - HISTORY + 2 || last >= cycle) begin
      fail($sformatf("bench: cfg_irq trace %0d to %0d not held", first, last));
      return;
    end
    for (longint c = first; c <= last; c++) begin
      sampled  = phase_history[(c - 1) % HISTORY] ? c - 1 : c - 2;
      expected = events_bit(sampled, set_before, clear_at, event_at);
      if (irq_history[c % HISTORY] != expected) begin
        fail($sformatf("%s: cfg_irq %0d in cycle %0d, expected %0d (clear in %0d, event in %0d)", what,
                       irq_history[c % HISTORY], c, expected, clear_at, event_at));
        return;
      end
    end
  endtask

  // Write and read of one register accepted in the same cycle
  // A write and a read of another register offered together, both
  // handshakes on one cfg_clk edge
  task automatic write_with_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] value);
    longint started;
    bit     read_done;
    bit     write_done;
    axi_claim();
    cfg_drive_edge();
    cfg_awvalid = 1'b1;
    cfg_awaddr  = write_address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_arvalid = 1'b1;
    cfg_araddr  = read_address;
    cfg_bready  = 1'b1;
    cfg_rready  = 1'b1;
    started = cycle;
    do cfg_sample_edge();
    while (!(cfg_awready || cfg_wready || cfg_arready) && cycle < started + 200);
    if (!(cfg_awready && cfg_wready && cfg_arready))
      fail("write and read offered together were not accepted in the same cycle");
    registers_written(write_address, data, 4'hF, cycle + 1);
    cfg_drive_edge();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    read_done   = 1'b0;
    write_done  = 1'b0;
    value       = '0;
    while (!(read_done && write_done) && cycle < started + 200) begin
      cfg_sample_edge();
      if (cfg_rvalid && !read_done) begin
        value     = cfg_rdata;
        read_done = 1'b1;
      end
      if (cfg_bvalid) write_done = 1'b1;
    end
    if (!(read_done && write_done)) fail("no responses to a write and read offered together");
    cfg_sample_edge();
    axi_busy = 1'b0;
  endtask

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    longint      started;
    bit          read_done;
    bit          write_done;
    axi_claim();
    cfg_drive_edge();
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cfg_bready  = 1'b1;
    cfg_rready  = 1'b1;
    started = cycle;
    do cfg_sample_edge();
    while (!(cfg_awready || cfg_wready || cfg_arready) && cycle < started + 200);
    if (!(cfg_awready && cfg_wready && cfg_arready))
      fail("write and read offered together were not accepted in the same cycle");
    registers_written(address, data, 4'hF, cycle + 1);
    cfg_drive_edge();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    read_done   = 1'b0;
    write_done  = 1'b0;
    while (!(read_done && write_done) && cycle < started + 200) begin
      cfg_sample_edge();
      if (cfg_rvalid && !read_done) begin
        value     = cfg_rdata;
        read_done = 1'b1;
      end
      if (cfg_bvalid) write_done = 1'b1;
    end
    if (!(read_done && write_done)) fail("no responses to a write and read offered together");
    cfg_sample_edge();
    axi_busy = 1'b0;
    if (value != data) fail($sformatf("read with a write to %h returns %h, expected the new %h", address, value, data));
  endtask

  // A read accepted before a write of the same register returns the old
  // value, and holds it while cfg_rready is low
  task automatic read_before_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] value;
    longint      started;
    if (!regs.read_known(address, old_value)) begin
      fail($sformatf("bench: register %h has no known value", address));
      return;
    end
    axi_claim();
    started = cycle;
    cfg_drive_edge();
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cfg_rready  = 1'b0;
    do cfg_sample_edge();
    while (!cfg_arready && cycle < started + 200);
    cfg_drive_edge();
    cfg_arvalid = 1'b0;
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_bready  = 1'b1;
    do cfg_sample_edge();
    while (!(cfg_awready && cfg_wready) && cycle < started + 200);
    registers_written(address, data, 4'hF, cycle + 1);
    cfg_drive_edge();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid && cycle < started + 200) cfg_sample_edge();
    if (!cfg_rvalid) fail("read response not waiting for cfg_rready");
    value = cfg_rdata;
    repeat (4) begin
      cfg_sample_edge();
      if (!cfg_rvalid || cfg_rdata != value) fail("read response changed while cfg_rready was low");
    end
    cfg_drive_edge();
    cfg_rready = 1'b1;
    cfg_sample_edge();
    value = cfg_rdata;
    cfg_sample_edge();
    if (cfg_rvalid) fail("read response held after cfg_rready");
    axi_busy = 1'b0;
    if (value != old_value)
      fail($sformatf("read of %h before a write returns %h, expected the old %h", address, value, old_value));
    expect_known(address);
  endtask

  // One bad sync header on lane s, delivered after at least blocks blocks
  task automatic inject_sync(input int s, input int blocks, output bit done);
    int     injected_before;
    longint deadline;
    injected_before  = sync_injected[s];
    sync_fault_at[s] = rx_count[s] + blocks;
    deadline         = cycle + 200;
    while (sync_fault_at[s] >= 0 && cycle < deadline) @(negedge core_clk);
    sync_fault_at[s] = -1;
    done = sync_injected[s] != injected_before;
  endtask

  // The event of a bad sync header comes a fixed number of cycles after its
  // delivery, which depends only on the lane index modulo 2 with the lanes
  // locked 2:3. A rise of cfg_irq in cycle r fixes the event only to cycle
  // r - 2 or r - 3, so each parity is measured in both divider phases: index
  // modulo 4 picks the phase. The two values must differ by exactly one, and
  // the larger is the latency.
  longint event_latency [SECTIONS][2];
  longint clear_latency = -1;
  longint write_lag     = -1;

  task automatic measure_event(input int s, input int index_class, output longint index, output longint lowest);
    bit     done;
    longint target;
    lowest = -1;
    index  = -1;
    clear_events(13'(1 << EV_SYNC_ERROR));
    wait_core(20);
    if (cfg_irq) fail("cfg_irq high after SYNC_ERROR was cleared");
    target = rx_count[s] + 2;
    target = target + (longint'(index_class) - target % 4 + 4) % 4;
    inject_sync(s, int'(target - rx_count[s]), done);
    wait_core(30);
    if (!done || irq_rise <= sync_fault_cycle[s]) return;
    index  = sync_fault_index[s];
    lowest = irq_rise - 3 - sync_fault_cycle[s];
  endtask

  task automatic calibrate_event(input int s);
    longint index;
    longint lowest;
    longint seen [4];
    int     samples [4];
    for (int c = 0; c < 4; c++) samples[c] = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      measure_event(s, attempt % 4, index, lowest);
      if (index < 0) continue;
      if (samples[index % 4] > 0 && seen[index % 4] != lowest)
        fail($sformatf("lane %0d: event latency of index class %0d varies (%0d and %0d)", s, index % 4,
                       seen[index % 4], lowest));
      seen[index % 4] = lowest;
      samples[index % 4]++;
      if (samples[0] >= 2 && samples[1] >= 2 && samples[2] >= 2 && samples[3] >= 2) break;
    end
    for (int parity = 0; parity < 2; parity++) begin
      event_latency[s][parity] = -1;
      if (samples[parity] == 0 || samples[parity + 2] == 0)
        fail($sformatf("lane %0d: event latency of parity %0d not measured in both phases", s, parity));
      else if (seen[parity] != seen[parity + 2] + 1 && seen[parity + 2] != seen[parity] + 1)
        fail($sformatf("lane %0d: event latency not resolved (%0d and %0d)", s, seen[parity], seen[parity + 2]));
      else
        event_latency[s][parity] = seen[parity] > seen[parity + 2] ? seen[parity] : seen[parity + 2];
    end
  endtask

  // A clear acts in the phase 1 cycle that ends one cfg cycle after the
  // handshake, which is the cycle after axi_accepted.
  task automatic calibrate_clear();
    bit     done;
    longint started;
    inject_sync(1, 2, done);
    wait_core(40);
    started = cycle;
    clear_events(13'(1 << EV_SYNC_ERROR));
    write_lag = axi_accepted - started;
    wait_core(20);
    clear_latency = irq_fall - 3 - axi_accepted;
    if (!done || irq_fall < axi_accepted) fail("clear of SYNC_ERROR not seen on cfg_irq");
    else if (clear_latency != 1) fail($sformatf("EVENTS clear acted %0d cycles after the handshake, not 1", clear_latency));
    clear_latency = 1;
  endtask

  // One clear aimed at target cycles before the event that meets it
  task automatic clear_against_event(input int s, input int target, output longint distance,
                                     output bit event_phase);
    bit          done;
    logic [31:0] value;
    longint      index;
    longint      planned;
    longint      event_cycle;
    longint      clear_cycle;
    distance = NEVER;
    inject_sync(s, 2, done);
    wait_core(40);
    if (!cfg_irq) begin
      fail("SYNC_ERROR not set before a clear trial");
      return;
    end

    index = rx_count[s] + 40;
    planned = cycle + longint'(real'(index - rx_count[s]) * 1.5);
    sync_fault_at[s] = index;
    while (cycle < planned + event_latency[s][index % 2] - clear_latency - target - write_lag)
      @(negedge core_clk);
    axi_write(ADDR_EVENTS, 32'(1 << EV_SYNC_ERROR));
    clear_cycle = axi_accepted + clear_latency;
    while (sync_fault_at[s] >= 0) @(negedge core_clk);
    wait_core(30);
    index = sync_fault_index[s];
    if (event_latency[s][index % 2] < 0) return;

    event_cycle = sync_fault_cycle[s] + event_latency[s][index % 2];
    distance    = event_cycle - clear_cycle;
    event_phase = (event_cycle - cfg_phase_zero) % 2 != 0;
    expect_irq_trace((event_cycle < clear_cycle ? event_cycle : clear_cycle) - 4,
                     (event_cycle > clear_cycle ? event_cycle : clear_cycle) + 6, 1'b1, clear_cycle,
                     event_cycle, $sformatf("event %0d cycles from its clear", distance));
    axi_read(ADDR_EVENTS, value);
    if (value[EV_SYNC_ERROR] != (distance >= 0))
      fail($sformatf("SYNC_ERROR reads %0d after an event %0d cycles from its clear",
                     value[EV_SYNC_ERROR], distance));
  endtask

  task automatic watch_update(input int s, input logic [15:0] mgmt);
    update_watch_mgmt[s] = mgmt;
    update_delivered[s]  = 1'b0;
    update_watch[s]      = 1'b1;
  endtask

  // Receive lane reset of lane s asserted just after the given core rising
  // edge, counted from the rx_clk rising edge that takes the first good
  // overhead carrying the watched management value
  task automatic reset_against_update(input int s, input int edges);
    longint deadline;
    deadline = cycle + 2 * frame_cycles();
    wait (update_delivered[s] || cycle > deadline);
    update_watch[s] = 1'b0;
    if (!update_delivered[s]) begin
      fail($sformatf("lane %0d: no overhead with management %h delivered", s, update_watch_mgmt[s]));
      return;
    end
    update_delivered[s] = 1'b0;
    @(posedge rx_clk[s]);
    repeat (edges) @(posedge core_clk);
    #0.1;
    rst_rx_n[s] = 1'b0;
    receive_disturbed(1'b0);
  endtask

  // Transmit lane reset of lane s asserted just after the given core rising
  // edge, counted from the tx_clk rising edge after the lane's first error
  // block, where the lane side toggles the underflow
  task automatic reset_against_underflow(input int s, input int edges);
    logic [65:0] previous;
    longint      deadline;
    deadline = cycle + 400;
    previous = lane_tx_data[s];
    forever begin
      @(negedge tx_clk[s]);
      if (lane_tx_data[s] == ERROR_BLOCK && previous != ERROR_BLOCK) break;
      previous = lane_tx_data[s];
      if (cycle > deadline) begin
        fail($sformatf("lane %0d: no drain after TX_ENABLE fell", s));
        return;
      end
    end
    @(posedge tx_clk[s]);
    repeat (edges) @(posedge core_clk);
    #0.1;
    rst_tx_n[s] = 1'b0;
    repeat (LANE_RESET_CYCLES) @(negedge tx_clk[s]);
    rst_tx_n[s] = 1'b1;
    transmit.lane_reset_ended(s);
  endtask

  task automatic run_cfg_events();
    logic [31:0] value;
    logic [1:0]  response;
    logic [11:0] unmapped [10];
    int          bad_spacing [8];
    int          same_cycle;
    bit          phases [2];
    longint      distance;
    bit          event_phase;
    int          dropped;
    int          taken;
    logic [15:0] mgmt_old;
    logic [15:0] mgmt_new;
    int          aligns;
    int          late;
    int          underflow_edges [SECTIONS];
    watchdog_ns = 50000;
    clocks_locked();
    for (int s = 0; s < SECTIONS; s++) set_lane_delay(s, s < 4 ? 2600.0 : 3000.0);
    bring_up(SPACING_LOWEST);
    expect_events(13'h0);

    // Read-only and unmapped addresses
    note("registers");
    axi_write(ADDR_ID, 32'h1234_5678);
    expect_known(ADDR_ID);
    unmapped = '{12'h028, 12'h03C, 12'h0C0, 12'h3FC, 12'h540, 12'h5FC, 12'h740, 12'h940, 12'hB40, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read_response(unmapped[i], value, response);
      if (response != RESP_SLVERR || value != 0)
        fail($sformatf("unmapped read of %h answered %b with %h", unmapped[i], response, value));
      axi_write_response(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_SLVERR) fail($sformatf("unmapped write to %h answered %b", unmapped[i], response));
    end

    // Byte strobes
    axi_write(ADDR_GROUP, 32'hAABB_CC5D, 4'b0001);
    expect_known(ADDR_GROUP);
    axi_write(ADDR_TX_MGMT, 32'h1122_3344, 4'b0010);
    expect_known(ADDR_TX_MGMT);
    axi_write(ADDR_PHY + 12'(4 * 3), 32'h0000_00EE, 4'b0000);
    expect_known(ADDR_PHY + 12'(4 * 3));
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0010);
    expect_known(ADDR_IRQ_ENABLE);
    axi_write(ADDR_IRQ_ENABLE, 32'h0);

    // SPACING keeps its value on a bad write
    bad_spacing = '{35, 37, 1024, 0, 33, 1022, 2049, 1061};
    foreach (bad_spacing[i]) begin
      clear_events(13'(1 << EV_SPACING_REJECT));
      axi_write(ADDR_SPACING, 32'(bad_spacing[i]));
      expect_known(ADDR_SPACING);
      expect_events(13'(1 << EV_SPACING_REJECT));
    end
    axi_write(ADDR_SPACING, 32'(SPACING_LOWEST));
    expect_known(ADDR_SPACING);

    // A write and a read together return the new value
    write_and_read(ADDR_TX_MGMT, 32'(random.range(0, 65535)));
    write_and_read(ADDR_IRQ_ENABLE, 32'h0000_0000);
    read_before_write(ADDR_GROUP, 32'(regs.group ^ 8'(random.range(1, 255))));

    // cfg_irq follows EVENTS and IRQ_ENABLE. IRQ_ENABLE takes the new value
    // at the handshake, and cfg_irq follows one cfg cycle later.
    wait_core(8);
    if (cfg_irq) fail("cfg_irq high with IRQ_ENABLE 0");
    axi_write(ADDR_IRQ_ENABLE, 32'(1 << EV_SPACING_REJECT));
    wait_core(8);
    if (!cfg_irq) fail("cfg_irq low with SPACING_REJECT set and enabled");
    if (irq_history[(axi_accepted + 1) % HISTORY] || !irq_history[(axi_accepted + 2) % HISTORY])
      fail($sformatf("cfg_irq rose %0d cycles after the IRQ_ENABLE handshake, expected 2", irq_rise - axi_accepted));
    clear_events(13'(1 << EV_SPACING_REJECT));
    wait_core(8);
    expect_irq_trace(axi_accepted - 2, axi_accepted + 6, 1'b1, axi_accepted + 1, NEVER, "SPACING_REJECT clear");
    if (cfg_irq) fail("cfg_irq high after SPACING_REJECT was cleared");
    expect_events(13'h0);

    // CRC errors on every lane in one frame, then two more each, counted once
    note("CRC counts");
    for (int s = 0; s < SECTIONS; s++) crc_faults[s] = 1;
    wait_frames(1.5);
    expect_events(13'(1 << EV_CRC_ERROR));
    expect_crc_counts();
    for (int s = 0; s < SECTIONS; s++) crc_faults[s] = 2;
    wait_frames(2.5);
    expect_crc_counts();
    for (int s = 0; s < SECTIONS; s++) axi_write(ADDR_CRC_COUNT + 12'(4 * s), 32'hFFFF_FFFF);
    expect_crc_counts();
    clear_events();

    // A clear against a SYNC_ERROR in each core cycle around it; in the
    // same cycle the event must win.
    axi_write(ADDR_IRQ_ENABLE, 32'(1 << EV_SYNC_ERROR));
    note("clears against events");
    calibrate_event(1);
    calibrate_event(6);
    calibrate_clear();
    note($sformatf("event latency %0d %0d and %0d %0d cycles, clear latency %0d", event_latency[1][0],
                   event_latency[1][1], event_latency[6][0], event_latency[6][1], clear_latency));
    if (irq_fine) fail("cfg_irq moved between cfg clock edges");
    same_cycle = 0;
    phases = '{1'b0, 1'b0};
    for (int target = -4; target <= 4; target++) begin
      for (int pick = 0; pick < 2; pick++) begin
        clear_against_event(pick == 0 ? 1 : 6, target, distance, event_phase);
        if (distance == NEVER) continue;
        if (distance == 0) same_cycle++;
        phases[int'(event_phase)] = 1'b1;
      end
    end
    if (same_cycle == 0) fail("no trial put an event in the cycle of its clear");
    if (!phases[0] || !phases[1]) fail("SYNC_ERROR trials did not cover both divider phases");
    note($sformatf("%0d trials put an event in the cycle of its clear", same_cycle));
    events_must = 13'h0;
    events_may  = 13'h0;
    clear_events();
    axi_write(ADDR_IRQ_ENABLE, 32'h0);

    // A receive lane reset that reaches the framer in the cycle that checks
    // a good overhead drops its update, and one a cycle later lets it through
    note("overhead updates against receive lane resets");
    dropped  = random.range(0, SECTIONS - 1);
    taken    = (dropped + random.range(1, SECTIONS - 1)) % SECTIONS;
    mgmt_old = regs.tx_mgmt;
    mgmt_new = mgmt_old ^ 16'hC35A;
    expect_read(ADDR_RX_MGMT + 12'(4 * dropped), 32'(mgmt_old), 32'hFFFF_FFFF, "RX_MGMT before the update trial");
    expect_read(ADDR_RX_MGMT + 12'(4 * taken), 32'(mgmt_old), 32'hFFFF_FFFF, "RX_MGMT before the update trial");
    watch_update(dropped, mgmt_new);
    watch_update(taken, mgmt_new);
    axi_write(ADDR_TX_MGMT, 32'(mgmt_new));
    fork
      reset_against_update(dropped, 3);
      reset_against_update(taken, 4);
    join
    aligns = aligns_disturbed;
    expect_read(ADDR_RX_MGMT + 12'(4 * dropped), 32'(mgmt_old), 32'hFFFF_FFFF,
                $sformatf("RX_MGMT[%0d] after a reset that met its update", dropped));
    expect_read(ADDR_RX_MGMT + 12'(4 * taken), 32'(mgmt_new), 32'hFFFF_FFFF,
                $sformatf("RX_MGMT[%0d] after a reset one cycle behind its update", taken));
    repeat (LANE_RESET_CYCLES) @(negedge rx_clk[taken]);
    rst_rx_n[dropped] = 1'b1;
    rst_rx_n[taken]   = 1'b1;
    wait_realigned(aligns, 5.0, "after the update trial");
    expect_read(ADDR_RX_MGMT + 12'(4 * dropped), 32'(mgmt_new), 32'hFFFF_FFFF, "RX_MGMT after relock");

    // The drain after a stop, with each lane reset as its underflow crosses
    // to the core. A reset that reaches sts_tx_underflow in the cycle that
    // would raise it drops the event, and one a cycle later lets it through.
    note("underflows against transmit lane resets");
    late = random.range(0, SECTIONS - 1);
    for (int trial = 0; trial < 2; trial++) begin
      for (int s = 0; s < SECTIONS; s++) underflow_edges[s] = (trial == 1 && s == late) ? 2 : 1;
      clear_events();
      enable_block(2'b10);
      fork
        reset_against_underflow(0, underflow_edges[0]);
        reset_against_underflow(1, underflow_edges[1]);
        reset_against_underflow(2, underflow_edges[2]);
        reset_against_underflow(3, underflow_edges[3]);
        reset_against_underflow(4, underflow_edges[4]);
        reset_against_underflow(5, underflow_edges[5]);
        reset_against_underflow(6, underflow_edges[6]);
        reset_against_underflow(7, underflow_edges[7]);
      join
      events_must[EV_TX_UNDERFLOW] = trial == 1;
      wait_core(20);
      expect_events(13'h0, EVENTS_FROM_RESTART & ~13'(1 << EV_TX_UNDERFLOW));
      aligns = aligns_disturbed;
      enable_block(2'b11);
      wait_transmit_started(2.0, "after the underflow trial");
    end
    wait_realigned(aligns, 9.0, "after the underflow trials");
    clear_events();

    // SWITCH acts once per write: a second action would be refused
    note("switch");
    calendar_switch(8'h00, 1'b0, 1'b0);
    expect_running();

    // A SWITCH write refused while a switch is pending, with a read of
    // EVENTS in the same handshake cycle: the read acts after the strobe,
    // so it must return SWITCH_REJECT
    note("switch reject read with its write");
    enable_block(2'b00);
    wait_core(40);
    axi_write(ADDR_SWITCH, 32'h1);
    expect_switch_state(1'b1, transmit.calendar, receive.decided.c);
    clear_events();
    events_must = 13'h0;
    events_may  = 13'h0;
    write_with_read(ADDR_SWITCH, 32'h1, ADDR_EVENTS, value);
    if (value != 32'(1 << EV_SWITCH_REJECT))
      fail($sformatf("EVENTS read with a refused SWITCH write returns %h, expected %h", value,
                     32'(1 << EV_SWITCH_REJECT)));
    expect_events(13'(1 << EV_SWITCH_REJECT));
  endtask

  // ==========================================================================
  // tx_fast
  // ==========================================================================
  task automatic run_tx_fast();
    watchdog_ns = 40000;
    clocks_free(100.0);
    for (int s = 0; s < SECTIONS; s++) delay_blocks[s] = random.range(2, 9);
    bring_up(SPACING_LOWEST);
    wait_frames(3.0);
    router_latency = ROUTER_LATENCY_MAX;
    wait_frames(3.0);
    expect_events(13'h0);
    expect_running();
    expect_flowing("lanes 100 ppm fast");
  endtask

  // ==========================================================================
  // rx_decide_restart
  // ==========================================================================
  // Lane 7 runs 60 blocks behind the others. In each trial the decided C is
  // A, and the far end changes to B while RX_ENABLE is low, sending CR 1
  // and CA 1, with a local switch pending. RX_ENABLE is set so that the
  // group aligns at the next frame start, and the receive reset of lane 0
  // starts offset core cycles after lane 7's frame-start block of that
  // frame is delivered.
  localparam int DECIDE_TRIALS = 6;

  int     start_class_wanted = -1;
  longint first_beat_latency = -1;

  // With the lanes locked 2:3 to the core, the parity of the newest
  // frame-start block on lane s gives its phase against core_clk
  function automatic int start_class(input int s);
    return int'(start_delivered_block[s] % 2);
  endfunction

  task automatic wait_switch_idle(input string what);
    logic [31:0] value;
    longint      deadline;
    deadline = cycle + 4 * frame_cycles();
    do begin
      axi_read(ADDR_SWITCH, value);
      wait_core(20);
    end while (value[0] && cycle < deadline);
    if (value[0]) fail($sformatf("switch still pending: %s", what));
  endtask

  task automatic restart_at_decision(input longint offset, input bit calibrate, output int beats,
                                    output bit restarted);
    logic [31:0] value;
    logic        old_c;
    logic        tx_c;
    int unsigned frame;
    int          aligns;
    longint      delivered_at;
    longint      beats_before;
    longint      first_beat;
    longint      released;
    longint      deadline;
    string       what;
    what      = calibrate ? "calibration" : $sformatf("receive reset %0d cycles after the frame start", offset);
    beats     = -1;
    restarted = 1'b0;

    // Switch requested and far end changed while out of alignment
    wait_switch_idle(what);
    wait_core(40);
    tx_c = transmit.calendar;
    axi_write(ADDR_SWITCH, 32'h1);
    enable_block(2'b01);
    old_c  = receive.decided.c;
    far_c  = !old_c;
    far_ca = 1'b1;
    clear_events();

    // RX_ENABLE set after lane 7's frame start, in the calibrated phase
    deadline = cycle + 4 * frame_cycles();
    frame    = start_delivered_frame[7];
    do begin
      while (start_delivered_frame[7] == frame && cycle < deadline) @(negedge core_clk);
      frame = start_delivered_frame[7];
    end while (start_class_wanted >= 0 && start_class(7) == start_class_wanted && cycle < deadline);
    wait_core(20);
    enable_block(2'b11);
    frame += SLOTS * int'(regs.spacing);
    receive.expect_frame = frame;
    while (start_delivered_frame[7] != frame && cycle < deadline) @(negedge core_clk);
    if (start_delivered_frame[7] != frame) begin
      fail($sformatf("%s: frame start %0d not delivered on lane 7", what, frame));
      return;
    end
    delivered_at = start_delivered_cycle[7];
    if (calibrate) start_class_wanted = start_class(7);
    if (!calibrate && cycle >= delivered_at + offset) begin
      fail($sformatf("%s: bench late for the reset", what));
      return;
    end

    // Receive reset of 26 core cycles and the beats of the first reads
    beats_before = rx_beats;
    first_beat   = -1;
    released     = NEVER;
    while (cycle < delivered_at + 60) begin
      @(negedge core_clk);
      if (!calibrate && cycle == delivered_at + offset) begin
        rst_rx_n[0] = 1'b0;
        released    = cycle + 26;
      end
      if (cycle == released) rst_rx_n[0] = 1'b1;
      if (first_beat < 0 && rx_beats > beats_before) first_beat = rx_last_beat - (rx_beats - beats_before) + 1;
      if (!calibrate && cycle == delivered_at + first_beat_latency + 2) begin
        sent_watch_from = cycle;
        sent_watch_c    = transmit.calendar;
        sent_watched    = 0;
      end
    end
    beats = int'(rx_beats - beats_before);
    if (calibrate) begin
      if (beats == 0) begin
        fail("calibration: no receive beat after the frame start");
        return;
      end
      first_beat_latency = first_beat - delivered_at;
    end

    // The restart cleared CR and CA, which the model learns here
    receive.expect_frame = -1;
    if (!calibrate) begin
      receive.decided.cr = 1'b0;
      receive.decided.ca = 1'b0;
      switchover.decided(cycle, receive.decided);
      receive_disturbed(1'b0);
    end

    // A read that left decided C, and no read means no decision. A lock
    // that falls before acquisition leaves the group unaligned.
    expect_read(ADDR_SWITCH, {29'h0, (calibrate || beats > 0) ? far_c : old_c, 2'b00}, 32'h4,
                {what, ": SWITCH.RX_C"});
    axi_read(ADDR_EVENTS, value);
    restarted = value[EV_ALIGN_LOST];
    if (value[EV_RX_SWITCHED] != (calibrate || beats > 0))
      fail($sformatf("%s: RX_SWITCHED reads %0d after %0d beats", what, value[EV_RX_SWITCHED], beats));
    if (!calibrate && (!value[EV_LOCK_LOSS] || (beats > 0 && !restarted)))
      fail($sformatf("%s: EVENTS reads %h without LOCK_LOSS or ALIGN_LOST", what, value));
    if ((value & ~32'(calibrate ? (1 << EV_RX_SWITCHED) | (1 << EV_TX_SWITCHED)
                                : EVENTS_FROM_RESTART | (1 << EV_RX_SWITCHED))) != 0)
      fail($sformatf("%s: EVENTS reads %h", what, value));

    // The far end returns to the old C, so the realignment decides it and
    // the next trial starts from the same calendar
    far_c = old_c;

    // Until the realignment the transmit side sends CA 0 and keeps C
    if (!calibrate) begin
      aligns       = receive.aligns;
      beats_before = rx_beats;
      deadline     = cycle + 5 * frame_cycles();
      while (rx_beats == beats_before && cycle < deadline) @(negedge core_clk);
      if (rx_beats == beats_before) begin
        fail($sformatf("%s: no realignment within 5 frames", what));
        return;
      end
      sent_watch_to = rx_last_beat - (rx_beats - beats_before) - 6;
      wait_realigned(aligns, 1.0, what);
    end

    // The decided CA 1 completes the switch, and CA 0 ends it
    deadline = cycle + 3 * frame_cycles();
    while (transmit.calendar == tx_c && cycle < deadline) @(negedge core_clk);
    if (transmit.calendar == tx_c) fail($sformatf("%s: transmit calendar did not change", what));
    far_ca = 1'b0;
    if (!calibrate && sent_watched == 0) fail($sformatf("%s: no overhead sent before the realignment", what));
    note($sformatf("%s: frame %0d, %0d beats from %0d cycles after the frame start, ALIGN_LOST %0d, %0d %s",
                   what, frame, beats, first_beat < 0 ? -1 : first_beat - delivered_at, restarted, sent_watched,
                   "overheads sent before the realignment"));
    sent_watch_from = NEVER;
    sent_watch_to   = NEVER;
  endtask

  task automatic run_rx_decide_restart();
    int beats [DECIDE_TRIALS];
    bit restarted [DECIDE_TRIALS];
    int calibration;
    bit unused;
    int first;
    watchdog_ns = 40000;
    clocks_locked();
    for (int s = 0; s < SECTIONS; s++) delay_blocks[s] = s == 7 ? 62 : 2;
    bring_up(SPACING_LOWEST);
    far_c         = receive.decided.c;
    far_cr        = 1'b1;
    far_ca        = 1'b0;
    far_fields_on = 1'b1;
    wait_frames(2.0);
    expect_events(13'h0);

    restart_at_decision(0, 1'b1, calibration, unused);
    if (first_beat_latency < 0) return;

    // The read cycle is two cycles before the first beat and the lock falls
    // two cycles after the reset starts, so the trials put the lock fall
    // from three cycles before the read cycle to two cycles after it.
    for (int n = 0; n < DECIDE_TRIALS; n++)
      restart_at_decision(first_beat_latency - 7 + n, 1'b0, beats[n], restarted[n]);

    // The bench finds the read cycle from the outcomes alone. The latest
    // reset that restarts the group with no beat puts the lock fall in the
    // cycle that starts the read, so the next two put it in the cycle
    // before the read cycle and in the read cycle.
    first = -1;
    for (int n = DECIDE_TRIALS - 1; n >= 0; n--) if (beats[n] != 0) first = n;
    if (first < 1 || first + 2 >= DECIDE_TRIALS || !restarted[first - 1]) begin
      fail($sformatf("restart trials did not cover the window: first read left in trial %0d", first));
    end else begin
      for (int n = 0; n < first - 1; n++)
        if (restarted[n]) fail($sformatf("trial %0d restarted before the one that stopped the read", n));
      for (int n = first; n < DECIDE_TRIALS; n++)
        if (n <= first + 2 ? beats[n] != 3 : beats[n] != 3 && beats[n] != 6)
          fail($sformatf("trial %0d gave %0d beats", n, beats[n]));
      note($sformatf("%s at resets %0d and %0d cycles after the frame start",
                     "lock fall in the cycle before the read cycle and in the read cycle",
                     first_beat_latency - 7 + first, first_beat_latency - 6 + first));
    end
    expect_flowing("after the restart trials");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.853333;
    if (!$value$plusargs("latency=%d", base_latency)) base_latency = 0;
    router_latency = base_latency;
    random     = new(seed);
    regs       = new();
    switchover = new();
    transmit   = new(regs, switchover, seed);
    receive    = new(transmit, regs, switchover);

    case (test_name)
      "workload":          run_workload();
      "skew":              run_skew();
      "reset_core":        run_reset_core();
      "reset_lanes":       run_reset_lanes();
      "reset_cfg_and_all": run_reset_cfg_and_all();
      "errors":            run_errors();
      "switch":            run_switch();
      "rx_phases":         run_rx_phases();
      "tx_collide":        run_tx_collide();
      "cfg_events":        run_cfg_events();
      "tx_fast":           run_tx_fast();
      "rx_decide_restart": run_rx_decide_restart();
      default: begin
        clocks_ready = 1'b1;
        fail($sformatf("no run named %s", test_name));
      end
    endcase
    finish_run();
  end
