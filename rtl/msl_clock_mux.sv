// ============================================================================
// msl_clock_mux.sv : functional or scan clock select
// ============================================================================
module msl_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // Kit cells keep fixed leaf names for the clock definitions in the SDC
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
