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

  logic       divider_q;
  logic       phase_q;
  logic       divider_rst_n;
  logic       divider_clear;
  logic [1:0] release_count_q;
  logic       cfg_sync_rst_n;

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
    .sync_rst_n  (core_rst_n)
  );

  // Divider
  // The divider is cleared only while both resets are asserted, so that the
  // configuration clock keeps running through a core reset alone and a
  // configuration reset alone, and still starts from a known phase.
  msl_reset_sync u_divider_reset_sync (
    .clk         (core_clock),
    .async_rst_n (rst_cfg_n),
    .sync_rst_n  (divider_rst_n)
  );

  assign divider_clear = !core_rst_n && !divider_rst_n;

  always_ff @(posedge core_clock) begin
    if (divider_clear) begin
      divider_q <= 1'b0;
      phase_q   <= 1'b1;
    end else begin
      divider_q <= !divider_q;
      phase_q   <= divider_q;
    end
  end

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
    .sync_rst_n  (cfg_sync_rst_n)
  );

  // Configuration reset release
  // The configuration domain stays in reset for three cfg edges after the
  // divider starts, because its synchronizer has no clock while the divider
  // is held and may not yet show the reset. The count steps on the core edge
  // between two cfg edges, so that no cfg register samples it on the edge
  // that changes it.
  always_ff @(posedge core_clock) begin
    if (divider_clear) begin
      release_count_q <= 2'd0;
    end else if (!phase_q && release_count_q != 2'd3) begin
      release_count_q <= release_count_q + 2'd1;
    end
  end

  assign cfg_rst_n = cfg_sync_rst_n && release_count_q == 2'd3;

  // Phase copy
  always @(posedge core_clock) begin
    if (!divider_clear) begin
      assert (phase_q == !divider_q);
    end
  end

endmodule
