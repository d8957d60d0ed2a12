// ============================================================================
// msl_rx_demap.sv : receive unpacking and slot-to-client demapping
// ============================================================================
module msl_rx_demap
  import msl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Lockstep read
  input  logic          words_valid,
  input  logic [2047:0] read_data,
  input  logic          frame_calendar,

  // Receive maps
  input  logic [399:0]  map_a,
  input  logic [399:0]  map_b,

  // Router receive port
  output logic          rtr_rxd_valid,
  output logic [31:0]   rtr_rxd_client,
  output logic [7:0]    rtr_rxd_used,
  output logic [527:0]  rtr_rxd_data,
  output logic [7:0]    rtr_rxd_error
);

  localparam int MAP_ENTRY_BITS = CLIENT_BITS + 1;
  localparam int BAD_SYNC_BIT   = ENTRY_TAG_LSB + TAG_BAD_SYNC;
  localparam int SLOT_LSB       = ENTRY_TAG_LSB + TAG_SLOT_LSB;

  logic second_beat_q;
  logic third_beat_q;
  logic stage_valid_q;

  logic [PAYLOAD_BITS-1:0] stage_payload_q  [SECTIONS];
  logic                    stage_control_q  [SECTIONS];
  logic                    stage_bad_sync_q [SECTIONS];
  logic [SLOTS-1:0]        stage_select_q   [SECTIONS];

  // Beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
      third_beat_q  <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      second_beat_q <= words_valid;
      third_beat_q  <= second_beat_q;
      stage_valid_q <= words_valid | second_beat_q | third_beat_q;
    end
  end

  // Entry select
  // Between beats the stage reloads entry 2, which read_data still holds,
  // so the stage and the outputs keep their values without an enable.
  logic [ENTRY_BITS-1:0] entry [SECTIONS];

  always_comb begin
    for (int s = 0; s < SECTIONS; s++) begin
      if (words_valid) begin
        entry[s] = read_data[WORD_BITS*s +: ENTRY_BITS];
      end else if (second_beat_q) begin
        entry[s] = read_data[WORD_BITS*s + ENTRY_BITS +: ENTRY_BITS];
      end else begin
        entry[s] = read_data[WORD_BITS*s + 2*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  // The stage keeps the slot as a one-hot select, which is all zero for a
  // slot tag above 9, so that the lookup below is a flat AND-OR.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SECTIONS; s++) begin
      stage_payload_q[s]  <= entry[s][PAYLOAD_BITS-1:0];
      stage_control_q[s]  <= entry[s][ENTRY_CTL];
      stage_bad_sync_q[s] <= entry[s][BAD_SYNC_BIT];
      for (int k = 0; k < SLOTS; k++) begin
        stage_select_q[s][k] <= entry[s][SLOT_LSB +: 4] == 4'(k);
      end
    end
  end

  // Map lookup
  // Beat 0 reaches this stage one cycle after words_valid, which is the
  // first cycle in which frame_calendar holds the decision from its words.
  // Both maps are looked up and frame_calendar selects last, because it
  // arrives late from the alignment unit.
  logic [MAP_ENTRY_BITS-1:0] entry_a   [SECTIONS];
  logic [MAP_ENTRY_BITS-1:0] entry_b   [SECTIONS];
  logic [MAP_ENTRY_BITS-1:0] map_entry [SECTIONS];

  always_comb begin
    for (int s = 0; s < SECTIONS; s++) begin
      entry_a[s] = '0;
      entry_b[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        int n;
        n = SLOTS * s + k;
        entry_a[s] = entry_a[s]
                   | ({MAP_ENTRY_BITS{stage_select_q[s][k]}} & map_a[MAP_ENTRY_BITS*n +: MAP_ENTRY_BITS]);
        entry_b[s] = entry_b[s]
                   | ({MAP_ENTRY_BITS{stage_select_q[s][k]}} & map_b[MAP_ENTRY_BITS*n +: MAP_ENTRY_BITS]);
      end
      map_entry[s] = frame_calendar ? entry_b[s] : entry_a[s];
    end
  end

  // Output registers
  // Client, used and error read as zero between beats to keep them known
  // before the first read, when read_data is still undefined.
  logic [SECTIONS-1:0] slot_used;

  always_comb begin
    for (int s = 0; s < SECTIONS; s++) begin
      slot_used[s] = stage_valid_q & map_entry[s][CLIENT_BITS];
    end
  end

  // Used, client and error clear with the valid bit, so that they read zero
  // in every cycle in which rtr_rxd_valid is 0, the first of a reset too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_rxd_valid  <= 1'b0;
      rtr_rxd_used   <= '0;
      rtr_rxd_client <= '0;
      rtr_rxd_error  <= '0;
    end else begin
      rtr_rxd_valid <= stage_valid_q;
      for (int s = 0; s < SECTIONS; s++) begin
        rtr_rxd_used[s]                              <= slot_used[s];
        rtr_rxd_client[CLIENT_BITS*s +: CLIENT_BITS] <= slot_used[s] ? map_entry[s][CLIENT_BITS-1:0] : '0;
        rtr_rxd_error[s]                             <= stage_valid_q & stage_bad_sync_q[s];
      end
    end
  end

  // A bad header was 2'b00 or 2'b11 and its bit 65 is the stored control
  // bit, so both header bits take that value.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SECTIONS; s++) begin
      rtr_rxd_data[BLOCK_BITS*s +: BLOCK_BITS] <= {stage_control_q[s],
                                                   stage_control_q[s] ~^ stage_bad_sync_q[s],
                                                   stage_payload_q[s]};
    end
  end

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
      assert (!(words_valid && (second_beat_q || third_beat_q)));
      for (int s = 0; s < SECTIONS; s++) begin
        if (stage_valid_q) begin
          assert ((stage_select_q[s] & (stage_select_q[s] - 1'b1)) == '0);
        end
      end
    end
  end

endmodule
