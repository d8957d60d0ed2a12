// ============================================================================
// msl_section_xcheck_tb.sv : four-state check of section outputs after reset
// ============================================================================
`timescale 1ps/1ps

module msl_section_xcheck_tb;

  import msl_pkg::*;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [2:0]   scan_out;
  logic [65:0]  lane_rx_data = {2'b10, {8{7'h1E}}, 8'h1E};
  logic [65:0]  lane_tx_data;
  logic         txb_req;
  logic         txb_valid = 1'b0;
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

  always #427 core_clk = !core_clk;
  always #640 tx_clk = !tx_clk;
  always #641 rx_clk = !rx_clk;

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
    .scan_in           (3'b000),
    .scan_out          (scan_out),
    .lane_tx_data      (lane_tx_data),
    .lane_rx_data      (lane_rx_data),
    .txb_req           (txb_req),
    .txb_valid         (txb_valid),
    .txb_data          (256'd0),
    .rxb_wr            (rxb_wr),
    .rxb_data          (rxb_data),
    .oh_tx_mgmt        (16'h0000),
    .oh_rx_update      (oh_rx_update),
    .oh_rx_group       (oh_rx_group),
    .oh_rx_phy         (oh_rx_phy),
    .oh_rx_mgmt        (oh_rx_mgmt),
    .ctl_spacing       (10'd1023),
    .ctl_group         (8'h00),
    .ctl_phy           (8'h00),
    .ctl_tx_flush      (1'b0),
    .sts_tx_ready      (sts_tx_ready),
    .sts_tx_underflow  (sts_tx_underflow),
    .sts_rx_lock       (sts_rx_lock),
    .sts_rx_crc_error  (sts_rx_crc_error),
    .sts_rx_oh_missing (sts_rx_oh_missing),
    .sts_rx_sync_error (sts_rx_sync_error)
  );

  // Control outputs, checked in every cycle after the reset has acted
  logic [52:0] control;

  assign control = {scan_out, txb_req, rxb_wr, oh_rx_update, oh_rx_group, oh_rx_phy, oh_rx_mgmt,
                    sts_tx_ready, sts_tx_underflow, sts_rx_lock, sts_rx_crc_error,
                    sts_rx_oh_missing, sts_rx_sync_error, 12'd0};

  initial begin
    repeat (3) @(negedge core_clk);
    for (int i = 0; i < 60; i++) begin
      @(negedge core_clk);
      check(!$isunknown(control), "control outputs known in reset");
      check(!$isunknown(lane_tx_data) || i < 2, "lane output known in reset");
    end
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(negedge core_clk);
      check(!$isunknown(control), "control outputs known after reset");
      check(!$isunknown(lane_tx_data), "lane output known after reset");
      // Answer each request with an empty word so the transmit side moves
      txb_valid = txb_req;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_section_xcheck_tb failed");
    $finish;
  end

endmodule
