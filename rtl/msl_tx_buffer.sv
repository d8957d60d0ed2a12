// ============================================================================
// msl_tx_buffer.sv : transmit column packer and path buffer
// ============================================================================
module msl_tx_buffer
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tx_flush,

  // Router block of this column
  input  logic [65:0]  beat_block,

  // Tag of the oldest request
  input  logic         block_write,
  input  logic [3:0]   block_slot,
  input  logic         block_frame_start,
  input  logic         block_calendar,
  input  logic         block_used,
  input  logic         block_request,
  input  logic         block_acknowledge,

  // Section read port
  input  logic         txb_req,
  output logic         txb_valid,
  output logic [255:0] txb_data
);

  localparam int START_FILL_WORDS = 8;

  logic [65:0]          block_q;
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] entries_q [3];
  logic [2:0]           entry_clk;
  logic [1:0]           entry_index_q;
  logic                 word_write_q;
  logic [ADDR_BITS:0]   write_ptr_q;
  logic [ADDR_BITS:0]   read_ptr_q;
  logic [1:0]           pending_q;
  logic                 filled_q;
  logic                 unread;
  logic                 read_go;
  logic                 sram_enable;
  logic [ADDR_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_write_data;

  // Input register
  always_ff @(posedge clk) begin
    block_q <= beat_block;
  end

  // Entry build
  assign entry = {
    10'd0,
    1'b0,
    block_acknowledge,
    block_request,
    block_used,
    block_calendar,
    block_frame_start,
    block_slot,
    block_q[65],
    block_q[63:0]
  };

  // Word register
  for (genvar j = 0; j < 3; j++) begin : g_entry
    msl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (block_write && entry_index_q == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    logic [ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk[j]) begin
      entry_q <= entry;
    end

    assign entries_q[j] = entry_q;
  end

  // Packing
  always_ff @(posedge clk) begin
    if (!rst_n || tx_flush) begin
      entry_index_q <= 2'd0;
      word_write_q  <= 1'b0;
    end else begin
      word_write_q <= block_write && entry_index_q == 2'd2;

      if (block_write) begin
        entry_index_q <= entry_index_q == 2'd2 ? 2'd0 : entry_index_q + 2'd1;
      end
    end
  end

  // Port arbitration
  // A word write always takes the port, and a waiting read goes a cycle
  // later. Reads also wait after a flush or reset until the start fill of
  // eight words is in, so that router latency jitter cannot starve the lane
  // at the start.
  assign unread  = write_ptr_q != read_ptr_q;
  assign read_go = pending_q != 2'd0 && unread && !word_write_q && filled_q;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_flush) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      pending_q   <= 2'd0;
      filled_q    <= 1'b0;
      txb_valid   <= 1'b0;
    end else begin
      pending_q <= pending_q + 2'(txb_req) - 2'(read_go);
      txb_valid <= read_go;

      if (word_write_q && write_ptr_q == (ADDR_BITS+1)'(START_FILL_WORDS - 1)) begin
        filled_q <= 1'b1;
      end

      if (word_write_q) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end

      if (read_go) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  // Path buffer
  assign sram_enable     = word_write_q || read_go;
  assign sram_address    = word_write_q ? write_ptr_q[ADDR_BITS-1:0] : read_ptr_q[ADDR_BITS-1:0];
  assign sram_write_data = {1'b0, entries_q[2], entries_q[1], entries_q[0]};

  msl_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (word_write_q),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (txb_data)
  );

  // Buffer and queue limits
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && !tx_flush) begin
      assert (!(word_write_q && write_ptr_q == {!read_ptr_q[ADDR_BITS], read_ptr_q[ADDR_BITS-1:0]}));
      assert (!(txb_req && pending_q == 2'd2 && !read_go));
      assert (entry_index_q != 2'd3);
    end
  end

endmodule
