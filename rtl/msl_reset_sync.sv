// ============================================================================
// msl_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module msl_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // These two flops keep an asynchronous clear and stay off the scan chains,
  // because no kit scan flop has one.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign sync_rst_n = stage2_q;

endmodule
