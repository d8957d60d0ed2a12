// ============================================================================
// msl_tx_prefetch.sv : path buffer reads, two-word prefetch, unpack
// ============================================================================
module msl_tx_prefetch
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  // Path buffer read
  output logic         txb_req,
  input  logic         txb_valid,
  input  logic [255:0] txb_data,

  // Entries to the framer
  output logic         entry_valid,
  output logic [84:0]  entry,
  input  logic         entry_take
);

  logic [254:0] words [2];
  logic [1:0]   word_clk;
  logic [1:0]   held_q;
  logic         fill_slot_q;
  logic [5:0]   select_q;
  logic         drain_slot;
  logic [1:0]   words_q;
  logic         word_done;
  logic [1:0]   words_left;
  logic         request;

  // Word capture
  for (genvar i = 0; i < 2; i++) begin : g_word
    msl_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (txb_valid && fill_slot_q == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    logic [254:0] word_q;

    always_ff @(posedge word_clk[i]) begin
      word_q <= txb_data[254:0];
    end

    assign words[i] = word_q;
  end

  // Unpack
  // select_q is a one-hot ring over the six entries of the two slots. It
  // keeps the wide entry mux to one select level with a fanout of 85.
  assign drain_slot  = |select_q[5:3];
  assign entry_valid = held_q[drain_slot];

  always_comb begin
    entry = '0;
    for (int j = 0; j < 3; j++) begin
      entry = entry | ({85{select_q[j]}} & words[0][85*j +: 85])
                    | ({85{select_q[j+3]}} & words[1][85*j +: 85]);
    end
  end

  // Request decision
  // words_q counts words requested and words held. A word whose last entry
  // leaves in this cycle is no longer counted, so its successor can be
  // requested at once.
  assign word_done  = entry_take && (select_q[2] || select_q[5]);
  assign words_left = words_q - {1'b0, word_done};
  assign request    = words_left != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      txb_req       <= 1'b0;
      words_q       <= 2'd0;
      held_q        <= 2'b00;
      fill_slot_q   <= 1'b0;
      select_q      <= 6'b000001;
    end else begin
      txb_req <= request;
      words_q <= words_left + {1'b0, request};

      if (txb_valid) begin
        held_q[fill_slot_q] <= 1'b1;
        fill_slot_q         <= !fill_slot_q;
      end

      if (entry_take) begin
        select_q <= {select_q[4:0], select_q[5]};
      end

      if (word_done) begin
        held_q[drain_slot] <= 1'b0;
      end
    end
  end

  // Prefetch limits
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && !flush) begin
      assert (words_q <= 2'd2);
      assert (!txb_valid || words_q > 2'(held_q[0]) + 2'(held_q[1]));
      assert (!txb_valid || !held_q[fill_slot_q]);
      assert (!entry_take || entry_valid);
      assert (select_q != 6'd0 && (select_q & (select_q - 6'd1)) == 6'd0);
    end
  end

endmodule
