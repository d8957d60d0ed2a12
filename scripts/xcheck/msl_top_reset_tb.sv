// ============================================================================
// msl_top_reset_tb.sv : four-state outputs of msl_top after reset
// ============================================================================
`timescale 1ps/1fs

module msl_top_reset_tb;

  import msl_pkg::*;

  // Judged outputs
  localparam int TXQ_VALID    = 0;
  localparam int RXD_VALID    = 1;
  localparam int AWREADY      = 2;
  localparam int WREADY       = 3;
  localparam int BVALID       = 4;
  localparam int ARREADY      = 5;
  localparam int RVALID       = 6;
  localparam int IRQ          = 7;
  localparam int CLK_OUT      = 8;
  localparam int BRESP        = 9;
  localparam int RRESP        = 10;
  localparam int RDATA        = 11;
  localparam int TXQ_DATA     = 12;
  localparam int RXD_DATA     = 13;
  localparam int CORE_IN_RST  = 14;
  localparam int CFG_IN_RST   = 15;
  localparam int READ_BACK    = 16;
  localparam int LANE         = 17;
  localparam int CFG_ALONE    = 25;
  localparam int IRQ_RAISED   = 26;
  localparam int CHECKS       = 27;

  string    name       [CHECKS];
  string    window     [CHECKS];
  int       samples    [CHECKS];
  int       misses     [CHECKS];
  realtime  first_miss [CHECKS];

  task automatic check(input int index, input bit ok);
    samples[index]++;
    if (!ok) begin
      if (misses[index] == 0) first_miss[index] = $realtime;
      misses[index]++;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Core 853.333 ps, lanes 1280 ps, each lane at its own phase
  logic       core_clk = 1'b0;
  logic [7:0] tx_clk   = '0;
  logic [7:0] rx_clk   = '0;
  int         core_edges = 0;
  int         tx_edges [8];
  int         rx_edges [8];

  always #426.6665 core_clk = !core_clk;
  always @(posedge core_clk) core_edges++;

  for (genvar s = 0; s < 8; s++) begin : lane_clocks
    initial begin
      #(97.0 * s + 13.0);
      forever #640 tx_clk[s] = !tx_clk[s];
    end

    initial begin
      #(151.0 * s + 59.0);
      forever #640 rx_clk[s] = !rx_clk[s];
    end

    always @(posedge tx_clk[s]) tx_edges[s]++;
    always @(posedge rx_clk[s]) rx_edges[s]++;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              rst_core_n;
  logic              rst_cfg_n;
  logic [7:0]        rst_tx_n;
  logic [7:0]        rst_rx_n;
  logic              cfg_clk_out;
  logic [25:0]       scan_out;

  logic              rtr_txq_valid;
  logic [31:0]       rtr_txq_client;
  logic [7:0]        rtr_txq_used;
  logic              rtr_rxd_valid;
  logic [31:0]       rtr_rxd_client;
  logic [7:0]        rtr_rxd_used;
  logic [527:0]      rtr_rxd_data;
  logic [7:0]        rtr_rxd_error;

  logic              cfg_awvalid = 1'b0;
  logic              cfg_awready;
  logic [11:0]       cfg_awaddr  = '0;
  logic              cfg_wvalid  = 1'b0;
  logic              cfg_wready;
  logic [31:0]       cfg_wdata   = '0;
  logic [3:0]        cfg_wstrb   = '0;
  logic              cfg_bvalid;
  logic [1:0]        cfg_bresp;
  logic              cfg_arvalid = 1'b0;
  logic              cfg_arready;
  logic [11:0]       cfg_araddr  = '0;
  logic              cfg_rvalid;
  logic [31:0]       cfg_rdata;
  logic [1:0]        cfg_rresp;
  logic              cfg_irq;

  logic [7:0][65:0]  lane_tx_data;

  msl_top u_dut (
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
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (26'd0),
    .scan_out       (scan_out),
    .rtr_txq_valid  (rtr_txq_valid),
    .rtr_txq_client (rtr_txq_client),
    .rtr_txq_used   (rtr_txq_used),
    .rtr_txd_valid  (1'b0),
    .rtr_txd_data   (528'd0),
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
    .cfg_bready     (1'b1),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (1'b1),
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
    .lane0_rx_data  (PAD_BLOCK),
    .lane1_rx_data  (PAD_BLOCK),
    .lane2_rx_data  (PAD_BLOCK),
    .lane3_rx_data  (PAD_BLOCK),
    .lane4_rx_data  (PAD_BLOCK),
    .lane5_rx_data  (PAD_BLOCK),
    .lane6_rx_data  (PAD_BLOCK),
    .lane7_rx_data  (PAD_BLOCK)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Every reset starts unknown, is asserted together at 1 ps and is released
  // 100 ps after the edge on which its minimum length is met.
  bit core_done = 0;
  bit cfg_done  = 0;
  int core_release;

  function automatic bit lanes_counted(input int edges);
    for (int s = 0; s < 8; s++) begin
      if (tx_edges[s] < edges || rx_edges[s] < edges) return 0;
    end
    return 1;
  endfunction

  initial begin
    #1 rst_core_n = 1'b0;
    do @(posedge core_clk); while (core_edges < 48 || !lanes_counted(16));
    #100 rst_core_n = 1'b1;
    core_release = core_edges;
    repeat (2) @(posedge core_clk);
    core_done = 1;
  end

  // The divider takes its phase at the third core edge after the release.
  // In four states its first rising edge is the fourth, so the cfg reset
  // ends at the sixth.
  int cfg_release;

  initial begin
    #1 rst_cfg_n = 1'b0;
    do @(posedge core_clk); while (core_edges < 16);
    #100 rst_cfg_n = 1'b1;
    cfg_release = core_edges;
    repeat (8) @(posedge core_clk);
    cfg_done = 1;
  end

  for (genvar s = 0; s < 8; s++) begin : lane_resets
    initial begin
      #1 rst_tx_n[s] = 1'b0;
      do @(posedge tx_clk[s]); while (tx_edges[s] < 16 || core_edges < 16);
      #100 rst_tx_n[s] = 1'b1;
    end

    initial begin
      #1 rst_rx_n[s] = 1'b0;
      do @(posedge rx_clk[s]); while (rx_edges[s] < 16 || core_edges < 16);
      #100 rst_rx_n[s] = 1'b1;
    end
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================
  // The divider has no reset and runs through the power-up reset. From an
  // unknown start it stays unknown in four states until the first core
  // cycle after the double reset sets its phase, at the third core edge
  // after rst_cfg_n is released here. Silicon runs from either value, but
  // the simulator cannot tell which. cfg_clk_out is therefore judged known
  // from that edge, and the cfg outputs at 0 in a cfg reset only after a
  // known cfg_clk_out rising edge in it. The power-up reset is judged from
  // the first edge of the restarted divider, and a later cfg reset alone
  // from its first cfg edge. The cfg outputs in the power-up double reset
  // before the phase is known are not judged, and the report lists them.
  //
  // A cfg reset window runs from the first known cfg_clk_out rising edge
  // after rst_cfg_n is asserted to the second after its release, where the
  // reset ends.
  logic cfg_clk_last      = 1'bx;
  bit   cfg_reset_on      = 1'b0;
  bit   cfg_alone         = 1'b0;
  int   cfg_rises         = 0;
  int   cfg_release_rises = 0;

  always @(rst_cfg_n) begin
    if (rst_cfg_n === 1'b0) begin
      cfg_reset_on      = 1'b1;
      cfg_rises         = 0;
      cfg_release_rises = 0;
    end
  end

  always @(cfg_clk_out) begin
    if (cfg_reset_on && cfg_clk_last === 1'b0 && cfg_clk_out === 1'b1) begin
      cfg_rises++;
      if (rst_cfg_n === 1'b1) cfg_release_rises++;
      if (cfg_release_rises > 2) cfg_reset_on = 1'b0;
    end
    cfg_clk_last = cfg_clk_out;
  end

  // Outputs on core and cfg are read in the middle of the core cycle. From
  // the eighth edge of reset on, the outputs that the core reset holds must
  // already show their reset values.
  always @(negedge core_clk) begin
    if (core_edges >= 8 && !core_done) begin
      check(CORE_IN_RST, rtr_txq_valid === 1'b0 && rtr_rxd_valid === 1'b0);
    end
    if (cfg_reset_on && cfg_rises > 0) begin
      check(cfg_alone ? CFG_ALONE : CFG_IN_RST,
            {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq} === 6'b0);
    end
    if (cfg_release > 0 && core_edges >= cfg_release + 3) begin
      check(CLK_OUT, !$isunknown(cfg_clk_out));
    end

    if (core_done) begin
      check(TXQ_VALID, !$isunknown(rtr_txq_valid));
      check(RXD_VALID, !$isunknown(rtr_rxd_valid));
      if (rtr_txq_valid === 1'b1) check(TXQ_DATA, !$isunknown({rtr_txq_client, rtr_txq_used}));
      if (rtr_rxd_valid === 1'b1) begin
        check(RXD_DATA, !$isunknown({rtr_rxd_client, rtr_rxd_used, rtr_rxd_data, rtr_rxd_error}));
      end
    end

    if (cfg_done) begin
      check(AWREADY, !$isunknown(cfg_awready));
      check(WREADY,  !$isunknown(cfg_wready));
      check(BVALID,  !$isunknown(cfg_bvalid));
      check(ARREADY, !$isunknown(cfg_arready));
      check(RVALID,  !$isunknown(cfg_rvalid));
      check(IRQ,     !$isunknown(cfg_irq));
      if (cfg_bvalid === 1'b1) check(BRESP, !$isunknown(cfg_bresp));
      if (cfg_rvalid === 1'b1) begin
        check(RRESP, !$isunknown(cfg_rresp));
        check(RDATA, !$isunknown(cfg_rdata));
      end
    end
  end

  // TX_ENABLE stays 0, so every transmit FIFO stays empty and every lane
  // sends the error block, in reset and after it.
  for (genvar s = 0; s < 8; s++) begin : lane_checks
    always @(negedge tx_clk[s]) begin
      if (tx_edges[s] >= 8) check(LANE + s, lane_tx_data[s] === ERROR_BLOCK);
    end
  end

  // ==========================================================================
  // Configuration accesses
  // ==========================================================================
  // The master runs on cfg_clk_out and drives 100 ps after its edge. A
  // handshake is seen in the middle of the cycle before the edge that takes
  // it.
  localparam int AR = 0;
  localparam int R  = 1;
  localparam int AW = 2;
  localparam int B  = 3;

  int          axi_timeouts = 0;
  logic [31:0] read_data;

  task automatic wait_high(input int channel);
    logic [3:0] ready;
    for (int i = 0; i < 32; i++) begin
      @(negedge cfg_clk_out);
      ready = {cfg_bvalid, cfg_awready, cfg_rvalid, cfg_arready};
      if (ready[channel] === 1'b1) return;
    end
    axi_timeouts++;
  endtask

  function automatic string state(input bit unknown);
    if (unknown) return "unknown";
    return "known";
  endfunction

  task automatic axi_read(input logic [11:0] address);
    @(posedge cfg_clk_out);
    #100;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    wait_high(AR);
    @(posedge cfg_clk_out);
    #100 cfg_arvalid = 1'b0;
    wait_high(R);
    read_data = cfg_rdata;
    @(posedge cfg_clk_out);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk_out);
    #100;
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    wait_high(AW);
    @(posedge cfg_clk_out);
    #100;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    wait_high(B);
    @(posedge cfg_clk_out);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int passed;
    int failed;

    name[TXQ_VALID]   = "rtr_txq_valid";       window[TXQ_VALID]   = "after core reset";
    name[RXD_VALID]   = "rtr_rxd_valid";       window[RXD_VALID]   = "after core reset";
    name[AWREADY]     = "cfg_awready";         window[AWREADY]     = "after cfg reset";
    name[WREADY]      = "cfg_wready";          window[WREADY]      = "after cfg reset";
    name[BVALID]      = "cfg_bvalid";          window[BVALID]      = "after cfg reset";
    name[ARREADY]     = "cfg_arready";         window[ARREADY]     = "after cfg reset";
    name[RVALID]      = "cfg_rvalid";          window[RVALID]      = "after cfg reset";
    name[IRQ]         = "cfg_irq";             window[IRQ]         = "after cfg reset";
    name[CLK_OUT]     = "cfg_clk_out";         window[CLK_OUT]     = "from release edge 3";
    name[BRESP]       = "cfg_bresp";           window[BRESP]       = "while cfg_bvalid";
    name[RRESP]       = "cfg_rresp";           window[RRESP]       = "while cfg_rvalid";
    name[RDATA]       = "cfg_rdata";           window[RDATA]       = "while cfg_rvalid";
    name[TXQ_DATA]    = "rtr_txq_client, used";  window[TXQ_DATA]    = "while rtr_txq_valid";
    name[RXD_DATA]    = "rtr_rxd_ other outputs"; window[RXD_DATA]   = "while rtr_rxd_valid";
    name[CORE_IN_RST] = "router valids at 0";    window[CORE_IN_RST] = "in core reset";
    name[CFG_IN_RST]  = "cfg ready, valid, irq 0"; window[CFG_IN_RST] = "power-up, known edge";
    name[CFG_ALONE]   = "cfg ready, valid, irq 0"; window[CFG_ALONE]  = "in cfg reset alone";
    name[IRQ_RAISED]  = "cfg_irq at 1";          window[IRQ_RAISED]  = "before cfg reset";
    name[READ_BACK]   = "ID and GROUP read back"; window[READ_BACK]  = "after cfg reset";
    for (int s = 0; s < 8; s++) begin
      name[LANE + s]   = $sformatf("lane%0d_tx_data error", s);
      window[LANE + s] = "from lane edge 8";
    end

    wait (core_done && cfg_done);
    repeat (20) @(posedge core_clk);

    // Every register the map names at its first and last index, an address
    // outside the map, and one write. ID and GROUP show that the accesses
    // took effect.
    axi_read('h000);
    check(READ_BACK, read_data === 32'h4D53_4C01);
    for (int address = 'h004; address <= 'h024; address += 4) axi_read(address);
    for (int address = 'h040; address <= 'h0BC; address += 4) axi_read(address);
    axi_read('h400);
    axi_read('h53C);
    axi_read('h600);
    axi_read('h73C);
    axi_read('h800);
    axi_read('h93C);
    axi_read('hA00);
    axi_read('hB3C);
    axi_read('hFFC);
    axi_write('h008, 32'h0000_005A);
    axi_read('h008);
    check(READ_BACK, read_data === 32'h0000_005A);

    // cfg_irq raised by a rejected SPACING write
    axi_write('h01C, 32'h0000_0080);
    axi_write('h00C, 32'h0000_0005);
    repeat (8) @(posedge core_clk);
    check(IRQ_RAISED, cfg_irq === 1'b1);

    // cfg reset alone for its minimum length, with a read offered through
    // it and answered after it
    cfg_alone = 1'b1;
    @(posedge core_clk);
    fork
      begin
        #100 rst_cfg_n = 1'b0;
        repeat (16) @(posedge core_clk);
        #100 rst_cfg_n = 1'b1;
      end
      begin
        #200;
        axi_read('h000);
      end
    join
    check(READ_BACK, read_data === 32'h4D53_4C01);

    repeat (400) @(posedge core_clk);

    // Report
    passed = 0;
    failed = 0;
    $display("%-26s %-20s %8s %8s  %s", "output", "judged", "samples", "misses", "first miss");
    for (int i = 0; i < CHECKS; i++) begin
      if (misses[i] == 0) passed++;
      else failed++;
      if (misses[i] == 0) begin
        $display("%-26s %-20s %8d %8d  -", name[i], window[i], samples[i], misses[i]);
      end else begin
        $display("%-26s %-20s %8d %8d  %0.3f ns", name[i], window[i], samples[i], misses[i],
                 first_miss[i] / 1000.0);
      end
    end
    if (axi_timeouts != 0) begin
      $display("%0d configuration handshakes timed out", axi_timeouts);
      failed++;
    end

    // Reported only
    $display("not judged, at the end: rtr_txq_client %0s, rtr_txq_used %0s, rtr_rxd_client %0s,",
             state($isunknown(rtr_txq_client)), state($isunknown(rtr_txq_used)),
             state($isunknown(rtr_rxd_client)));
    $display("  rtr_rxd_used %0s, rtr_rxd_data %0s, rtr_rxd_error %0s, cfg_rdata %0s",
             state($isunknown(rtr_rxd_used)), state($isunknown(rtr_rxd_data)),
             state($isunknown(rtr_rxd_error)), state($isunknown(cfg_rdata)));
    $display("not judged in four states: cfg ready, valid and irq at 0 in the power-up double reset");
    $display("  up to core edge %0d, and cfg_clk_out before it, while the divider's phase is unknown",
             cfg_release + 3);
    $display("core reset released after core edge %0d, run ended at core edge %0d", core_release, core_edges);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("xcheck: PASS");
    else $display("xcheck: FAIL");
    $finish;
  end

  initial begin
    #10_000_000;
    $display("xcheck: FAIL: the run did not end within 10 us");
    $finish;
  end

endmodule
