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

  typedef struct packed {
    logic        frame_start;
    logic        calendar;
    logic        request;
    logic        acknowledge;
    logic [7:0]  used;
    logic [31:0] client;
  } contents_t;

  localparam int FLUSH_CYCLES = 8;
  localparam int STAY         = 0;
  localparam int ADVANCE      = 1;

  switch_state_t switch_state_q;
  switch_state_t switch_state_next;

  logic             allowed_q;
  logic             running_q;
  logic             draining_q;
  logic             flush_q;
  logic [2:0]       flush_count_q;

  logic [3:0]       position_q;
  logic [9:0]       round_q;
  logic [9:0]       last_round_q;
  logic [SLOTS-1:0] select_q [SECTIONS];
  logic             frame_ends_q;
  logic             calendar_q;

  logic             next_frame_start_q;
  logic             next_calendar_q;
  logic             next_request_q;
  logic             next_acknowledge_q;
  logic [31:0]      next_client_q;
  logic [7:0]       next_used_q;

  logic             toggle;
  logic             switch_write;
  logic             candidate_frame_start [2];
  logic             candidate_base        [2];
  logic             candidate_requesting  [2];
  contents_t [1:0]  candidate;
  contents_t        next_contents;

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

  // Calendar position
  // select_q holds a one-hot copy of position_q for the map lookup of each
  // section, so that every copy can sit beside the map entries that it
  // selects. frame_ends_q marks the last request of a frame, one request
  // ahead, so that the lookahead below starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_n || !running_q) begin
      position_q   <= 4'd0;
      round_q      <= 10'd0;
      frame_ends_q <= 1'b0;
      for (int s = 0; s < SECTIONS; s++) begin
        select_q[s] <= SLOTS'(1);
      end
    end else if (issue) begin
      frame_ends_q <= position_q == 4'(SLOTS - 2) && round_q == last_round_q;
      for (int s = 0; s < SECTIONS; s++) begin
        select_q[s] <= {select_q[s][SLOTS-2:0], select_q[s][SLOTS-1]};
      end

      if (position_q == 4'(SLOTS - 1)) begin
        position_q <= 4'd0;
        round_q    <= frame_ends_q ? 10'd0 : round_q + 10'd1;
      end else begin
        position_q <= position_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_round_q <= 10'd0;
      calendar_q   <= 1'b0;
    end else if (issue) begin
      calendar_q <= next_calendar_q;

      if (next_frame_start_q) begin
        last_round_q <= spacing - 10'd1;
      end
    end
  end

  // Next request
  // The contents of the request that issues next are registered one cycle
  // ahead, so that the tag queue and the request port load from flops. The
  // frame decision and the map entries are therefore those of the cycle
  // before the request issues. Two candidates are prepared, the same
  // position for a cycle without a request and the following one for a
  // cycle with one, and issue picks between them last.
  assign candidate_frame_start[STAY]    = !running_q || next_frame_start_q;
  assign candidate_frame_start[ADVANCE] = frame_ends_q;
  assign candidate_base[STAY]           = calendar_q;
  assign candidate_base[ADVANCE]        = next_calendar_q;

  // A request with a toggle ends the switch request
  assign candidate_requesting[STAY]    = switch_state_q == SWITCH_REQUEST;
  assign candidate_requesting[ADVANCE] = switch_state_q == SWITCH_REQUEST && !toggle;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic        frame_start;
    logic        calendar;
    logic        request;
    logic        acknowledge;
    logic [7:0]  used;
    logic [31:0] client;
    logic [4:0]  entry_a [SECTIONS];
    logic [4:0]  entry_b [SECTIONS];

    // Frame decisions
    // C changes at the frame start that first sees CA = 1 while the switch
    // is requested, and that frame already goes out with CR = 0.
    assign frame_start = candidate_frame_start[c];
    assign calendar    = frame_start ? candidate_base[c] ^ (candidate_requesting[c] && rx_acknowledge)
                                     : next_calendar_q;
    assign request     = frame_start ? candidate_requesting[c] && !rx_acknowledge : next_request_q;
    assign acknowledge = frame_start ? rx_request : next_acknowledge_q;

    // Map lookup
    for (genvar s = 0; s < SECTIONS; s++) begin : g_lookup
      logic [SLOTS-1:0] select;

      assign select = c == ADVANCE ? {select_q[s][SLOTS-2:0], select_q[s][SLOTS-1]} : select_q[s];

      always_comb begin
        entry_a[s] = 5'd0;
        entry_b[s] = 5'd0;
        for (int k = 0; k < SLOTS; k++) begin
          entry_a[s] = entry_a[s] | ({5{select[k]}} & map_a[5*(SLOTS*s+k) +: 5]);
          entry_b[s] = entry_b[s] | ({5{select[k]}} & map_b[5*(SLOTS*s+k) +: 5]);
        end
      end

      assign client[4*s +: 4] = calendar ? entry_b[s][3:0] : entry_a[s][3:0];
      assign used[s]          = calendar ? entry_b[s][4] : entry_a[s][4];
    end

    assign candidate[c] = {frame_start, calendar, request, acknowledge, used, client};
  end

  assign next_contents = issue ? candidate[ADVANCE] : candidate[STAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_frame_start_q <= 1'b1;
      next_calendar_q    <= 1'b0;
      next_request_q     <= 1'b0;
      next_acknowledge_q <= 1'b0;
    end else begin
      next_frame_start_q <= next_contents.frame_start;
      next_calendar_q    <= next_contents.calendar;
      next_request_q     <= next_contents.request;
      next_acknowledge_q <= next_contents.acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    next_client_q <= next_contents.client;
    next_used_q   <= next_contents.used;
  end

  assign issue_tag = {next_used_q, next_acknowledge_q, next_request_q, next_calendar_q, next_frame_start_q,
                      position_q};

  // Router request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_txq_valid <= 1'b0;
    end else begin
      rtr_txq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rtr_txq_client <= next_client_q;
    rtr_txq_used   <= next_used_q;
  end

  // Switchover
  assign switch_write = switch_strobe && divider_phase;
  assign toggle       = next_calendar_q != calendar_q;

  always_comb begin
    switch_state_next = switch_state_q;
    case (switch_state_q)
      SWITCH_IDLE: begin
        if (switch_write) begin
          switch_state_next = SWITCH_REQUEST;
        end
      end
      SWITCH_REQUEST: begin
        if (issue && toggle) begin
          switch_state_next = SWITCH_WAIT_CA_LOW;
        end
      end
      default: begin
        if (!rx_acknowledge) begin
          switch_state_next = SWITCH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_state_q <= SWITCH_IDLE;
      tx_switched    <= 1'b0;
    end else begin
      switch_state_q <= switch_state_next;
      tx_switched    <= issue && toggle;
    end
  end

  assign switch_pending = switch_state_q != SWITCH_IDLE;
  // A request is ignored in the cycle in which its strobe acts, and the
  // status sets SWITCH_REJECT at the end of that cycle.
  assign switch_reject  = switch_write && switch_pending;
  assign tx_calendar    = calendar_q;

  // Run state and lookahead invariants
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (32'(running_q) + 32'(draining_q) + 32'(flush_q) <= 1);
      assert (position_q < 4'(SLOTS));
      for (int s = 0; s < SECTIONS; s++) begin
        assert (select_q[s] == SLOTS'(1) << position_q);
      end
      assert (next_frame_start_q == (position_q == 4'd0 && round_q == 10'd0));
      assert (frame_ends_q == (position_q == 4'(SLOTS - 1) && round_q == last_round_q));
      assert (next_frame_start_q || !toggle);
      assert (!toggle || switch_state_q == SWITCH_REQUEST);
    end
  end

endmodule
