// ============================================================================
// msl_pkg.sv : shared sizes, formats and register addresses
// ============================================================================
package msl_pkg;

  // Group and calendar sizes
  localparam int SECTIONS        = 8;
  localparam int SLOTS           = 10;
  localparam int GROUP_SLOTS     = 80;
  localparam int CLIENTS         = 16;
  localparam int CLIENT_BITS     = 4;

  // Blocks, entries and buffer words
  localparam int BLOCK_BITS      = 66;
  localparam int PAYLOAD_BITS    = 64;
  localparam int TAG_BITS        = 20;
  localparam int ENTRY_BITS      = 85;
  localparam int WORD_BITS       = 256;
  localparam int BUFFER_WORDS    = 64;
  localparam int ADDR_BITS       = 6;
  localparam int BUFFER_BLOCKS   = 192;

  // Entry fields
  localparam int ENTRY_CTL       = 64;
  localparam int ENTRY_TAG_LSB   = 65;

  // Tag fields, both directions
  localparam int TAG_SLOT_LSB    = 0;
  localparam int TAG_FRAME_START = 4;
  localparam int TAG_CALENDAR    = 5;
  localparam int TAG_USED        = 6;
  localparam int TAG_OH_GOOD     = 6;
  localparam int TAG_REQUEST     = 7;
  localparam int TAG_ACKNOWLEDGE = 8;
  localparam int TAG_BAD_SYNC    = 9;

  // Sync headers and fixed blocks
  localparam logic [1:0]  SYNC_DATA    = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL = 2'b10;
  localparam logic [7:0]  TYPE_IDLE    = 8'h1E;
  localparam logic [7:0]  TYPE_ORDERED = 8'h4B;
  localparam logic [3:0]  OH_OCODE     = 4'h5;
  localparam logic [65:0] PAD_BLOCK    = {SYNC_CONTROL, 56'h0, TYPE_IDLE};
  localparam logic [65:0] ERROR_BLOCK  = {SYNC_CONTROL, {8{7'h1E}}, TYPE_IDLE};

  // Overhead spacing
  localparam int SPACING_BITS    = 10;
  localparam int SPACING_DEFAULT = 1023;
  localparam int SPACING_MIN     = 36;

  // Lock and alignment
  localparam int LOCK_GOOD       = 2;
  localparam int LOSS_MISSED     = 3;
  localparam int START_EXPIRY    = 224;
  localparam int ROUTER_LATENCY  = 24;
  localparam int TAG_QUEUE_DEPTH = 32;

  // CRC-16, x^16 + x^12 + x^5 + 1, over payload bits 0 to 47
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic [15:0] oh_crc(input logic [47:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = CRC_INIT;
    for (int i = 0; i < 48; i++) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

endpackage
