// ============================================================================
// msl_tx_calendar.sv : transmit calendar, switchover and requests
// ============================================================================
module msl_tx_calendar
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         divider_phase,

  // Settings
  input  logic         tx_enable,
  input  logic [7:0]   tx_ready,
  input  logic [9:0]   spacing,
  input  logic         switch_strobe,
  input  logic [399:0] map_a,
  input  logic [399:0] map_b,

  // Receive decisions
  input  logic         rx_request,
  input  logic         rx_acknowledge,

  // Credit and tag queue
  input  logic         credit_ok,
  input  logic         queue_empty,
  output logic         issue,
  output logic [15:0]  issue_tag,

  // Router requests
  output logic         rtr_txq_valid,
  output logic [31:0]  rtr_txq_client,
  output logic [7:0]   rtr_txq_used,

  // Run control
  output logic         tx_running,
  output logic         tx_flush,

  // Switch status and events
  output logic         switch_pending,
  output logic         tx_calendar,
  output logic         switch_reject,
  output logic         tx_switched
);

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_REQUEST,
    SWITCH_WAIT_CA_LOW
  } switch_state_t;

  localparam int FLUSH_CYCLES = 8;

  switch_state_t switch_state_q;

  logic        allowed_q;
  logic        running_q;
  logic        draining_q;
  logic        flush_q;
  logic [2:0]  flush_count_q;

  logic [3:0]  position_q;
  logic [9:0]  round_q;
  logic [9:0]  last_round_q;
  logic        calendar_q;
  logic        request_q;
  logic        acknowledge_q;

  logic        frame_start;
  logic        toggle;
  logic        calendar;
  logic        request;
  logic        acknowledge;
  logic        switch_write;
  logic [7:0]  used;
  logic [31:0] client;
  logic [4:0]  entry_a [SECTIONS];
  logic [4:0]  entry_b [SECTIONS];

  // Run control
  assign issue = running_q && allowed_q && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_q     <= 1'b0;
      running_q     <= 1'b0;
      draining_q    <= 1'b0;
      flush_q       <= 1'b0;
      flush_count_q <= 3'd0;
    end else begin
      allowed_q <= tx_enable && &tx_ready;

      if (running_q && !allowed_q) begin
        running_q  <= 1'b0;
        draining_q <= 1'b1;
      end else if (draining_q && queue_empty) begin
        draining_q    <= 1'b0;
        flush_q       <= 1'b1;
        flush_count_q <= 3'(FLUSH_CYCLES - 1);
      end else if (flush_q) begin
        flush_q       <= flush_count_q != 3'd0;
        flush_count_q <= flush_count_q - 3'd1;
      end else if (!running_q && !draining_q && allowed_q) begin
        running_q <= 1'b1;
      end
    end
  end

  assign tx_running = running_q;
  assign tx_flush   = flush_q;

  // Frame decisions
  // C changes at the frame start that first sees CA = 1 while the switch is
  // requested, and that frame already goes out with CR = 0.
  assign frame_start  = position_q == 4'd0 && round_q == 10'd0;
  assign toggle       = frame_start && switch_state_q == SWITCH_REQUEST && rx_acknowledge;
  assign calendar     = calendar_q ^ toggle;
  assign request      = frame_start ? switch_state_q == SWITCH_REQUEST && !rx_acknowledge : request_q;
  assign acknowledge  = frame_start ? rx_request : acknowledge_q;

  // Calendar position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q    <= 4'd0;
      round_q       <= 10'd0;
      last_round_q  <= 10'd0;
      calendar_q    <= 1'b0;
      request_q     <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (!running_q) begin
      position_q <= 4'd0;
      round_q    <= 10'd0;
    end else if (issue) begin
      calendar_q    <= calendar;
      request_q     <= request;
      acknowledge_q <= acknowledge;

      if (frame_start) begin
        last_round_q <= spacing - 10'd1;
      end

      if (position_q == 4'(SLOTS - 1)) begin
        position_q <= 4'd0;
        round_q    <= round_q == last_round_q ? 10'd0 : round_q + 10'd1;
      end else begin
        position_q <= position_q + 4'd1;
      end
    end
  end

  // Map lookup
  for (genvar s = 0; s < SECTIONS; s++) begin : g_lookup
    always_comb begin
      entry_a[s] = 5'd0;
      entry_b[s] = 5'd0;
      for (int k = 0; k < SLOTS; k++) begin
        if (position_q == 4'(k)) begin
          entry_a[s] = map_a[5*(SLOTS*s+k) +: 5];
          entry_b[s] = map_b[5*(SLOTS*s+k) +: 5];
        end
      end
    end

    assign client[4*s +: 4] = calendar ? entry_b[s][3:0] : entry_a[s][3:0];
    assign used[s]          = calendar ? entry_b[s][4] : entry_a[s][4];
  end

  assign issue_tag = {used, acknowledge, request, calendar, frame_start, position_q};

  // Router request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_txq_valid <= 1'b0;
    end else begin
      rtr_txq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rtr_txq_client <= client;
    rtr_txq_used   <= used;
  end

  // Switchover
  assign switch_write = switch_strobe && divider_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_state_q <= SWITCH_IDLE;
      switch_reject  <= 1'b0;
      tx_switched    <= 1'b0;
    end else begin
      switch_reject <= switch_write && switch_state_q != SWITCH_IDLE;
      tx_switched   <= issue && toggle;

      case (switch_state_q)
        SWITCH_IDLE: begin
          if (switch_write) begin
            switch_state_q <= SWITCH_REQUEST;
          end
        end
        SWITCH_REQUEST: begin
          if (issue && toggle) begin
            switch_state_q <= SWITCH_WAIT_CA_LOW;
          end
        end
        default: begin
          if (!rx_acknowledge) begin
            switch_state_q <= SWITCH_IDLE;
          end
        end
      endcase
    end
  end

  assign switch_pending = switch_state_q != SWITCH_IDLE;
  assign tx_calendar    = calendar_q;

  // Run state invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (32'(running_q) + 32'(draining_q) + 32'(flush_q) <= 1);
      assert (position_q < 4'(SLOTS));
    end
  end

endmodule
