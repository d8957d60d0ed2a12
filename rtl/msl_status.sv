// ============================================================================
// msl_status.sv : core-domain events, counters and status
// ============================================================================
module msl_status
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         divider_phase,

  // Section status and events
  input  logic [7:0]   rx_lock,
  input  logic [7:0]   rx_crc_error,
  input  logic [7:0]   rx_oh_missing,
  input  logic [7:0]   rx_sync_error,
  input  logic [7:0]   tx_underflow,
  input  logic [7:0]   tx_ready,

  // Received overhead fields
  input  logic [7:0]   oh_update,
  input  logic [63:0]  oh_group,
  input  logic [63:0]  oh_phy,
  input  logic [127:0] oh_mgmt,

  // Top events
  input  logic         skew_alarm,
  input  logic         align_lost,
  input  logic         aligned,
  input  logic         rx_calendar,
  input  logic         tx_running,
  input  logic         switch_reject,
  input  logic         tx_switched,

  // Strobes from the register file
  input  logic         spacing_reject,
  input  logic         map_reject,
  input  logic [12:0]  events_clear,
  input  logic [7:0]   crc_clear,
  input  logic [12:0]  irq_enable,

  // Register images
  output logic         irq_request,
  output logic [12:0]  events,
  output logic [31:0]  status,
  output logic [127:0] rx_oh,
  output logic [127:0] rx_mgmt,
  output logic [127:0] crc_count
);

  logic [7:0]  lock_q;
  logic        rx_calendar_q;
  logic [7:0]  mgmt_changed;
  logic [7:0]  mgmt_changed_q;
  logic [12:0] events_set;
  logic [12:0] events_next;
  logic [12:0] clear;
  logic [7:0]  count_clear;
  logic [7:0]  group_q [SECTIONS];
  logic [7:0]  phy_q [SECTIONS];
  logic [15:0] mgmt_q [SECTIONS];
  logic [15:0] count_q [SECTIONS];

  // Strobes act in phase 1 only
  assign clear       = divider_phase ? events_clear : 13'd0;
  assign count_clear = divider_phase ? crc_clear : 8'd0;

  // Event sources
  for (genvar s = 0; s < SECTIONS; s++) begin : g_changed
    assign mgmt_changed[s] = oh_update[s] && oh_mgmt[16*s +: 16] != mgmt_q[s];
  end

  assign events_set[0]  = skew_alarm;
  assign events_set[1]  = align_lost;
  assign events_set[2]  = |rx_crc_error;
  assign events_set[3]  = |rx_oh_missing;
  assign events_set[4]  = |(lock_q & ~rx_lock);
  assign events_set[5]  = |rx_sync_error;
  assign events_set[6]  = |tx_underflow;
  assign events_set[7]  = spacing_reject && divider_phase;
  assign events_set[8]  = map_reject && divider_phase;
  assign events_set[9]  = switch_reject;
  assign events_set[10] = tx_switched;
  assign events_set[11] = rx_calendar != rx_calendar_q;
  assign events_set[12] = |mgmt_changed_q;

  // Events and status
  // An event in the same cycle as its clear leaves the bit set.
  assign events_next = (events & ~clear) | events_set;

  // The management compare is registered, so MGMT_RECEIVED is set one
  // cycle after the overhead's update, to keep the 16-bit compare of eight
  // sections out of the interrupt path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events         <= 13'd0;
      status         <= 32'd0;
      lock_q         <= 8'd0;
      rx_calendar_q  <= 1'b0;
      mgmt_changed_q <= 8'd0;
    end else begin
      mgmt_changed_q <= mgmt_changed;
      events         <= events_next;
      status         <= {7'd0, tx_running, tx_ready, 7'd0, aligned, rx_lock};
      lock_q         <= rx_lock;
      rx_calendar_q  <= rx_calendar;
    end
  end

  // Interrupt request
  // Loaded only on the core edge between two cfg_clk edges, with the EVENTS
  // value of the next cycle, so that cfg_irq never samples a core register
  // on the edge that changes it. In simulation the divided clock's edge comes
  // after the core registers update and would see the new value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_request <= 1'b0;
    end else if (!divider_phase) begin
      irq_request <= |(events_next & irq_enable);
    end
  end

  // Received overhead and CRC counters
  for (genvar s = 0; s < SECTIONS; s++) begin : g_section
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_q[s] <= 8'd0;
        phy_q[s]   <= 8'd0;
        mgmt_q[s]  <= 16'd0;
        count_q[s] <= 16'd0;
      end else begin
        if (oh_update[s]) begin
          group_q[s] <= oh_group[8*s +: 8];
          phy_q[s]   <= oh_phy[8*s +: 8];
          mgmt_q[s]  <= oh_mgmt[16*s +: 16];
        end

        // A CRC error in the cycle of a clear is counted after it
        if (count_clear[s]) begin
          count_q[s] <= {15'd0, rx_crc_error[s]};
        end else if (rx_crc_error[s] && count_q[s] != 16'hFFFF) begin
          count_q[s] <= count_q[s] + 16'd1;
        end
      end
    end

    assign rx_oh[16*s +: 16]     = {phy_q[s], group_q[s]};
    assign rx_mgmt[16*s +: 16]   = mgmt_q[s];
    assign crc_count[16*s +: 16] = count_q[s];
  end

endmodule
