// ============================================================================
// clock_gate.v : kit clock gate model, one copy per cell type
// ============================================================================
// The Liberty reader leaves out cells given by a statetable, so the clock
// gates get this model. The latch is open while CLK is low.
module CLOCK_GATE_CELL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
