// ============================================================================
// msl_rx_pack.sv : three entries per deskew buffer word
// ============================================================================
module msl_rx_pack
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Entries from the framer
  input  logic         entry_valid,
  input  logic [84:0]  entry,

  // Deskew buffer write
  output logic         rxb_wr,
  output logic [255:0] rxb_data
);

  logic [1:0]  position_q;
  logic [84:0] first_q;
  logic [84:0] second_q;
  logic        first_clk;
  logic        second_clk;
  logic        word_clk;
  logic        word_done;

  assign word_done = entry_valid && position_q == 2'd2;

  // Entry position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 2'd0;
      rxb_wr     <= 1'b0;
    end else begin
      rxb_wr <= word_done;
      if (word_done) begin
        position_q <= 2'd0;
      end else if (entry_valid) begin
        position_q <= position_q + 2'd1;
      end
    end
  end

  // Entries 0 and 1
  msl_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (entry_valid && position_q == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  msl_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (entry_valid && position_q == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= entry;
  end

  always_ff @(posedge second_clk) begin
    second_q <= entry;
  end

  // Word register
  msl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    rxb_data <= {1'b0, entry, second_q, first_q};
  end

  // Frame alignment
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && entry_valid && entry[ENTRY_TAG_LSB + TAG_FRAME_START]) begin
      assert (position_q == 2'd0);
    end
  end

endmodule
