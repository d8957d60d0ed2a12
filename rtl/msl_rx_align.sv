// ============================================================================
// msl_rx_align.sv : receive alignment and calendar decision
// ============================================================================
module msl_rx_align
  import msl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rx_enable,

  // Column status
  input  logic [7:0]    section_lock,
  input  logic [7:0]    record_valid,
  input  logic [63:0]   record_age,
  input  logic [7:0]    word_available,
  input  logic [7:0]    overflow,
  input  logic [2047:0] read_data,

  // Column control
  output logic          clear_record,
  output logic          read_start,
  output logic          read_enable,

  // Demapper
  output logic          words_valid,
  output logic          frame_calendar,

  // Status and events
  output logic          aligned,
  output logic [8:0]    skew,
  output logic          skew_alarm,
  output logic          align_lost,

  // Decided overhead fields
  output logic          frame_decided,
  output logic          rx_calendar,
  output logic          rx_request,
  output logic          rx_acknowledge
);

  localparam int FRAME_START_BIT = ENTRY_TAG_LSB + TAG_FRAME_START;
  localparam int CALENDAR_BIT    = ENTRY_TAG_LSB + TAG_CALENDAR;
  localparam int GOOD_BIT        = ENTRY_TAG_LSB + TAG_OH_GOOD;
  localparam int REQUEST_BIT     = ENTRY_TAG_LSB + TAG_REQUEST;
  localparam int ACKNOWLEDGE_BIT = ENTRY_TAG_LSB + TAG_ACKNOWLEDGE;

  typedef struct packed {
    logic good;
    logic calendar;
    logic request;
    logic acknowledge;
  } choice_t;

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic choice_t first_good(input choice_t low, input choice_t high);
    return low.good ? low : high;
  endfunction

  logic        aligned_q;
  logic        clear_record_q;
  logic        read_start_q;
  logic        read_enable_q;
  logic        words_valid_q;
  logic        mismatch_q;
  logic        align_lost_q;
  logic        skew_alarm_q;
  logic        frame_decided_q;
  logic        calendar_q;
  logic        request_q;
  logic        acknowledge_q;

  logic        acquire;
  logic        lost;
  logic        read_next;

  logic [7:0]  frame_start;
  logic [7:0]  overhead_good;
  logic        decide;
  choice_t     choice_pair [SECTIONS/2];
  choice_t     choice_quad [SECTIONS/4];
  choice_t     chosen;

  // Acquire and loss
  // The records read in the cycle of clear_record are the old ones, so
  // acquisition waits for the cycle after it.
  assign acquire = ~aligned_q & rx_enable & ~clear_record_q & (&section_lock) & (&record_valid);
  assign lost    = aligned_q & (~rx_enable | ~(&section_lock) | (|overflow) | mismatch_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q      <= 1'b0;
      clear_record_q <= 1'b0;
      read_start_q   <= 1'b0;
      align_lost_q   <= 1'b0;
    end else begin
      aligned_q      <= lost ? 1'b0 : (aligned_q | acquire);
      clear_record_q <= lost | ~rx_enable;
      read_start_q   <= acquire;
      align_lost_q   <= lost;
    end
  end

  // Lockstep read
  // words_valid_q marks a read in the previous cycle, so together with
  // read_enable_q it keeps reads three cycles apart.
  assign read_next = aligned_q & ~lost & (&word_available) & ~read_enable_q & ~words_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      words_valid_q <= 1'b0;
    end else begin
      read_enable_q <= read_next;
      words_valid_q <= read_enable_q;
    end
  end

  // Skew measurement
  // The newest record was written in the cycle before acquisition, so its
  // age is 0 and the largest age is the skew. The maximum of the ages in
  // the acquisition cycle takes three stages, and SKEW loads two cycles
  // after read_start.
  logic [7:0] pair_max_q [4];
  logic [7:0] quad_max_q [2];
  logic       skew_load_q;
  logic [7:0] skew_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_max_q[i] <= larger(record_age[16*i +: 8], record_age[16*i+8 +: 8]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_max_q[i] <= larger(pair_max_q[2*i], pair_max_q[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_load_q <= 1'b0;
      skew_q      <= '0;
    end else begin
      skew_load_q <= read_start_q;
      if (skew_load_q) begin
        skew_q <= larger(quad_max_q[0], quad_max_q[1]);
      end
    end
  end

  assign skew = {1'b0, skew_q};

  // Skew alarm
  // The first expiry in a column after a clear raises no alarm, because a
  // restart between the frame starts of one frame leaves only the later
  // sections' records, and these expire without any skew fault.
  logic [7:0] record_expired;
  logic [7:0] expired_before_q;
  logic       alarm_window;

  always_comb begin
    for (int s = 0; s < SECTIONS; s++) begin
      record_expired[s] = record_age[8*s +: 8] == 8'(START_EXPIRY);
    end
  end

  assign alarm_window = ~aligned_q & rx_enable & ~clear_record_q & (&section_lock);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired_before_q <= '0;
      skew_alarm_q     <= 1'b0;
    end else begin
      if (clear_record_q) begin
        expired_before_q <= '0;
      end else if (alarm_window) begin
        expired_before_q <= expired_before_q | record_expired;
      end
      skew_alarm_q <= alarm_window & (|(record_expired & expired_before_q));
    end
  end

  // Frame-start agreement
  always_comb begin
    for (int s = 0; s < SECTIONS; s++) begin
      frame_start[s]   = read_data[WORD_BITS*s + FRAME_START_BIT];
      overhead_good[s] = read_data[WORD_BITS*s + GOOD_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= words_valid_q & (|frame_start) & ~(&frame_start);
    end
  end

  // Calendar decision
  // The lowest-numbered section with a good overhead is found by a tree of
  // pairwise choices, so that the read data of the eight SRAMs, which span
  // the die, meet in three levels and not in a chain. The fields chosen
  // when no overhead is good are never loaded.
  always_comb begin
    choice_t choice [SECTIONS];
    for (int s = 0; s < SECTIONS; s++) begin
      choice[s] = {overhead_good[s],
                   read_data[WORD_BITS*s + CALENDAR_BIT],
                   read_data[WORD_BITS*s + REQUEST_BIT],
                   read_data[WORD_BITS*s + ACKNOWLEDGE_BIT]};
    end
    for (int s = 0; s < SECTIONS / 2; s++) begin
      choice_pair[s] = first_good(choice[2*s], choice[2*s+1]);
    end
    for (int s = 0; s < SECTIONS / 4; s++) begin
      choice_quad[s] = first_good(choice_pair[2*s], choice_pair[2*s+1]);
    end
    chosen = first_good(choice_quad[0], choice_quad[1]);
  end

  // Every read whose eight entries 0 are all frame starts decides C, a read
  // that meets a restart in its cycle or the cycle before included, since
  // its beats still leave and are demapped with the decided C. CR and CA
  // are taken only while the group stays aligned: a restart clears them.
  assign decide = words_valid_q & (&frame_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_decided_q <= 1'b0;
      calendar_q      <= 1'b0;
      request_q       <= 1'b0;
      acknowledge_q   <= 1'b0;
    end else begin
      frame_decided_q <= decide;
      if (decide && chosen.good) begin
        calendar_q    <= chosen.calendar;
      end
      if (lost) begin
        request_q     <= 1'b0;
        acknowledge_q <= 1'b0;
      end else if (decide && aligned_q && chosen.good) begin
        request_q     <= chosen.request;
        acknowledge_q <= chosen.acknowledge;
      end
    end
  end

  // Outputs
  assign clear_record   = clear_record_q;
  assign read_start     = read_start_q;
  assign read_enable    = read_enable_q;
  assign words_valid    = words_valid_q;
  assign frame_calendar = calendar_q;
  assign aligned        = aligned_q;
  assign skew_alarm     = skew_alarm_q;
  assign align_lost     = align_lost_q;
  assign frame_decided  = frame_decided_q;
  assign rx_calendar    = calendar_q;
  assign rx_request     = request_q;
  assign rx_acknowledge = acknowledge_q;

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
      assert (!(read_next && (read_enable_q || words_valid_q)));
      assert (!(read_start_q && read_enable_q));
      assert (!acquire || record_age[7:0] == 8'd0 || record_age[15:8] == 8'd0
              || record_age[23:16] == 8'd0 || record_age[31:24] == 8'd0
              || record_age[39:32] == 8'd0 || record_age[47:40] == 8'd0
              || record_age[55:48] == 8'd0 || record_age[63:56] == 8'd0);
    end
  end

endmodule
