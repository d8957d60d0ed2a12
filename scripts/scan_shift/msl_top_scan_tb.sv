// ============================================================================
// msl_top_scan_tb.sv : scan shift of the top and partition netlists
// ============================================================================
`timescale 1ns/1ps

module msl_top_scan_tb;

  logic        scan_clk;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

  // Shift mode
  // Functional clocks stay low, because the clock muxes select scan_clk.
  msl_top u_dut (
    .core_clk       (1'b0),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .cfg_clk_out    (),
    .tx_clk0        (1'b0),
    .tx_clk1        (1'b0),
    .tx_clk2        (1'b0),
    .tx_clk3        (1'b0),
    .tx_clk4        (1'b0),
    .tx_clk5        (1'b0),
    .tx_clk6        (1'b0),
    .tx_clk7        (1'b0),
    .rx_clk0        (1'b0),
    .rx_clk1        (1'b0),
    .rx_clk2        (1'b0),
    .rx_clk3        (1'b0),
    .rx_clk4        (1'b0),
    .rx_clk5        (1'b0),
    .rx_clk6        (1'b0),
    .rx_clk7        (1'b0),
    .rst_tx_n0      (1'b1),
    .rst_tx_n1      (1'b1),
    .rst_tx_n2      (1'b1),
    .rst_tx_n3      (1'b1),
    .rst_tx_n4      (1'b1),
    .rst_tx_n5      (1'b1),
    .rst_tx_n6      (1'b1),
    .rst_tx_n7      (1'b1),
    .rst_rx_n0      (1'b1),
    .rst_rx_n1      (1'b1),
    .rst_rx_n2      (1'b1),
    .rst_rx_n3      (1'b1),
    .rst_rx_n4      (1'b1),
    .rst_rx_n5      (1'b1),
    .rst_rx_n6      (1'b1),
    .rst_rx_n7      (1'b1),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rtr_txq_valid  (),
    .rtr_txq_client (),
    .rtr_txq_used   (),
    .rtr_txd_valid  (1'b0),
    .rtr_txd_data   (528'd0),
    .rtr_rxd_valid  (),
    .rtr_rxd_client (),
    .rtr_rxd_used   (),
    .rtr_rxd_data   (),
    .rtr_rxd_error  (),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (),
    .cfg_awaddr     (12'd0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'd0),
    .cfg_bvalid     (),
    .cfg_bready     (1'b0),
    .cfg_bresp      (),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (),
    .cfg_araddr     (12'd0),
    .cfg_rvalid     (),
    .cfg_rready     (1'b0),
    .cfg_rdata      (),
    .cfg_rresp      (),
    .cfg_irq        (),
    .lane0_tx_data  (),
    .lane1_tx_data  (),
    .lane2_tx_data  (),
    .lane3_tx_data  (),
    .lane4_tx_data  (),
    .lane5_tx_data  (),
    .lane6_tx_data  (),
    .lane7_tx_data  (),
    .lane0_rx_data  (66'd0),
    .lane1_rx_data  (66'd0),
    .lane2_rx_data  (66'd0),
    .lane3_rx_data  (66'd0),
    .lane4_rx_data  (66'd0),
    .lane5_rx_data  (66'd0),
    .lane6_rx_data  (66'd0),
    .lane7_rx_data  (66'd0)
  );

  scan_chains #(.CHAINS(26)) u_chains (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
