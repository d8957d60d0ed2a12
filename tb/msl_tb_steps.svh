// ============================================================================
// msl_tb_steps.svh : clock plans, resets and bring-up steps
// ============================================================================

  // ==========================================================================
  // Clock plans
  // ==========================================================================
  localparam int CORE_RESET_CYCLES = 48;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES  = 8;

  task automatic set_core_period();
    if (period_ns * 1000.0 > 2560.0 / 3.0 - 0.5 && period_ns * 1000.0 < 2560.0 / 3.0 + 0.5)
      core_period_ps = 2560.0 / 3.0;
    else
      core_period_ps = period_ns * 1000.0;
  endtask

  // Lanes in phase with each other and exactly 2:3 with the core; the
  // receive clocks are the inverted transmit clocks.
  task automatic clocks_locked();
    set_core_period();
    for (int s = 0; s < SECTIONS; s++) begin
      lane_half_ps[s] = LANE_PERIOD_PS / 2.0;
      tx_offset_ps[s] = 0.0;
      rx_phase_ps[s]  = LANE_PERIOD_PS / 2.0;
    end
  endtask

  // Lanes at a common offset in ppm, so they drift against the core. Each
  // distinct lane phase costs simulation time, so lanes share one transmit
  // and one receive phase unless spread is set.
  task automatic clocks_free(input real ppm, input bit spread = 1'b0);
    real tx_phase;
    real rx_phase;
    set_core_period();
    tx_phase = real'(random.range(1, 1279));
    rx_phase = real'(random.range(1, 1279));
    for (int s = 0; s < SECTIONS; s++) begin
      lane_half_ps[s] = LANE_PERIOD_PS * (1.0 - ppm * 1.0e-6) / 2.0;
      tx_offset_ps[s] = spread ? real'(random.range(1, 1279)) : tx_phase;
      rx_phase_ps[s]  = spread ? real'(random.range(1, 1279)) : rx_phase;
    end
  endtask

  // Receive lane delay of total_ps after the transmit lane
  task automatic set_lane_delay(input int s, input real total_ps);
    delay_blocks[s] = int'($floor(total_ps / LANE_PERIOD_PS));
    rx_phase_ps[s]  = total_ps - real'(delay_blocks[s]) * LANE_PERIOD_PS;
    if (delay_blocks[s] < 1) begin
      delay_blocks[s] = 1;
      rx_phase_ps[s]  = 0.0;
    end
  endtask

  function automatic longint frame_cycles();
    return longint'(real'(SLOTS * int'(regs.spacing) + 1) * 1.5) + 1;
  endfunction

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_frames(input real frames);
    wait_core(longint'(frames * real'(frame_cycles())));
  endtask

  // ==========================================================================
  // Reset hooks
  // ==========================================================================
  task automatic core_reset_asserted();
    transmit.stopped(cycle, 1);
    transmit.core_reset();
    switchover.reset(cycle);
    receive.core_reset(cycle);
    events_must = 13'h0;
    events_may  = 13'(1 << EV_TX_UNDERFLOW);
    for (int s = 0; s < SECTIONS; s++) begin
      crc_expected[s]   = 0;
      mgmt_delivered[s] = 16'h0;
    end
  endtask

  task automatic cfg_reset_asserted();
    transmit.settings_written(cycle);
    if (regs.control[0]) begin
      transmit.stopped(cycle, 12);
      events_must[EV_TX_UNDERFLOW] = 1'b1;
    end
    if (regs.control[1]) rx_silent_from = cycle + 20;
    receive_disturbed(regs.control[0]);
    regs.reset();
    tx_enabled = 1'b0;
    rx_enabled = 1'b0;
  endtask

  task automatic release_if_free();
    if (transmit.restart_pending && !transmit_held()) transmit.may_restart(cycle);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Everything asserted from time zero, so a random start state settles
  task automatic power_on(input bit hold_receive = 1'b0);
    rst_core_n   = 1'b0;
    rst_cfg_n    = 1'b0;
    rst_tx_n     = 8'h00;
    rst_rx_n     = 8'h00;
    clocks_ready = 1'b1;
    wait_core(CORE_RESET_CYCLES + 4);
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    rst_tx_n    = 8'hFF;
    rst_rx_n    = hold_receive ? 8'h00 : 8'hFF;
    monitors_on = 1'b1;
    switchover.reset(cycle);
    receive.core_reset(cycle);
    wait_core(4);
  endtask

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(negedge core_clk);
    rst_core_n = 1'b0;
    core_reset_asserted();
    note("core reset asserted");
    wait_core(cycles);
    rst_core_n = 1'b1;
    release_if_free();
  endtask

  task automatic tx_lane_reset(input int s, input int lane_cycles = LANE_RESET_CYCLES);
    @(negedge tx_clk[s]);
    rst_tx_n[s] = 1'b0;
    transmit.stopped(cycle, 12);
    receive_disturbed(1'b1);
    events_must[EV_TX_UNDERFLOW] = 1'b1;
    note($sformatf("transmit reset of lane %0d asserted", s));
    repeat (lane_cycles) @(negedge tx_clk[s]);
    rst_tx_n[s] = 1'b1;
    transmit.lane_reset_ended(s);
    note($sformatf("transmit reset of lane %0d released", s));
    release_if_free();
  endtask

  task automatic rx_lane_reset(input int s, input int lane_cycles = LANE_RESET_CYCLES);
    @(negedge rx_clk[s]);
    rst_rx_n[s] = 1'b0;
    receive_disturbed(1'b0);
    repeat (lane_cycles) @(negedge rx_clk[s]);
    rst_rx_n[s] = 1'b1;
  endtask

  // Released so that an overhead is the first block after the reset ends,
  // so the framer must take that overhead and lock one frame later.
  task automatic rx_lane_reset_to_overhead(input int s);
    longint deadline;
    @(negedge rx_clk[s]);
    rst_rx_n[s] = 1'b0;
    receive_disturbed(1'b0);
    note($sformatf("receive reset of lane %0d asserted", s));
    repeat (LANE_RESET_CYCLES) @(negedge rx_clk[s]);
    rx_release_on_overhead[s] = 1'b1;
    deadline = cycle + 2 * frame_cycles();
    while (rx_release_on_overhead[s] && cycle < deadline) @(negedge core_clk);
    if (rx_release_on_overhead[s]) begin
      fail($sformatf("lane %0d: no overhead delivered to release the receive reset on", s));
      rx_release_on_overhead[s] = 1'b0;
      rst_rx_n[s] = 1'b1;
      return;
    end
    receive.expect_frame = longint'(rx_release_frame[s]) + SLOTS * int'(regs.spacing);
    note($sformatf("receive reset of lane %0d released two edges before the overhead of frame %0d",
                   s, rx_release_frame[s]));
  endtask

  task automatic cfg_reset(input int cfg_cycles = CFG_RESET_CYCLES);
    cfg_drive_edge();
    rst_cfg_n = 1'b0;
    cfg_reset_asserted();
    repeat (cfg_cycles) cfg_drive_edge();
    rst_cfg_n = 1'b1;
  endtask

  // Every reset at once, for the longest minimum length
  task automatic all_resets();
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_tx_n   = 8'h00;
    rst_rx_n   = 8'h00;
    core_reset_asserted();
    cfg_reset_asserted();
    wait_core(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_tx_n   = 8'hFF;
    rst_rx_n   = 8'hFF;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  map_entry_t plan_map [4][GROUP_SLOTS];

  // Maps A and B differ in slot 0, so each frame start shows its calendar
  task automatic plan_maps(input int unused_percent);
    map_entry_t map [GROUP_SLOTS];
    random_map(random, unused_percent, map);
    for (int n = 0; n < GROUP_SLOTS; n++) plan_map[TX_A][n] = map[n];
    random_map(random, unused_percent, map);
    if (map[0].client == plan_map[TX_A][0].client) map[0].client = map[0].client + 4'h1;
    for (int n = 0; n < GROUP_SLOTS; n++) plan_map[TX_B][n] = map[n];
    for (int n = 0; n < GROUP_SLOTS; n++) begin
      plan_map[RX_A][n] = plan_map[TX_A][n];
      plan_map[RX_B][n] = plan_map[TX_B][n];
    end
  endtask

  task automatic write_map(input int m);
    for (int n = 0; n < GROUP_SLOTS; n++)
      if (plan_map[m][n] != regs.map[m][n])
        axi_write(MAP_BASE[m] + 12'(4 * n), 32'(plan_map[m][n]));
  endtask

  task automatic program_block(input int spacing, input int unused_percent = 10);
    logic [31:0] id_value;
    axi_read(ADDR_ID, id_value);
    if (id_value != ID_VALUE) fail($sformatf("ID reads %h", id_value));
    plan_maps(unused_percent);
    for (int m = 0; m < 4; m++) write_map(m);
    axi_write(ADDR_GROUP, 32'(random.range(0, 255)));
    for (int s = 0; s < SECTIONS; s++) axi_write(ADDR_PHY + 12'(4 * s), 32'(random.range(0, 255)));
    axi_write(ADDR_TX_MGMT, 32'(random.range(0, 65535)));
    if (int'(regs.spacing) != spacing) axi_write(ADDR_SPACING, 32'(spacing));
  endtask

  task automatic enable_block(input logic [1:0] control = 2'b11);
    axi_write(ADDR_CONTROL, 32'(control));
  endtask

  task automatic wait_realigned(input int aligns_before, input real frames, input string what);
    longint deadline;
    deadline = cycle + longint'(frames * real'(frame_cycles()));
    while (receive.aligns == aligns_before || receive.checked < 3) begin
      @(negedge core_clk);
      if (cycle > deadline) begin
        fail($sformatf("no alignment within %.1f frames: %s", frames, what));
        return;
      end
    end
    wait_core(30);
  endtask

  task automatic wait_aligned(input real frames, input string what);
    if (receive.following()) return;
    wait_realigned(receive.aligns, frames, what);
  endtask

  // Every transmit lane sent the first overhead of the current start
  task automatic wait_transmit_started(input real frames, input string what);
    longint deadline;
    deadline = cycle + longint'(frames * real'(frame_cycles()));
    while (!transmit.started()) begin
      @(negedge core_clk);
      if (cycle > deadline) begin
        fail($sformatf("transmit lanes not restarted within %.1f frames: %s", frames, what));
        return;
      end
    end
  endtask

  // The sections restart together, so the first overheads leave within a
  // lane period of each other.
  task automatic expect_lanes_together();
    if (transmit.start_spread_ps() > 2.0 * LANE_PERIOD_PS)
      fail($sformatf("transmit lanes restarted %.0f ps apart", transmit.start_spread_ps()));
  endtask

  task automatic bring_up(input int spacing, input bit hold_receive = 1'b0);
    power_on(hold_receive);
    program_block(spacing);
    enable_block();
    if (!hold_receive) wait_aligned(4.0, "bring-up");
  endtask

  // ==========================================================================
  // Status checks
  // ==========================================================================
  task automatic expect_running();
    expect_read(ADDR_STATUS, 32'h01FF_01FF, 32'h01FF_01FF, "STATUS");
  endtask

  // SKEW against the spread of the aligned frame's overheads on delivery
  task automatic expect_skew(input int tolerance);
    logic [31:0] value;
    real         applied;
    axi_read(ADDR_SKEW, value);
    applied = receive.align_spread_ns * 1000.0 / core_period_ps;
    if (value[31:9] != 0 || real'(value) < applied - real'(tolerance) || real'(value) > applied + real'(tolerance))
      fail($sformatf("SKEW reads %0d cycles, applied %.1f cycles", value, applied));
    else
      note($sformatf("SKEW %0d cycles, applied %.1f", value, applied));
  endtask

  task automatic expect_switch_state(input bit pending, input bit tx_c, input bit rx_c);
    expect_read(ADDR_SWITCH, {29'h0, rx_c, tx_c, pending}, 32'hFFFF_FFFF, "SWITCH");
  endtask

  // RX_OH and RX_MGMT hold what the loopback carried, which is what was set
  task automatic expect_received_overhead();
    for (int s = 0; s < SECTIONS; s++) begin
      expect_read(ADDR_RX_OH + 12'(4 * s), {16'h0, regs.phy[s], regs.group}, 32'hFFFF_FFFF,
                  $sformatf("RX_OH[%0d]", s));
      expect_read(ADDR_RX_MGMT + 12'(4 * s), {16'h0, regs.tx_mgmt}, 32'hFFFF_FFFF,
                  $sformatf("RX_MGMT[%0d]", s));
    end
  endtask

  task automatic expect_flowing(input string what);
    if (!receive.following() || cycle - rx_last_beat > 64)
      fail($sformatf("receive beats not flowing: %s", what));
    for (int s = 0; s < SECTIONS; s++)
      if (!transmit.lane_running[s]) fail($sformatf("transmit lane %0d not running: %s", s, what));
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  longint watchdog_ns = 100000;

  task automatic finish_run();
    longint lane_blocks;
    finishing   = 1'b1;
    lane_blocks = 0;
    for (int s = 0; s < SECTIONS; s++) lane_blocks += transmit.lane_checked[s];
    $display("SUMMARY test %s seed %0d: %0d requests, %0d lane blocks, %0d receive beats checked of %0d, %0d alignments, %0d errors",
             test_name, seed, transmit.request_count, lane_blocks, receive.checked, rx_beats, receive.aligns, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_ready);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : error_limit
    wait (give_up);
    $display("ERROR: stopping after %0d errors", errors);
    finish_run();
  end
