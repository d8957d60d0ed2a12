// ============================================================================
// msl_tx_framer.sv : overhead insertion, padding and sync restore
// ============================================================================
module msl_tx_framer
  import msl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Overhead settings
  input  logic [7:0]  group,
  input  logic [7:0]  phy,
  input  logic [15:0] management,

  // Entries from the prefetch
  input  logic        entry_valid,
  input  logic [84:0] entry,
  output logic        entry_take,

  // Lane FIFO write
  input  logic        fifo_ready,
  output logic        fifo_write,
  output logic [65:0] fifo_data
);

  // CRC matrix
  // Each CRC bit is the parity of a fixed subset of the 48 data bits. The CRC
  // is built as one XOR tree per bit, because the serial definition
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

  // CRC terms of C, CR and CA
  // The CRC is affine in its data, so the three per-frame bits are added to
  // the CRC of the fixed fields as constant vectors.
  localparam logic [15:0] CRC_OF_CALENDAR    = oh_crc(48'h1000) ^ CRC_OF_ZERO;
  localparam logic [15:0] CRC_OF_REQUEST     = oh_crc(48'h2000) ^ CRC_OF_ZERO;
  localparam logic [15:0] CRC_OF_ACKNOWLEDGE = oh_crc(48'h4000) ^ CRC_OF_ZERO;

  logic [7:0]  group_q;
  logic [7:0]  phy_q;
  logic [15:0] management_q;
  logic [47:0] fixed_fields;
  logic [15:0] fixed_crc;
  logic        overhead_sent_q;

  logic        frame_start;
  logic        calendar;
  logic        request;
  logic        acknowledge;
  logic        used;
  logic        overhead_due;
  logic [15:0] overhead_crc;
  logic [65:0] overhead_block;
  logic [1:0]  sync_header;
  logic [65:0] data_block;

  // Fixed overhead fields
  // The CRC is taken from the sampled fields, so that an overhead built just
  // after a settings change never pairs new fields with an old CRC.
  always_ff @(posedge clk) begin
    group_q      <= group;
    phy_q        <= phy;
    management_q <= management;
  end

  assign fixed_fields = {management_q, phy_q, group_q, 4'h0, OH_OCODE, TYPE_ORDERED};

  for (genvar j = 0; j < 16; j++) begin : g_crc
    assign fixed_crc[j] = CRC_OF_ZERO[j] ^ (^(fixed_fields & CRC_MASKS[48*j +: 48]));
  end

  // Entry fields
  assign frame_start = entry[ENTRY_TAG_LSB + TAG_FRAME_START];
  assign calendar    = entry[ENTRY_TAG_LSB + TAG_CALENDAR];
  assign request     = entry[ENTRY_TAG_LSB + TAG_REQUEST];
  assign acknowledge = entry[ENTRY_TAG_LSB + TAG_ACKNOWLEDGE];
  assign used        = entry[ENTRY_TAG_LSB + TAG_USED];

  // Overhead block
  assign overhead_crc = fixed_crc
                      ^ ({16{calendar}}    & CRC_OF_CALENDAR)
                      ^ ({16{request}}     & CRC_OF_REQUEST)
                      ^ ({16{acknowledge}} & CRC_OF_ACKNOWLEDGE);

  assign overhead_block = {SYNC_CONTROL, overhead_crc, management_q, phy_q, group_q,
                           1'b0, acknowledge, request, calendar, OH_OCODE, TYPE_ORDERED};

  // Data or pad block
  assign sync_header = entry[ENTRY_CTL] ? SYNC_CONTROL : SYNC_DATA;
  assign data_block  = used ? {sync_header, entry[63:0]} : PAD_BLOCK;

  // Lane FIFO write
  assign overhead_due = frame_start && !overhead_sent_q;
  assign fifo_write   = entry_valid && fifo_ready;
  assign entry_take   = fifo_write && !overhead_due;
  assign fifo_data    = overhead_due ? overhead_block : data_block;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      overhead_sent_q <= 1'b0;
    end else if (fifo_write) begin
      overhead_sent_q <= overhead_due;
    end
  end

endmodule
