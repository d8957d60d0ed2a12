// ============================================================================
// msl_rx_framer.sv : overhead lock, strip, sync fold and tags
// ============================================================================
module msl_rx_framer
  import msl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fields_rst_n,
  input  logic        scan_en,
  input  logic [9:0]  spacing,

  // Blocks from the lane FIFO
  input  logic        block_valid,
  input  logic [65:0] block,

  // Entries to the packer
  output logic        entry_valid,
  output logic [84:0] entry,

  // Received overhead
  output logic        oh_update,
  output logic [7:0]  oh_group,
  output logic [7:0]  oh_phy,
  output logic [15:0] oh_management,

  // Status and events
  output logic        lock,
  output logic        crc_error,
  output logic        oh_missing,
  output logic        sync_error
);

  // CRC matrix
  // Each CRC bit is the parity of a fixed subset of the 48 data bits. The
  // check is built as one XOR tree per bit, because the serial definition
  // synthesizes into a chain of muxes that is too deep for one cycle.
  function automatic logic [767:0] crc_masks();
    logic [15:0]       column;
    logic [767:0]      masks;
    for (int i = 0; i < 48; i++) begin
      column = oh_crc(48'h1 << i) ^ oh_crc(48'h0);
      for (int j = 0; j < 16; j++) begin
        masks[48*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [767:0] CRC_MASKS   = crc_masks();
  localparam logic [15:0]  CRC_OF_ZERO = oh_crc(48'h0);

  // LOCKED is the only state with bit 1 set, which drives lock directly
  typedef enum logic [1:0] {
    SEARCH = 2'b00,
    VERIFY = 2'b01,
    LOCKED = 2'b10
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [1:0]  misses_q;
  logic [3:0]  position_q;
  logic [9:0]  rounds_left_q;
  logic [9:0]  last_round_q;
  logic        expect_q;
  logic [4:0]  start_tag_q;

  logic        check_valid_q;
  logic [65:0] check_block_q;
  logic        candidate_q;
  logic        crc_good_q;

  logic [15:0] block_crc;
  logic        good;
  logic        at_overhead;
  logic        frame_begins;
  logic        data_taken;
  logic        bad_sync;
  logic        fields_load;
  logic        fields_clk;

  // Overhead check
  for (genvar j = 0; j < 16; j++) begin : g_crc
    assign block_crc[j] = CRC_OF_ZERO[j] ^ (^(block[47:0] & CRC_MASKS[48*j +: 48]));
  end

  always_ff @(posedge clk) begin
    check_block_q <= block;
    candidate_q   <= block[65:64] == SYNC_CONTROL && block[7:0] == TYPE_ORDERED
                     && block[11:8] == OH_OCODE;
    crc_good_q    <= block_crc == block[63:48];
    last_round_q  <= spacing - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= block_valid;
    end
  end

  // Block classification
  assign good         = candidate_q && crc_good_q;
  assign at_overhead  = state_q != SEARCH && expect_q;
  assign frame_begins = (state_q == SEARCH && good) || at_overhead;
  assign data_taken   = state_q == LOCKED && !expect_q;
  assign bad_sync     = check_block_q[65] == check_block_q[64];

  // Lock state
  always_comb begin
    state_next = state_q;
    case (state_q)
      SEARCH: begin
        if (good) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (expect_q && good) begin
          state_next = LOCKED;
        end else if (expect_q) begin
          state_next = SEARCH;
        end
      end
      default: begin
        if (expect_q && !candidate_q && misses_q == 2'd2) begin
          state_next = SEARCH;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= SEARCH;
      misses_q <= 2'd0;
    end else if (check_valid_q) begin
      state_q <= state_next;
      if (state_q != LOCKED) begin
        misses_q <= 2'd0;
      end else if (expect_q) begin
        misses_q <= candidate_q ? 2'd0 : misses_q + 2'd1;
      end
    end
  end

  // Frame position
  // rounds_left counts down the rounds still to come, so the last block of
  // a frame is found without comparing against the spacing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q    <= 4'd0;
      rounds_left_q <= 10'd0;
      expect_q      <= 1'b0;
    end else if (check_valid_q) begin
      if (frame_begins) begin
        position_q    <= 4'd0;
        rounds_left_q <= last_round_q;
        expect_q      <= 1'b0;
      end else if (position_q == 4'd9) begin
        position_q    <= 4'd0;
        rounds_left_q <= rounds_left_q - 10'd1;
        expect_q      <= rounds_left_q == 10'd0;
      end else begin
        position_q    <= position_q + 4'd1;
      end
    end
  end

  // Frame start tag
  // Holds frame start, C, good, CR and CA for the first data block and is
  // zero for every other block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_tag_q <= 5'd0;
    end else if (check_valid_q) begin
      if (at_overhead) begin
        start_tag_q <= {check_block_q[14] && good, check_block_q[13] && good, good,
                        check_block_q[12] && good, 1'b1};
      end else begin
        start_tag_q <= 5'd0;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    entry <= {10'd0, bad_sync, start_tag_q, position_q, check_block_q[65], check_block_q[63:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= check_valid_q && data_taken;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error  <= 1'b0;
      oh_missing <= 1'b0;
      sync_error <= 1'b0;
      oh_update  <= 1'b0;
    end else begin
      crc_error  <= check_valid_q && state_q == LOCKED && expect_q && candidate_q && !crc_good_q;
      oh_missing <= check_valid_q && state_q == LOCKED && expect_q && !candidate_q;
      sync_error <= check_valid_q && data_taken && bad_sync;
      oh_update  <= check_valid_q && at_overhead && good;
    end
  end

  assign lock = state_q[1];

  // Received fields
  assign fields_load = (check_valid_q && at_overhead && good) || !fields_rst_n;

  msl_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!fields_rst_n) begin
      oh_group      <= 8'd0;
      oh_phy        <= 8'd0;
      oh_management <= 16'd0;
    end else begin
      oh_group      <= check_block_q[23:16];
      oh_phy        <= check_block_q[31:24];
      oh_management <= check_block_q[47:32];
    end
  end

  // Frame checks
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (2'(state_q) != 2'b11);
      assert (position_q <= 4'd9);
    end
  end

endmodule
