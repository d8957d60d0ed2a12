// ============================================================================
// msl_tx_credit.sv : transmit credit decision and tag queue
// ============================================================================
module msl_tx_credit
  import msl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Requests and run control
  input  logic        issue,
  input  logic [15:0] issue_tag,
  input  logic        tx_running,
  input  logic        tx_flush,
  output logic        credit_ok,
  output logic        queue_empty,

  // Column reads, one per txb_valid
  input  logic [7:0]  words_read,

  // Router data beat
  input  logic        rtr_txd_valid,

  // Block tags to the columns
  output logic        block_write,
  output logic [3:0]  block_slot,
  output logic        block_frame_start,
  output logic        block_calendar,
  output logic        block_request,
  output logic        block_acknowledge,
  output logic [7:0]  block_used
);

  localparam int          QUEUE_BITS = 5;
  localparam logic [7:0]  ROOM_FULL  = 8'(BUFFER_BLOCKS);

  logic [15:0]           queue_rows [TAG_QUEUE_DEPTH];
  logic [TAG_QUEUE_DEPTH-1:0] row_clk;
  logic [QUEUE_BITS-1:0] write_ptr_q;
  logic [QUEUE_BITS-1:0] read_ptr_q;
  logic [QUEUE_BITS-1:0] read_ptr_next;
  logic [QUEUE_BITS:0]   count_q;
  logic [QUEUE_BITS:0]   count_next;
  logic                  beat_valid_q;
  logic                  pop;
  logic [15:0]           head_q;

  logic [7:0]            room_q [SECTIONS];
  logic [7:0]            room_delta [SECTIONS];
  logic [SECTIONS-1:0]   column_ok;

  // Tag queue storage
  for (genvar i = 0; i < TAG_QUEUE_DEPTH; i++) begin : g_row
    msl_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (issue && write_ptr_q == QUEUE_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    logic [15:0] row_q;

    always_ff @(posedge row_clk[i]) begin
      row_q <= issue_tag;
    end

    assign queue_rows[i] = row_q;
  end

  // Tag queue pointers
  // A beat pops the oldest tag whether or not it is written, so that beats
  // still in flight at a stop drain the queue.
  assign pop           = beat_valid_q && count_q != '0;
  assign count_next    = count_q + (QUEUE_BITS+1)'(issue) - (QUEUE_BITS+1)'(pop);
  assign queue_empty   = count_q == '0;
  assign read_ptr_next = pop ? read_ptr_q + 1'b1 : read_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
    end else begin
      beat_valid_q <= rtr_txd_valid;
      count_q      <= count_next;

      read_ptr_q   <= read_ptr_next;

      if (issue) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
    end
  end

  // Oldest tag to the columns
  // The head is read one cycle ahead into a register, so that the columns
  // load from a flop. A row is written at the end of its issue cycle and its
  // beat pops it four cycles later at the earliest, so the head has followed
  // the write by then.
  always_ff @(posedge clk) begin
    head_q <= queue_rows[read_ptr_next];
  end

  assign block_write       = pop && tx_running;
  assign block_slot        = head_q[3:0];
  assign block_frame_start = head_q[4];
  assign block_calendar    = head_q[5];
  assign block_request     = head_q[6];
  assign block_acknowledge = head_q[7];
  assign block_used        = head_q[15:8];

  // Room per column
  // Room counts blocks that a column can still take after every request
  // issued. A word read frees three, a request takes one.
  for (genvar s = 0; s < SECTIONS; s++) begin : g_room
    always_comb begin
      case ({words_read[s], issue})
        2'b01:   room_delta[s] = 8'hFF;
        2'b10:   room_delta[s] = 8'd3;
        2'b11:   room_delta[s] = 8'd2;
        default: room_delta[s] = 8'd0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n || tx_flush) begin
        room_q[s] <= ROOM_FULL;
      end else begin
        room_q[s] <= room_q[s] + room_delta[s];
      end
    end

    // The next room is at least 1 when a word is read, or when the room is
    // 2 or more, or 1 with no request in this cycle. This keeps the adder
    // out of the decision path.
    assign column_ok[s] = words_read[s] || room_q[s] >= 8'd2 || (room_q[s] == 8'd1 && !issue);
  end

  // Credit decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= &column_ok && count_next < (QUEUE_BITS+1)'(TAG_QUEUE_DEPTH);
    end
  end

  // Queue and room limits
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(issue && count_q == (QUEUE_BITS+1)'(TAG_QUEUE_DEPTH)));
      assert (!(pop && count_q == '0));
      assert (!(beat_valid_q && count_q == '0 && block_write));
      assert (!pop || head_q == queue_rows[read_ptr_q]);
      for (int s = 0; s < SECTIONS; s++) begin
        assert (room_q[s] <= ROOM_FULL);
        assert (!(issue && room_q[s] == 8'd0 && !words_read[s]));
      end
    end
  end

endmodule
