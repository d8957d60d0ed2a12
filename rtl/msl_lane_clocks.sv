// ============================================================================
// msl_lane_clocks.sv : lane clock muxes and partition resets
// ============================================================================
module msl_lane_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,

  // Lane clocks
  output logic tx_lane_clk,
  output logic rx_lane_clk,

  // Lane side resets, lane or core reset
  output logic tx_lane_rst_n,
  output logic rx_lane_rst_n,

  // Core side resets, core or lane reset
  output logic tx_core_rst_n,
  output logic rx_core_rst_n
);

  logic tx_own_rst_n;
  logic tx_core_seen_rst_n;
  logic tx_seen_in_core_rst_n;
  logic rx_own_rst_n;
  logic rx_core_seen_rst_n;
  logic rx_seen_in_core_rst_n;

  // Clock muxes
  msl_clock_mux u_tx_clock_mux (
    .functional_clk (tx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (tx_lane_clk)
  );

  msl_clock_mux u_rx_clock_mux (
    .functional_clk (rx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_lane_clk)
  );

  // Transmit lane resets
  msl_reset_sync u_tx_reset_sync (
    .clk         (tx_lane_clk),
    .async_rst_n (tx_rst_n),
    .sync_rst_n  (tx_own_rst_n)
  );

  msl_reset_sync u_tx_core_reset_sync (
    .clk         (tx_lane_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (tx_core_seen_rst_n)
  );

  msl_reset_sync u_tx_in_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (tx_rst_n),
    .sync_rst_n  (tx_seen_in_core_rst_n)
  );

  // Receive lane resets
  msl_reset_sync u_rx_reset_sync (
    .clk         (rx_lane_clk),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (rx_own_rst_n)
  );

  msl_reset_sync u_rx_core_reset_sync (
    .clk         (rx_lane_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (rx_core_seen_rst_n)
  );

  msl_reset_sync u_rx_in_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (rx_seen_in_core_rst_n)
  );

  // Combined resets
  // The core side resets are registered, so that the core_rst_n pin feeds
  // flops only and leaves the whole cycle to its fanout. They assert and
  // release one core cycle after core_rst_n.
  assign tx_lane_rst_n = tx_own_rst_n && tx_core_seen_rst_n;
  assign rx_lane_rst_n = rx_own_rst_n && rx_core_seen_rst_n;

  always_ff @(posedge core_clk) begin
    tx_core_rst_n <= core_rst_n && tx_seen_in_core_rst_n;
    rx_core_rst_n <= core_rst_n && rx_seen_in_core_rst_n;
  end

endmodule
