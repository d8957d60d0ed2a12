// ============================================================================
// msl_rx_buffer.sv : receive deskew buffer of one column
// ============================================================================
module msl_rx_buffer
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Section write port
  input  logic         rxb_wr,
  input  logic [255:0] rxb_data,
  input  logic         section_lock,

  // Alignment control
  input  logic         clear_record,
  input  logic         read_start,
  input  logic         read_enable,

  // Status to alignment
  output logic         record_valid,
  output logic [7:0]   record_age,
  output logic         word_available,
  output logic         overflow,
  output logic [255:0] read_data
);

  localparam int FRAME_START_BIT = ENTRY_TAG_LSB + TAG_FRAME_START;

  logic [ADDR_BITS:0]   write_pointer_q;
  logic [ADDR_BITS:0]   read_pointer_q;
  logic                 write_pending_q;
  logic                 reading_q;
  logic                 record_held_q;
  logic [ADDR_BITS:0]   record_address_q;
  logic [7:0]           record_age_q;
  logic                 overflow_q;

  logic                 write_request;
  logic                 write_fire;
  logic                 buffer_full;
  logic                 frame_start_written;
  logic                 record_clear;
  logic [ADDR_BITS-1:0] sram_address;

  // Port arbitration
  // The section holds rxb_data until its next word, at least three cycles
  // later, so a write deferred by one lockstep read still finds the word on
  // the port and the column keeps no copy of it.
  assign write_request = rxb_wr | write_pending_q;
  assign write_fire    = write_request & ~read_enable;
  assign sram_address  = read_enable ? read_pointer_q[ADDR_BITS-1:0] : write_pointer_q[ADDR_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= write_request & read_enable;
    end
  end

  msl_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (write_request | read_enable),
    .write      (write_fire),
    .address    (sram_address),
    .write_data (rxb_data),
    .read_data  (read_data)
  );

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (write_fire) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (read_start) begin
      read_pointer_q <= record_address_q;
    end else if (read_enable) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
    end else if (clear_record) begin
      reading_q <= 1'b0;
    end else if (read_start) begin
      reading_q <= 1'b1;
    end
  end

  assign word_available = write_pointer_q != read_pointer_q;

  // Overflow
  assign buffer_full = (write_pointer_q[ADDR_BITS-1:0] == read_pointer_q[ADDR_BITS-1:0])
                     & (write_pointer_q[ADDR_BITS] != read_pointer_q[ADDR_BITS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= write_fire & reading_q & buffer_full;
    end
  end

  assign overflow = overflow_q;

  // Frame-start record
  assign frame_start_written = write_fire & rxb_data[FRAME_START_BIT];
  assign record_clear        = clear_record | ~section_lock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_held_q <= 1'b0;
      record_age_q  <= '0;
    end else if (record_clear) begin
      record_held_q <= 1'b0;
      record_age_q  <= '0;
    end else if (frame_start_written) begin
      record_held_q <= 1'b1;
      record_age_q  <= '0;
    end else if (record_held_q && record_age_q != 8'd255) begin
      record_age_q  <= record_age_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start_written) begin
      record_address_q <= write_pointer_q;
    end
  end

  assign record_valid = record_held_q & (record_age_q < 8'(START_EXPIRY));
  assign record_age   = record_age_q;

  // Protocol checks
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(rxb_wr && write_pending_q));
      assert (!(read_start && read_enable));
      assert (!read_enable || word_available);
    end
  end

endmodule
