// ============================================================================
// msl_section_reset_tb.sv : four-state outputs of msl_section after reset
// ============================================================================
`timescale 1ps/1fs

module msl_section_reset_tb;

  import msl_pkg::*;

  // Judged outputs
  localparam int TXB_REQ      = 0;
  localparam int RXB_WR       = 1;
  localparam int OH_UPDATE    = 2;
  localparam int TX_READY     = 3;
  localparam int TX_UNDERFLOW = 4;
  localparam int RX_LOCK      = 5;
  localparam int CRC_ERROR    = 6;
  localparam int OH_MISSING   = 7;
  localparam int SYNC_ERROR   = 8;
  localparam int SCAN_OUT     = 9;
  localparam int RXB_DATA     = 10;
  localparam int OH_FIELDS    = 11;
  localparam int IN_RESET     = 12;
  localparam int LANE         = 13;
  localparam int CHECKS       = 14;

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

  function automatic string state(input bit unknown);
    if (unknown) return "unknown";
    return "known";
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic tx_clk     = 1'b0;
  logic rx_clk     = 1'b0;
  int   core_edges = 0;
  int   tx_edges   = 0;
  int   rx_edges   = 0;

  always #426.6665 core_clk = !core_clk;
  always @(posedge core_clk) core_edges++;

  initial begin
    #113;
    forever #640 tx_clk = !tx_clk;
  end

  initial begin
    #271;
    forever #640 rx_clk = !rx_clk;
  end

  always @(posedge tx_clk) tx_edges++;
  always @(posedge rx_clk) rx_edges++;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n;
  logic         tx_rst_n;
  logic         rx_rst_n;
  logic [2:0]   scan_out;
  logic [65:0]  lane_tx_data;
  logic         txb_req;
  logic         rxb_wr;
  logic [255:0] rxb_data;
  logic         oh_rx_update;
  logic [7:0]   oh_rx_group;
  logic [7:0]   oh_rx_phy;
  logic [15:0]  oh_rx_mgmt;
  logic         sts_tx_ready;
  logic         sts_tx_underflow;
  logic         sts_rx_lock;
  logic         sts_rx_crc_error;
  logic         sts_rx_oh_missing;
  logic         sts_rx_sync_error;

  msl_section u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (3'd0),
    .scan_out          (scan_out),
    .lane_tx_data      (lane_tx_data),
    .lane_rx_data      (PAD_BLOCK),
    .txb_req           (txb_req),
    .txb_valid         (1'b0),
    .txb_data          (256'd0),
    .rxb_wr            (rxb_wr),
    .rxb_data          (rxb_data),
    .oh_tx_mgmt        (16'd0),
    .oh_rx_update      (oh_rx_update),
    .oh_rx_group       (oh_rx_group),
    .oh_rx_phy         (oh_rx_phy),
    .oh_rx_mgmt        (oh_rx_mgmt),
    .ctl_spacing       (10'd1023),
    .ctl_group         (8'd0),
    .ctl_phy           (8'd0),
    .ctl_tx_flush      (1'b0),
    .sts_tx_ready      (sts_tx_ready),
    .sts_tx_underflow  (sts_tx_underflow),
    .sts_rx_lock       (sts_rx_lock),
    .sts_rx_crc_error  (sts_rx_crc_error),
    .sts_rx_oh_missing (sts_rx_oh_missing),
    .sts_rx_sync_error (sts_rx_sync_error)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // core_rst_n comes from the top's synchronizer, so it is released 100 ps
  // after a core edge and the reset ends at the next edge. The lane resets
  // are asynchronous.
  bit core_done = 0;
  int core_release;

  initial begin
    #1 core_rst_n = 1'b0;
    do @(posedge core_clk); while (core_edges < 48 || tx_edges < 16 || rx_edges < 16);
    #100 core_rst_n = 1'b1;
    core_release = core_edges;
    @(posedge core_clk);
    core_done = 1;
  end

  initial begin
    #1 tx_rst_n = 1'b0;
    do @(posedge tx_clk); while (tx_edges < 16 || core_edges < 16);
    #100 tx_rst_n = 1'b1;
  end

  initial begin
    #1 rx_rst_n = 1'b0;
    do @(posedge rx_clk); while (rx_edges < 16 || core_edges < 16);
    #100 rx_rst_n = 1'b1;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================
  // No transfer is offered while the core is in reset.
  always @(negedge core_clk) begin
    if (core_edges >= 8 && !core_done) begin
      check(IN_RESET, txb_req === 1'b0 && rxb_wr === 1'b0);
    end

    if (core_done) begin
      check(TXB_REQ,      !$isunknown(txb_req));
      check(RXB_WR,       !$isunknown(rxb_wr));
      check(OH_UPDATE,    !$isunknown(oh_rx_update));
      check(TX_READY,     !$isunknown(sts_tx_ready));
      check(TX_UNDERFLOW, !$isunknown(sts_tx_underflow));
      check(RX_LOCK,      !$isunknown(sts_rx_lock));
      check(CRC_ERROR,    !$isunknown(sts_rx_crc_error));
      check(OH_MISSING,   !$isunknown(sts_rx_oh_missing));
      check(SYNC_ERROR,   !$isunknown(sts_rx_sync_error));
      check(SCAN_OUT,     !$isunknown(scan_out));
      if (rxb_wr === 1'b1) check(RXB_DATA, !$isunknown(rxb_data));
      if (oh_rx_update === 1'b1) check(OH_FIELDS, !$isunknown({oh_rx_group, oh_rx_phy, oh_rx_mgmt}));
    end
  end

  // No path buffer word is ever offered, so the transmit FIFO stays empty
  // and the lane sends the error block, in reset and after it.
  always @(negedge tx_clk) begin
    if (tx_edges >= 8) check(LANE, lane_tx_data === ERROR_BLOCK);
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int passed;
    int failed;

    name[TXB_REQ]      = "txb_req";               window[TXB_REQ]      = "after core reset";
    name[RXB_WR]       = "rxb_wr";                window[RXB_WR]       = "after core reset";
    name[OH_UPDATE]    = "oh_rx_update";          window[OH_UPDATE]    = "after core reset";
    name[TX_READY]     = "sts_tx_ready";          window[TX_READY]     = "after core reset";
    name[TX_UNDERFLOW] = "sts_tx_underflow";      window[TX_UNDERFLOW] = "after core reset";
    name[RX_LOCK]      = "sts_rx_lock";           window[RX_LOCK]      = "after core reset";
    name[CRC_ERROR]    = "sts_rx_crc_error";      window[CRC_ERROR]    = "after core reset";
    name[OH_MISSING]   = "sts_rx_oh_missing";     window[OH_MISSING]   = "after core reset";
    name[SYNC_ERROR]   = "sts_rx_sync_error";     window[SYNC_ERROR]   = "after core reset";
    name[SCAN_OUT]     = "scan_out";              window[SCAN_OUT]     = "after core reset";
    name[RXB_DATA]     = "rxb_data";              window[RXB_DATA]     = "while rxb_wr";
    name[OH_FIELDS]    = "oh_rx_group, phy, mgmt"; window[OH_FIELDS]   = "while oh_rx_update";
    name[IN_RESET]     = "txb_req, rxb_wr at 0";  window[IN_RESET]     = "in core reset";
    name[LANE]         = "lane_tx_data error";    window[LANE]         = "from lane edge 8";

    wait (core_done);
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

    // Reported only
    $display("not judged, at the end: rxb_data %0s, oh_rx_group %0s, oh_rx_phy %0s, oh_rx_mgmt %0s",
             state($isunknown(rxb_data)), state($isunknown(oh_rx_group)),
             state($isunknown(oh_rx_phy)), state($isunknown(oh_rx_mgmt)));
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
