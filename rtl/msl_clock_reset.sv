// ============================================================================
// msl_clock_reset.sv : top clock roots, divider and reset synchronizers
// ============================================================================
module msl_clock_reset (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic core_clock,
  output logic cfg_clock,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic divider_phase
);

  logic divider_q;
  logic phase_q;
  logic core_sync_rst_n;
  logic divider_rst_n;
  logic stop_request;
  logic stop_seen_q;
  logic stop_ended_q;

  // Core root
  msl_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  msl_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  // Divider
  // The divider runs through every reset, so that the cfg domain takes its
  // reset at the first or second core_clk edge of any reset, from any
  // power-up state. While both resets are asserted (a stop) nothing in the
  // core domain uses its phase; the first core cycle after a stop sets it,
  // with the divider low and phase 1, so that the configuration clock
  // starts from a known phase.
  msl_reset_sync u_divider_reset_sync (
    .clk         (core_clock),
    .async_rst_n (rst_cfg_n),
    .sync_rst_n  (divider_rst_n)
  );

  assign stop_request = !core_sync_rst_n && !divider_rst_n;

  always_ff @(posedge core_clock) begin
    stop_seen_q  <= stop_request;
    stop_ended_q <= stop_seen_q;
  end

  always_ff @(posedge core_clock) begin
    if (!stop_request && stop_seen_q) begin
      divider_q <= 1'b0;
      phase_q   <= 1'b1;
    end else begin
      divider_q <= !divider_q;
      phase_q   <= divider_q;
    end
  end

  // Core release after a stop
  // The core domain stays in reset until the second core edge after a stop
  // ends, through the cycle in which the divider takes its phase.
  assign core_rst_n = core_sync_rst_n && !stop_seen_q && !stop_ended_q;

  // Phase 1 is the core cycle that ends on a cfg_clk rising edge. It is a
  // copy of the divider so that the divider output carries no data load.
  assign divider_phase = phase_q;

  // Configuration root
  msl_clock_mux u_cfg_clock_mux (
    .functional_clk (divider_q),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (cfg_clock)
  );

  msl_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clock),
    .async_rst_n (rst_cfg_n),
    .sync_rst_n  (cfg_rst_n)
  );

  // Phase copy
  // Checks start once a stop has set the phase
  logic checks_on = 1'b0;
  always @(posedge core_clock) begin
    if (stop_seen_q) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge core_clock) begin
    if (checks_on && !stop_request && !stop_seen_q) begin
      assert (phase_q == !divider_q);
    end
  end

endmodule
