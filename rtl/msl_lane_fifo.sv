// ============================================================================
// msl_lane_fifo.sv : asynchronous FIFO of 66-bit lane blocks
// ============================================================================
module msl_lane_fifo
  import msl_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        scan_en,

  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [65:0] write_data,
  output logic        write_ready,
  output logic        write_empty,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [65:0] read_data
);

  // Pointer code
  // Pointers count 2*DEPTH steps. They run over the middle 2*DEPTH codes of
  // a reflected Gray code, which is symmetric, so the wrap also flips one bit.
  localparam int POINTER_BITS = (DEPTH > 8) ? 5 : 4;
  localparam int ROW_BITS     = (DEPTH > 8) ? 4 : 3;

  localparam logic [POINTER_BITS-1:0] FIRST_INDEX = POINTER_BITS'(2 ** (POINTER_BITS - 1) - DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_INDEX  = POINTER_BITS'(2 ** (POINTER_BITS - 1) + DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] LIMIT_INDEX = POINTER_BITS'(2 ** (POINTER_BITS - 1));
  localparam logic [POINTER_BITS-1:0] FIRST_GRAY  = FIRST_INDEX ^ (FIRST_INDEX >> 1);
  localparam logic [ROW_BITS-1:0]     LAST_ROW    = ROW_BITS'(DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] next_index(input logic [POINTER_BITS-1:0] index);
    return (index == LAST_INDEX) ? FIRST_INDEX : index + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray(input logic [POINTER_BITS-1:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == LAST_ROW) ? '0 : row + 1'b1;
  endfunction

  logic [65:0]             rows [DEPTH];
  logic [DEPTH-1:0]        row_clk;

  logic [ROW_BITS-1:0]     write_row_q;
  logic [POINTER_BITS-1:0] write_index_q;
  logic [POINTER_BITS-1:0] write_limit_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    write_full;

  logic [ROW_BITS-1:0]     read_row_q;
  logic [POINTER_BITS-1:0] read_index_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_empty;

  // Storage rows
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    msl_clock_gate u_row_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_row_q == ROW_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    logic [65:0] row_q;

    always_ff @(posedge row_clk[i]) begin
      row_q <= write_data;
    end

    assign rows[i] = row_q;
  end

  // Pointer synchronizers
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_sync
    msl_sync #(
      .RESET_VALUE (FIRST_GRAY[i])
    ) u_read_to_write (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray_q[i]),
      .data_out (read_gray_seen[i])
    );

    msl_sync #(
      .RESET_VALUE (FIRST_GRAY[i])
    ) u_write_to_read (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray_q[i]),
      .data_out (write_gray_seen[i])
    );
  end

  // Write pointer
  // The limit pointer runs DEPTH steps ahead of the write pointer, so that
  // full is an equality with the synchronized read pointer.
  assign write_full  = gray(write_limit_q) == read_gray_seen;
  assign write_empty = write_gray_q == read_gray_seen;
  assign write_ready = write_rst_n && !write_full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_row_q   <= '0;
      write_index_q <= FIRST_INDEX;
      write_limit_q <= LIMIT_INDEX;
      write_gray_q  <= FIRST_GRAY;
    end else if (write_enable) begin
      write_row_q   <= next_row(write_row_q);
      write_index_q <= next_index(write_index_q);
      write_limit_q <= next_index(write_limit_q);
      write_gray_q  <= gray(next_index(write_index_q));
    end
  end

  // Read pointer and output register
  assign read_empty = read_gray_q == write_gray_seen;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_row_q   <= '0;
      read_index_q <= FIRST_INDEX;
      read_gray_q  <= FIRST_GRAY;
      read_valid   <= 1'b0;
      read_data    <= ERROR_BLOCK;
    end else if (read_empty) begin
      read_valid   <= 1'b0;
      read_data    <= ERROR_BLOCK;
    end else begin
      read_row_q   <= next_row(read_row_q);
      read_index_q <= next_index(read_index_q);
      read_gray_q  <= gray(next_index(read_index_q));
      read_valid   <= 1'b1;
      read_data    <= rows[read_row_q];
    end
  end

  // Overflow and underflow checks
  function automatic int occupancy(input logic [POINTER_BITS-1:0] ahead_gray,
                                   input logic [POINTER_BITS-1:0] behind_gray);
    logic [POINTER_BITS-1:0] ahead;
    logic [POINTER_BITS-1:0] behind;
    ahead  = ahead_gray;
    behind = behind_gray;
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      ahead[i]  = ahead[i+1] ^ ahead_gray[i];
      behind[i] = behind[i+1] ^ behind_gray[i];
    end
    return (int'(ahead) - int'(behind) + 2 * DEPTH) % (2 * DEPTH);
  endfunction

  // Checks start once the reset has acted
  logic write_checks_on = 1'b0;
  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_checks_on <= 1'b1;
    end
  end

  always @(posedge write_clk) begin
    if (write_checks_on && write_rst_n) begin
      assert (!(write_enable && write_full));
      assert (occupancy(write_gray_q, read_gray_seen) <= DEPTH);
    end
    if (!write_rst_n) begin
      assert (!write_enable);
    end
  end

  // Checks start once the reset has acted
  logic read_checks_on = 1'b0;
  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_checks_on <= 1'b1;
    end
  end

  always @(posedge read_clk) begin
    if (read_checks_on && read_rst_n) begin
      assert (occupancy(write_gray_seen, read_gray_q) <= DEPTH);
    end
  end

endmodule
