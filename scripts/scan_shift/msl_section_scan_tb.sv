// ============================================================================
// msl_section_scan_tb.sv : scan shift of the partition netlist
// ============================================================================
`timescale 1ns/1ps

module msl_section_scan_tb;

  logic       scan_clk;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  // Shift mode
  // The lane clocks stay low, because the partition's own muxes select
  // scan_clk. The core clock is muxed at the top, which drives core_clk with
  // scan_clk in this mode.
  msl_section u_dut (
    .core_clk          (scan_clk),
    .core_rst_n        (1'b1),
    .tx_clk            (1'b0),
    .tx_rst_n          (1'b1),
    .rx_clk            (1'b0),
    .rx_rst_n          (1'b1),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lane_tx_data      (),
    .lane_rx_data      (66'd0),
    .txb_req           (),
    .txb_valid         (1'b0),
    .txb_data          (256'd0),
    .rxb_wr            (),
    .rxb_data          (),
    .oh_tx_mgmt        (16'd0),
    .oh_rx_update      (),
    .oh_rx_group       (),
    .oh_rx_phy         (),
    .oh_rx_mgmt        (),
    .ctl_spacing       (10'd1023),
    .ctl_group         (8'd0),
    .ctl_phy           (8'd0),
    .ctl_tx_flush      (1'b0),
    .sts_tx_ready      (),
    .sts_tx_underflow  (),
    .sts_rx_lock       (),
    .sts_rx_crc_error  (),
    .sts_rx_oh_missing (),
    .sts_rx_sync_error ()
  );

  scan_chains #(.CHAINS(3)) u_chains (
    .scan_clk          (scan_clk),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
