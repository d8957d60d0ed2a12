// ============================================================================
// msl_section.sv : one section partition
// ============================================================================
module msl_section
  import msl_pkg::*;
#(
  parameter int LANE_FIFO_DEPTH = 16
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Lane clocks and resets
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  // PHY lane
  output logic [65:0]  lane_tx_data,
  input  logic [65:0]  lane_rx_data,

  // Transmit path buffer read
  output logic         txb_req,
  input  logic         txb_valid,
  input  logic [255:0] txb_data,

  // Receive deskew buffer write
  output logic         rxb_wr,
  output logic [255:0] rxb_data,

  // Overhead fields
  input  logic [15:0]  oh_tx_mgmt,
  output logic         oh_rx_update,
  output logic [7:0]   oh_rx_group,
  output logic [7:0]   oh_rx_phy,
  output logic [15:0]  oh_rx_mgmt,

  // Static settings
  input  logic [9:0]   ctl_spacing,
  input  logic [7:0]   ctl_group,
  input  logic [7:0]   ctl_phy,
  input  logic         ctl_tx_flush,

  // Status and events
  output logic         sts_tx_ready,
  output logic         sts_tx_underflow,
  output logic         sts_rx_lock,
  output logic         sts_rx_crc_error,
  output logic         sts_rx_oh_missing,
  output logic         sts_rx_sync_error
);

  logic         tx_lane_clk;
  logic         rx_lane_clk;
  logic         tx_lane_rst_n;
  logic         rx_lane_rst_n;
  logic         tx_core_rst_n;
  logic         rx_core_rst_n;
  logic         flush_q;

  logic         entry_valid;
  logic [84:0]  entry;
  logic         entry_take;
  logic         tx_fifo_ready;
  logic         tx_fifo_empty;
  logic         tx_fifo_write;
  logic [65:0]  tx_fifo_data;
  logic         lane_sending;
  logic         lane_sent_q;
  logic         underflow_toggle_q;
  logic         underflow_seen;
  logic         underflow_last_q;

  logic         rx_fifo_ready;
  logic         rx_fifo_empty;
  logic         rx_block_valid;
  logic [65:0]  rx_block;
  logic         rx_entry_valid;
  logic [84:0]  rx_entry;

  // Scan chains are stitched in the layout
  assign scan_out = 3'b000;

  // Clocks and resets
  msl_lane_clocks u_lane_clocks (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .tx_lane_clk   (tx_lane_clk),
    .rx_lane_clk   (rx_lane_clk),
    .tx_lane_rst_n (tx_lane_rst_n),
    .rx_lane_rst_n (rx_lane_rst_n),
    .tx_core_rst_n (tx_core_rst_n),
    .rx_core_rst_n (rx_core_rst_n)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= ctl_tx_flush;
    end
  end

  // The prefetch and framer keep running through a lane reset, because the
  // path buffer still answers their requests. The flush from the top clears
  // them once the requests in flight are answered.
  msl_tx_prefetch u_tx_prefetch (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .flush       (flush_q),
    .txb_req     (txb_req),
    .txb_valid   (txb_valid),
    .txb_data    (txb_data),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_take  (entry_take)
  );

  msl_tx_framer u_tx_framer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .flush       (flush_q),
    .group       (ctl_group),
    .phy         (ctl_phy),
    .management  (oh_tx_mgmt),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_take  (entry_take),
    .fifo_ready  (tx_fifo_ready),
    .fifo_write  (tx_fifo_write),
    .fifo_data   (tx_fifo_data)
  );

  msl_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_tx_fifo (
    .scan_en      (scan_en),
    .write_clk    (core_clk),
    .write_rst_n  (tx_core_rst_n),
    .write_enable (tx_fifo_write),
    .write_data   (tx_fifo_data),
    .write_ready  (tx_fifo_ready),
    .write_empty  (tx_fifo_empty),
    .read_clk     (tx_lane_clk),
    .read_rst_n   (tx_lane_rst_n),
    .read_valid   (lane_sending),
    .read_data    (lane_tx_data)
  );

  // Underflow event
  // The lane side toggles at the first error block after data, and the core
  // side turns each toggle into a one-cycle event.
  always_ff @(posedge tx_lane_clk) begin
    if (!tx_lane_rst_n) begin
      lane_sent_q        <= 1'b0;
      underflow_toggle_q <= 1'b0;
    end else begin
      lane_sent_q <= lane_sending;
      if (lane_sent_q && !lane_sending) begin
        underflow_toggle_q <= !underflow_toggle_q;
      end
    end
  end

  msl_sync u_underflow_sync (
    .clk      (core_clk),
    .rst_n    (tx_core_rst_n),
    .data_in  (underflow_toggle_q),
    .data_out (underflow_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!tx_core_rst_n) begin
      underflow_last_q <= 1'b0;
      sts_tx_underflow <= 1'b0;
    end else begin
      underflow_last_q <= underflow_seen;
      sts_tx_underflow <= underflow_seen != underflow_last_q;
    end
  end

  // Ready
  // Ready rises once the lane FIFO has drained outside a flush and then
  // holds while the FIFO fills, until a flush or a lane reset.
  always_ff @(posedge core_clk) begin
    if (!tx_core_rst_n) begin
      sts_tx_ready <= 1'b0;
    end else begin
      sts_tx_ready <= !flush_q && (sts_tx_ready || tx_fifo_empty);
    end
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  msl_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .write_clk    (rx_lane_clk),
    .write_rst_n  (rx_lane_rst_n),
    .write_enable (rx_lane_rst_n),
    .write_data   (lane_rx_data),
    .write_ready  (rx_fifo_ready),
    .write_empty  (rx_fifo_empty),
    .read_clk     (core_clk),
    .read_rst_n   (rx_core_rst_n),
    .read_valid   (rx_block_valid),
    .read_data    (rx_block)
  );

  msl_rx_framer u_rx_framer (
    .clk           (core_clk),
    .rst_n         (rx_core_rst_n),
    .fields_rst_n  (core_rst_n),
    .scan_en       (scan_en),
    .spacing       (ctl_spacing),
    .block_valid   (rx_block_valid),
    .block         (rx_block),
    .entry_valid   (rx_entry_valid),
    .entry         (rx_entry),
    .oh_update     (oh_rx_update),
    .oh_group      (oh_rx_group),
    .oh_phy        (oh_rx_phy),
    .oh_management (oh_rx_mgmt),
    .lock          (sts_rx_lock),
    .crc_error     (sts_rx_crc_error),
    .oh_missing    (sts_rx_oh_missing),
    .sync_error    (sts_rx_sync_error)
  );

  msl_rx_pack u_rx_pack (
    .clk         (core_clk),
    .rst_n       (rx_core_rst_n),
    .scan_en     (scan_en),
    .entry_valid (rx_entry_valid),
    .entry       (rx_entry),
    .rxb_wr      (rxb_wr),
    .rxb_data    (rxb_data)
  );

endmodule
