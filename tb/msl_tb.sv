// ============================================================================
// msl_tb.sv : self-checking testbench of the whole block
// ============================================================================
module msl_tb;
  import msl_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk       = 1'b0;
  // power_on asserts both at time zero. The falling edge makes every reset
  // synchronizer clear before the first clock edge, as its asynchronous
  // clear does in silicon, so the power-up reset is judged as any other.
  logic         rst_core_n     = 1'b1;
  logic         rst_cfg_n      = 1'b1;
  logic         cfg_clk_out;
  logic [7:0]   tx_clk         = 8'h00;
  logic [7:0]   rx_clk         = 8'h00;
  logic [7:0]   rst_tx_n       = 8'h00;
  logic [7:0]   rst_rx_n       = 8'h00;
  // Held high, so that a scan path leaking into a functional clock root
  // stops that clock at once
  logic         scan_clk       = 1'b1;
  logic         scan_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [25:0]  scan_in        = 26'h0;
  logic [25:0]  scan_out;

  logic         rtr_txq_valid;
  logic [31:0]  rtr_txq_client;
  logic [7:0]   rtr_txq_used;
  logic         rtr_txd_valid  = 1'b0;
  logic [527:0] rtr_txd_data   = 528'h0;
  logic         rtr_rxd_valid;
  logic [31:0]  rtr_rxd_client;
  logic [7:0]   rtr_rxd_used;
  logic [527:0] rtr_rxd_data;
  logic [7:0]   rtr_rxd_error;

  logic         cfg_awvalid    = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr     = 12'h0;
  logic         cfg_wvalid     = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata      = 32'h0;
  logic [3:0]   cfg_wstrb      = 4'h0;
  logic         cfg_bvalid;
  logic         cfg_bready     = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid    = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr     = 12'h0;
  logic         cfg_rvalid;
  logic         cfg_rready     = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  logic [65:0]  lane_tx_data [SECTIONS];
  logic [65:0]  lane_rx_data [SECTIONS];

  initial for (int s = 0; s < SECTIONS; s++) lane_rx_data[s] = ERROR_BLOCK;

  msl_top dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .cfg_clk_out    (cfg_clk_out),
    .tx_clk0        (tx_clk[0]),
    .tx_clk1        (tx_clk[1]),
    .tx_clk2        (tx_clk[2]),
    .tx_clk3        (tx_clk[3]),
    .tx_clk4        (tx_clk[4]),
    .tx_clk5        (tx_clk[5]),
    .tx_clk6        (tx_clk[6]),
    .tx_clk7        (tx_clk[7]),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rst_tx_n0      (rst_tx_n[0]),
    .rst_tx_n1      (rst_tx_n[1]),
    .rst_tx_n2      (rst_tx_n[2]),
    .rst_tx_n3      (rst_tx_n[3]),
    .rst_tx_n4      (rst_tx_n[4]),
    .rst_tx_n5      (rst_tx_n[5]),
    .rst_tx_n6      (rst_tx_n[6]),
    .rst_tx_n7      (rst_tx_n[7]),
    .rst_rx_n0      (rst_rx_n[0]),
    .rst_rx_n1      (rst_rx_n[1]),
    .rst_rx_n2      (rst_rx_n[2]),
    .rst_rx_n3      (rst_rx_n[3]),
    .rst_rx_n4      (rst_rx_n[4]),
    .rst_rx_n5      (rst_rx_n[5]),
    .rst_rx_n6      (rst_rx_n[6]),
    .rst_rx_n7      (rst_rx_n[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rtr_txq_valid  (rtr_txq_valid),
    .rtr_txq_client (rtr_txq_client),
    .rtr_txq_used   (rtr_txq_used),
    .rtr_txd_valid  (rtr_txd_valid),
    .rtr_txd_data   (rtr_txd_data),
    .rtr_rxd_valid  (rtr_rxd_valid),
    .rtr_rxd_client (rtr_rxd_client),
    .rtr_rxd_used   (rtr_rxd_used),
    .rtr_rxd_data   (rtr_rxd_data),
    .rtr_rxd_error  (rtr_rxd_error),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .lane0_tx_data  (lane_tx_data[0]),
    .lane1_tx_data  (lane_tx_data[1]),
    .lane2_tx_data  (lane_tx_data[2]),
    .lane3_tx_data  (lane_tx_data[3]),
    .lane4_tx_data  (lane_tx_data[4]),
    .lane5_tx_data  (lane_tx_data[5]),
    .lane6_tx_data  (lane_tx_data[6]),
    .lane7_tx_data  (lane_tx_data[7]),
    .lane0_rx_data  (lane_rx_data[0]),
    .lane1_rx_data  (lane_rx_data[1]),
    .lane2_rx_data  (lane_rx_data[2]),
    .lane3_rx_data  (lane_rx_data[3]),
    .lane4_rx_data  (lane_rx_data[4]),
    .lane5_rx_data  (lane_rx_data[5]),
    .lane6_rx_data  (lane_rx_data[6]),
    .lane7_rx_data  (lane_rx_data[7])
  );

  // ==========================================================================
  // Run settings and bench state
  // ==========================================================================
  localparam int     LINE           = 1024;
  localparam real    LANE_PERIOD_PS = 1280.0;
  localparam int     PRINT_LIMIT    = 40;
  localparam int     ERROR_LIMIT    = 200;

  string             test_name      = "workload";
  int unsigned       seed           = 1;
  real               period_ns      = 0.853333;
  real               core_period_ps = 2560.0 / 3.0;
  msl_random         random;
  msl_registers      regs;
  msl_switch_model   switchover;
  msl_transmit_model transmit;
  msl_receive_model  receive;

  int                errors         = 0;
  bit                monitors_on    = 1'b0;
  bit                finishing      = 1'b0;
  bit                give_up        = 1'b0;
  longint            cycle          = 0;

  // Register bookkeeping
  logic [12:0]       events_must    = 13'h0;
  logic [12:0]       events_may     = 13'h0;
  int                crc_expected [SECTIONS];
  bit                tx_enabled     = 1'b0;
  bit                rx_enabled     = 1'b0;
  longint            rx_silent_from = NEVER;

  initial for (int s = 0; s < SECTIONS; s++) crc_expected[s] = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
    if (errors >= ERROR_LIMIT) give_up = 1'b1;
  endtask

  task automatic note(input string message);
    $display("NOTE  %0t ps cycle %0d: %s", $time, cycle, message);
  endtask

  // Problems the models found in the last call
  task automatic report();
    while (transmit.problems.size() > 0) fail(transmit.problems.pop_front());
    while (receive.problems.size() > 0) fail(receive.problems.pop_front());
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real lane_half_ps  [SECTIONS];
  real tx_offset_ps  [SECTIONS];
  real rx_phase_ps   [SECTIONS];
  real lane_pause_ps [SECTIONS];
  bit  clocks_ready  = 1'b0;

  initial for (int s = 0; s < SECTIONS; s++) begin
    lane_half_ps[s]  = LANE_PERIOD_PS / 2.0;
    tx_offset_ps[s]  = 0.0;
    rx_phase_ps[s]   = LANE_PERIOD_PS / 2.0;
    lane_pause_ps[s] = 0.0;
  end

  // Edges fall on whole picoseconds nearest to n half periods, so a core
  // period of 2560/3 ps stays exactly 2:3 with a 1280 ps lane clock.
  initial begin : core_clock
    longint edge_ps;
    longint next_ps;
    longint count;
    wait (clocks_ready);
    edge_ps = 0;
    count   = 0;
    forever begin
      count++;
      next_ps = longint'(real'(count) * core_period_ps / 2.0 + 0.5);
      #(real'(next_ps - edge_ps) / 1000.0);
      edge_ps  = next_ps;
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) cycle = cycle + 1;

  for (genvar g = 0; g < SECTIONS; g++) begin : lane_clocks
    initial begin : transmit_clock
      longint edge_ps;
      longint next_ps;
      longint count;
      wait (clocks_ready);
      edge_ps = 0;
      count   = 0;
      forever begin
        count++;
        next_ps = longint'(tx_offset_ps[g] + lane_pause_ps[g] + real'(count) * lane_half_ps[g] + 0.5);
        if (next_ps <= edge_ps) next_ps = edge_ps + 1;
        #(real'(next_ps - edge_ps) / 1000.0);
        edge_ps   = next_ps;
        tx_clk[g] = ~tx_clk[g];
      end
    end

    // The receive clock is the transmit clock of the same lane, delayed
    initial begin : receive_clock
      longint edge_ps;
      longint next_ps;
      longint count;
      wait (clocks_ready);
      edge_ps = 0;
      count   = 0;
      forever begin
        count++;
        next_ps = longint'(tx_offset_ps[g] + lane_pause_ps[g] + rx_phase_ps[g] + real'(count) * lane_half_ps[g] + 0.5);
        if (next_ps <= edge_ps) next_ps = edge_ps + 1;
        #(real'(next_ps - edge_ps) / 1000.0);
        edge_ps   = next_ps;
        rx_clk[g] = ~rx_clk[g];
      end
    end
  end

  // ==========================================================================
  // Router
  // ==========================================================================
  int unsigned response_queue [$];
  longint      last_due        = 0;
  int          router_latency  = 0;
  int          base_latency    = 0;
  longint      filler_first    = -1;
  longint      filler_last     = -1;

  // Throughput window
  bit          measure_on      = 1'b0;
  longint      tx_window_first = -1;
  int          tx_window_count = 0;
  real         tx_figure       = 0.0;
  longint      rx_window_first = -1;
  longint      rx_window_beats = 0;
  real         rx_figure       = 0.0;

  task automatic take_request();
    longint      due;
    int unsigned id;
    due = cycle + longint'(router_latency > 0 ? router_latency
                           : random.range(ROUTER_LATENCY_MIN, ROUTER_LATENCY_MAX));
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    if (cycle <= filler_last) filler_last = cycle;
    id = transmit.take_request(cycle, rtr_txq_client, rtr_txq_used, due);
    response_queue.push_back(id);
    report();

    if (measure_on && !transmit.restart_pending && receive.aligns > 0) begin
      if (tx_window_first < 0) tx_window_first = cycle;
      tx_window_count++;
      if (tx_window_count == SLOTS * int'(regs.spacing) + 1) begin
        tx_figure  = real'(8 * (tx_window_count - 1)) / real'(cycle - tx_window_first);
        measure_on = rx_figure == 0.0;
      end
    end
  endtask

  task automatic drive_beat();
    int unsigned id;
    if (response_queue.size() > 0 && transmit.request(response_queue[0]).due < cycle)
      fail("bench missed a router beat");
    if (response_queue.size() > 0 && transmit.request(response_queue[0]).due == cycle) begin
      id = response_queue.pop_front();
      rtr_txd_valid = 1'b1;
      for (int s = 0; s < SECTIONS; s++) rtr_txd_data[66*s +: 66] = transmit.beat_block(id, s);
    end else if (cycle >= filler_first && cycle <= filler_last) begin
      rtr_txd_valid = 1'b1;
      for (int s = 0; s < SECTIONS; s++)
        rtr_txd_data[66*s +: 66] = router_block(32'hBAD0_0000 + 32'(cycle), s, 4'hF, 0, seed);
    end else begin
      rtr_txd_valid = 1'b0;
      for (int s = 0; s < SECTIONS; s++)
        rtr_txd_data[66*s +: 66] = filler_block(32'(cycle), s, seed ^ 32'h7777);
    end
  endtask

  always @(negedge core_clk) begin
    if (monitors_on && !finishing) begin
      if (rtr_txq_valid) take_request();
      drive_beat();
    end
  end

  // ==========================================================================
  // Lane loopback with delay and faults
  // ==========================================================================
  logic [65:0] line_block [SECTIONS][LINE];
  byte         line_kind  [SECTIONS][LINE];
  int unsigned line_id    [SECTIONS][LINE];
  longint      tx_count   [SECTIONS];
  longint      rx_count   [SECTIONS];
  int          delay_blocks [SECTIONS];
  real         lane_reset_from  [SECTIONS];
  int          lane_reset_rises [SECTIONS];
  longint      overhead_sent_at [SECTIONS];
  bit          drain_counting   [SECTIONS];
  int          drain_count      [SECTIONS];

  // Faults applied on delivery
  int          crc_faults       [SECTIONS];
  int          missing_faults   [SECTIONS];
  int          sync_faults      [SECTIONS];
  bit          switch_faults    [SECTIONS];
  longint      sync_fault_at    [SECTIONS];
  int          sync_injected    [SECTIONS];
  longint      sync_fault_cycle [SECTIONS];
  longint      sync_fault_index [SECTIONS];
  logic        last_c           [SECTIONS];
  logic [15:0] mgmt_delivered   [SECTIONS];

  // Receive resets placed by delivery
  bit          rx_release_on_overhead [SECTIONS];
  int unsigned rx_release_frame       [SECTIONS];
  int          rx_reset_after_data    [SECTIONS];
  int          rx_data_since_overhead [SECTIONS];
  bit          update_watch           [SECTIONS];
  logic [15:0] update_watch_mgmt      [SECTIONS];
  bit          update_delivered       [SECTIONS];

  // Far end fields written into every good overhead delivered
  bit          far_fields_on = 1'b0;
  logic        far_c         = 1'b0;
  logic        far_cr        = 1'b0;
  logic        far_ca        = 1'b0;

  // Newest frame-start block delivered on each lane
  int unsigned start_delivered_frame [SECTIONS];
  longint      start_delivered_cycle [SECTIONS];
  longint      start_delivered_block [SECTIONS];

  initial for (int s = 0; s < SECTIONS; s++) begin
    tx_count[s]               = 0;
    rx_count[s]               = 0;
    delay_blocks[s]           = 2;
    lane_reset_from[s]        = 0.0;
    lane_reset_rises[s]       = 0;
    overhead_sent_at[s]       = -1;
    drain_counting[s]         = 1'b0;
    drain_count[s]            = 0;
    crc_faults[s]             = 0;
    missing_faults[s]         = 0;
    sync_faults[s]            = 0;
    switch_faults[s]          = 1'b0;
    sync_fault_at[s]          = -1;
    sync_injected[s]          = 0;
    sync_fault_cycle[s]       = -1;
    sync_fault_index[s]       = -1;
    last_c[s]                 = 1'b0;
    mgmt_delivered[s]         = 16'h0;
    rx_release_on_overhead[s] = 1'b0;
    rx_release_frame[s]       = 0;
    rx_reset_after_data[s]    = -1;
    rx_data_since_overhead[s] = 0;
    update_watch[s]           = 1'b0;
    update_watch_mgmt[s]      = 16'h0;
    update_delivered[s]       = 1'b0;
    start_delivered_frame[s]  = 0;
    start_delivered_cycle[s]  = -1;
    start_delivered_block[s]  = -1;
    for (int n = 0; n < LINE; n++) begin
      line_block[s][n] = ERROR_BLOCK;
      line_kind[s][n]  = KIND_NONE;
      line_id[s][n]    = 0;
    end
  end

  function automatic logic [65:0] crc_fault(input logic [65:0] block);
    return block ^ (66'h1 << (48 + random.range(0, 15)));
  endfunction

  // An overhead that is no longer a candidate: a data or invalid sync
  // header, one bit of the type, or each bit of the O code in turn
  int missing_variant = 0;

  function automatic logic [65:0] missing_fault(input logic [65:0] block);
    int flipped;
    missing_variant = (missing_variant + 1) % 8;
    case (missing_variant)
      0:       block[65:64] = SYNC_DATA;
      1:       flipped = 8;
      3:       block[65:64] = 2'b11;
      4, 5, 6: flipped = missing_variant + 5;
      default: flipped = random.range(0, 7);
    endcase
    if (missing_variant != 0 && missing_variant != 3) block[flipped] = !block[flipped];
    return block;
  endfunction

  // Receive side disturbed, so alignment may restart at a later frame
  // start. Alignments are counted from here.
  int aligns_disturbed = 0;

  task automatic receive_disturbed(input bit far_restart);
    receive.disturbed(cycle, far_restart);
    aligns_disturbed = receive.aligns;
  endtask

  // Faults and receive resets applied to the block about to be delivered
  task automatic deliver(input int s, input longint index, inout logic [65:0] block, inout byte kind,
                         inout int unsigned id);
    overhead_t fields;
    if (index >= 0 && index < tx_count[s] && index > tx_count[s] - LINE) begin
      block = line_block[s][index % LINE];
      kind  = line_kind[s][index % LINE];
      id    = line_id[s][index % LINE];
    end
    if (kind == KIND_OVERHEAD) rx_data_since_overhead[s] = 0;
    if (kind == KIND_DATA) rx_data_since_overhead[s]++;
    if (kind == KIND_DATA && transmit.known(id) && transmit.request(id).frame_start == id) begin
      start_delivered_frame[s] = id;
      start_delivered_cycle[s] = cycle;
      start_delivered_block[s] = rx_count[s];
    end

    // The reset ends at the second rising edge after release, so the
    // overhead two deliveries on is the first block of the first cycle.
    if (rx_release_on_overhead[s] && index + 2 >= 0 && index + 2 < tx_count[s] &&
        line_kind[s][(index + 2) % LINE] == KIND_OVERHEAD) begin
      rst_rx_n[s] = 1'b1;
      rx_release_on_overhead[s] = 1'b0;
      rx_release_frame[s] = line_id[s][(index + 2) % LINE];
    end
    if (rx_reset_after_data[s] >= 0 && kind == KIND_DATA && rx_data_since_overhead[s] == rx_reset_after_data[s]) begin
      rst_rx_n[s] = 1'b0;
      rx_reset_after_data[s] = -1;
      receive_disturbed(1'b0);
    end

    if (kind == KIND_OVERHEAD) begin
      if (far_fields_on && overhead_good(block)) begin
        fields    = overhead_fields(block);
        fields.c  = far_c;
        fields.cr = far_cr;
        fields.ca = far_ca;
        block     = overhead_block(fields);
      end
      if (switch_faults[s] && block[12] != last_c[s]) begin
        last_c[s] = block[12];
        block = crc_fault(block);
        crc_expected[s]++;
      end else if (crc_faults[s] > 0) begin
        block = crc_fault(block);
        crc_faults[s]--;
        crc_expected[s]++;
      end else if (missing_faults[s] > 0) begin
        block = missing_fault(block);
        missing_faults[s]--;
      end
      last_c[s] = line_block[s][index % LINE][12];
      if (overhead_good(block) && overhead_fields(block).mgmt != mgmt_delivered[s]) begin
        events_may[EV_MGMT_RECEIVED] = 1'b1;
        mgmt_delivered[s] = overhead_fields(block).mgmt;
      end
      if (update_watch[s] && overhead_good(block) && overhead_fields(block).mgmt == update_watch_mgmt[s]) begin
        update_watch[s]     = 1'b0;
        update_delivered[s] = 1'b1;
      end
    end else if (kind == KIND_DATA) begin
      if (sync_faults[s] > 0 || (sync_fault_at[s] >= 0 && rx_count[s] >= sync_fault_at[s])) begin
        block[65:64] = random.chance(50) ? 2'b00 : 2'b11;
        if (sync_faults[s] > 0) sync_faults[s]--;
        else sync_fault_at[s] = -1;
        sync_injected[s]++;
        sync_fault_cycle[s] = cycle;
        sync_fault_index[s] = rx_count[s];
      end
    end
    receive.delivered(s, kind, id, block, $realtime * 1000.0);
  endtask

  // Overheads that lane 0 sends for the frames requested in a span of
  // cycles, with the C they must carry and CA 0
  longint sent_watch_from = NEVER;
  longint sent_watch_to   = NEVER;
  logic   sent_watch_c    = 1'b0;
  int     sent_watched    = 0;

  task automatic watch_sent(input int unsigned frame, input logic [65:0] block);
    longint requested;
    if (!transmit.known(frame)) return;
    requested = transmit.request(frame).cycle;
    if (requested < sent_watch_from || requested > sent_watch_to) return;
    sent_watched++;
    if (block[14]) fail($sformatf("frame %0d requested in cycle %0d sent CA 1 with CR cleared by the restart",
                                  frame, requested));
    if (block[12] != sent_watch_c)
      fail($sformatf("frame %0d requested in cycle %0d sent C %0d with CA cleared by the restart",
                     frame, requested, block[12]));
  endtask

  for (genvar g = 0; g < SECTIONS; g++) begin : lanes
    // Both resets reach the lane side asynchronously, so it sends the error
    // block from the first tx_clk rising edge after either is asserted. An
    // edge at the very time of the assertion is not counted.
    always @(rst_core_n, rst_tx_n[g]) begin
      if (rst_core_n && rst_tx_n[g]) begin
        lane_reset_from[g]  = -1.0;
        lane_reset_rises[g] = 0;
      end else if (lane_reset_from[g] < 0.0) begin
        lane_reset_from[g] = $realtime;
      end
    end

    always @(posedge tx_clk[g]) begin
      if (lane_reset_from[g] >= 0.0 && $realtime > lane_reset_from[g]) lane_reset_rises[g]++;
    end

    always @(negedge tx_clk[g]) begin
      byte         kind;
      int unsigned id;
      kind = KIND_NONE;
      id   = 0;
      if (monitors_on && !finishing) begin
        transmit.lane_block(g, lane_tx_data[g], cycle, $realtime * 1000.0, lane_reset_rises[g] > 0, kind, id);
        report();
        if (kind == KIND_OVERHEAD) overhead_sent_at[g] = tx_count[g];
        if (kind == KIND_OVERHEAD && g == 0) watch_sent(id, lane_tx_data[g]);
        if (drain_counting[g] && lane_tx_data[g] == ERROR_BLOCK && drain_count[g] > 0) drain_counting[g] = 1'b0;
        if (drain_counting[g] && lane_tx_data[g] != ERROR_BLOCK) drain_count[g]++;
      end
      line_block[g][tx_count[g] % LINE] = lane_tx_data[g];
      line_kind[g][tx_count[g] % LINE]  = kind;
      line_id[g][tx_count[g] % LINE]    = id;
      tx_count[g] = tx_count[g] + 1;
    end

    always @(negedge rx_clk[g]) begin
      logic [65:0] block;
      byte         kind;
      int unsigned id;
      block = ERROR_BLOCK;
      kind  = KIND_NONE;
      id    = 0;
      deliver(g, rx_count[g] - longint'(delay_blocks[g]), block, kind, id);
      lane_rx_data[g] = block;
      rx_count[g] = rx_count[g] + 1;
    end
  end

  // ==========================================================================
  // Receive checker
  // ==========================================================================
  longint rx_beats     = 0;
  longint rx_last_beat = -1;
  int     aligns_seen  = 0;

  // Between beats the flags read 0, in a core reset too, and the blocks
  // hold from the first cycle seen out of core reset
  logic [527:0] last_rx_data = 528'h0;
  bit           rx_holding   = 1'b0;

  always @(negedge core_clk) begin
    if (!rst_core_n || !monitors_on) rx_holding = 1'b0;
    if (monitors_on && !finishing && !rtr_rxd_valid) begin
      if (rtr_rxd_client != 0 || rtr_rxd_used != 0 || rtr_rxd_error != 0)
        fail($sformatf("between beats client %h used %h error %h%s", rtr_rxd_client, rtr_rxd_used, rtr_rxd_error,
                       rst_core_n ? "" : " in a core reset"));
    end
    if (monitors_on && !finishing && rst_core_n && !rtr_rxd_valid) begin
      if (rx_holding && rtr_rxd_data != last_rx_data) fail("between beats rtr_rxd_data changed");
    end
    if (rst_core_n && monitors_on) begin
      last_rx_data = rtr_rxd_data;
      rx_holding   = 1'b1;
    end
    if (monitors_on && !finishing && rst_core_n && rtr_rxd_valid) begin
      rx_beats++;
      rx_last_beat = cycle;
      if (cycle > rx_silent_from) fail("receive beat while RX_ENABLE is 0");
      aligns_seen = receive.aligns;
      receive.beat(cycle, rtr_rxd_data, rtr_rxd_client, rtr_rxd_used, rtr_rxd_error);
      report();
      if (receive.aligns != aligns_seen)
        note($sformatf("aligned at frame %0d of start %0d, overheads %.1f ns apart", receive.align_frame,
                       transmit.request(receive.align_frame).epoch, receive.align_spread_ns));
      if (receive.mgmt_changed) begin
        events_must[EV_MGMT_RECEIVED] = 1'b1;
        receive.mgmt_changed = 1'b0;
      end
      if (measure_on && receive.tracking) begin
        if (receive.frame_began && rx_window_first >= 0 && rx_figure == 0.0) begin
          rx_figure  = real'(8 * rx_window_beats) / real'(cycle - rx_window_first);
          measure_on = tx_figure == 0.0;
        end
        if (receive.frame_began && rx_window_first < 0) rx_window_first = cycle;
        if (rx_window_first >= 0) rx_window_beats++;
      end
    end
  end

  // ==========================================================================
  // Reset behaviour at the ports
  // ==========================================================================
  longint core_reset_from = NEVER;
  longint cfg_reset_from  = NEVER;

  always @(negedge core_clk) begin
    if (!rst_core_n && core_reset_from == NEVER) core_reset_from = cycle;
    if (rst_core_n) core_reset_from = NEVER;
    if (monitors_on && !rst_core_n && cycle > core_reset_from + 1) begin
      if (rtr_txq_valid) fail("request issued while the core is in reset");
      if (rtr_rxd_valid) fail("receive beat while the core is in reset");
    end
  end

  // cfg_clk while rst_core_n and rst_cfg_n are both asserted: it keeps
  // running at half the core rate, so the cfg domain takes its reset at a
  // rising edge by the second core_clk rising edge, and the slave's readies,
  // valids and cfg_irq are 0 from then until the fourth edge after the first
  // release. After that release cfg_clk is low at the third edge and rises
  // at the fourth. The resets are sampled at the rising edges, where the
  // bench never moves them, and so is cfg_clk_out before each edge.
  int   both_edges     = 0;
  int   release_edges  = 0;
  int   stop_cfg_edges = 0;
  logic cfg_clk_before = 1'b0;

  always @(posedge core_clk) begin
    cfg_clk_before = cfg_clk_out;
    if (clocks_ready && !rst_core_n && !rst_cfg_n) begin
      if (both_edges == 0) stop_cfg_edges = 0;
      both_edges++;
      release_edges = 0;
    end else if (both_edges > 1 && release_edges < 4) begin
      release_edges++;
    end else begin
      both_edges    = 0;
      release_edges = 0;
    end
  end

  always @(negedge core_clk) begin
    if (both_edges > 0 && release_edges == 0 && cfg_clk_out === 1'b1 && cfg_clk_before === 1'b0)
      stop_cfg_edges++;
    if (both_edges > 2 && release_edges == 0 && cfg_clk_out === cfg_clk_before)
      fail("cfg_clk_out not running at half rate with both resets asserted");
    if (both_edges > 1 && release_edges == 0 && stop_cfg_edges == 0)
      fail("no cfg_clk_out rising edge by the second core edge with both resets asserted");
    if (release_edges == 3 && cfg_clk_out !== 1'b0)
      fail("cfg_clk_out not low at the third core edge after the resets were released");
    if (release_edges == 4 && cfg_clk_out !== 1'b1)
      fail("cfg_clk_out not high at the fourth core edge after the resets were released");
    if (both_edges > 1) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0)
        fail($sformatf("AXI ready not 0 after both resets (%0d edges, %0d after release)", both_edges, release_edges));
      if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
        fail($sformatf("AXI response valid not 0 after both resets (%0d edges, %0d after release)",
                       both_edges, release_edges));
      if (cfg_irq !== 1'b0)
        fail($sformatf("cfg_irq not 0 after both resets (%0d edges, %0d after release)", both_edges, release_edges));
    end
  end

  // The slave's outputs fall at the first cfg_clk rising edge in reset
  int cfg_reset_edges = 0;

  always @(posedge cfg_clk_out) cfg_reset_edges = rst_cfg_n ? 0 : cfg_reset_edges + 1;

  always @(negedge core_clk) begin
    if (!rst_cfg_n && cfg_reset_from == NEVER) cfg_reset_from = cycle;
    if (rst_cfg_n) cfg_reset_from = NEVER;
    if (monitors_on && !rst_cfg_n && cfg_reset_edges > 0) begin
      if (cfg_awready || cfg_wready || cfg_arready)
        fail("AXI ready high while the configuration is in reset");
      if (cfg_bvalid || cfg_rvalid)
        fail("AXI response valid while the configuration is in reset");
      if (cfg_irq)
        fail("cfg_irq high while the configuration is in reset");
    end
  end

`include "msl_tb_axi.svh"
`include "msl_tb_steps.svh"
`include "msl_tb_runs.svh"

endmodule
