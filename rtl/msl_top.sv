// ============================================================================
// msl_top.sv : Lahn-MSL section-layer adaptation block
// ============================================================================
module msl_top
  import msl_pkg::*;
(
  // Core and configuration clocks and resets
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  output logic         cfg_clk_out,

  // Lane clocks and resets
  input  logic         tx_clk0,
  input  logic         tx_clk1,
  input  logic         tx_clk2,
  input  logic         tx_clk3,
  input  logic         tx_clk4,
  input  logic         tx_clk5,
  input  logic         tx_clk6,
  input  logic         tx_clk7,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rst_tx_n0,
  input  logic         rst_tx_n1,
  input  logic         rst_tx_n2,
  input  logic         rst_tx_n3,
  input  logic         rst_tx_n4,
  input  logic         rst_tx_n5,
  input  logic         rst_tx_n6,
  input  logic         rst_tx_n7,
  input  logic         rst_rx_n0,
  input  logic         rst_rx_n1,
  input  logic         rst_rx_n2,
  input  logic         rst_rx_n3,
  input  logic         rst_rx_n4,
  input  logic         rst_rx_n5,
  input  logic         rst_rx_n6,
  input  logic         rst_rx_n7,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out,

  // Router transmit requests
  output logic         rtr_txq_valid,
  output logic [31:0]  rtr_txq_client,
  output logic [7:0]   rtr_txq_used,

  // Router transmit data
  input  logic         rtr_txd_valid,
  input  logic [527:0] rtr_txd_data,

  // Router receive data
  output logic         rtr_rxd_valid,
  output logic [31:0]  rtr_rxd_client,
  output logic [7:0]   rtr_rxd_used,
  output logic [527:0] rtr_rxd_data,
  output logic [7:0]   rtr_rxd_error,

  // AXI4-Lite configuration slave
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // PHY lanes
  output logic [65:0]  lane0_tx_data,
  output logic [65:0]  lane1_tx_data,
  output logic [65:0]  lane2_tx_data,
  output logic [65:0]  lane3_tx_data,
  output logic [65:0]  lane4_tx_data,
  output logic [65:0]  lane5_tx_data,
  output logic [65:0]  lane6_tx_data,
  output logic [65:0]  lane7_tx_data,
  input  logic [65:0]  lane0_rx_data,
  input  logic [65:0]  lane1_rx_data,
  input  logic [65:0]  lane2_rx_data,
  input  logic [65:0]  lane3_rx_data,
  input  logic [65:0]  lane4_rx_data,
  input  logic [65:0]  lane5_rx_data,
  input  logic [65:0]  lane6_rx_data,
  input  logic [65:0]  lane7_rx_data
);

  logic                 core_clock;
  logic                 cfg_clock;
  logic                 core_rst_n;
  logic                 cfg_rst_n;
  logic                 divider_phase;

  // Lanes by section
  logic [7:0]           lane_tx_clk;
  logic [7:0]           lane_rx_clk;
  logic [7:0]           lane_tx_rst_n;
  logic [7:0]           lane_rx_rst_n;
  logic [7:0][65:0]     lane_tx_data;
  logic [7:0][65:0]     lane_rx_data;

  // Section ports
  logic [7:0]           txb_req;
  logic [7:0]           txb_valid;
  logic [7:0][255:0]    txb_data;
  logic [7:0]           rxb_wr;
  logic [7:0][255:0]    rxb_data;
  logic [7:0]           oh_rx_update;
  logic [7:0][7:0]      oh_rx_group;
  logic [7:0][7:0]      oh_rx_phy;
  logic [7:0][15:0]     oh_rx_mgmt;
  logic [7:0]           sts_tx_ready;
  logic [7:0]           sts_tx_underflow;
  logic [7:0]           sts_rx_lock;
  logic [7:0]           sts_rx_crc_error;
  logic [7:0]           sts_rx_oh_missing;
  logic [7:0]           sts_rx_sync_error;
  logic [7:0][2:0]      section_scan_out;

  // Configuration registers
  logic                 cfg_tx_enable;
  logic                 cfg_rx_enable;
  logic [7:0]           cfg_group;
  logic [9:0]           cfg_spacing;
  logic [15:0]          cfg_tx_mgmt;
  logic [63:0]          cfg_phy;
  logic [399:0]         tx_map_a;
  logic [399:0]         tx_map_b;
  logic [399:0]         rx_map_a;
  logic [399:0]         rx_map_b;
  logic                 switch_strobe;
  logic                 spacing_reject;
  logic                 map_reject;
  logic [12:0]          events_clear;
  logic [7:0]           crc_clear;
  logic [12:0]          irq_enable;

  // Settings on core_clk
  logic                 tx_enable_q;
  logic                 rx_enable_q;
  logic [9:0]           ctl_spacing_q;
  logic [7:0]           ctl_group_q;
  logic [63:0]          ctl_phy_q;
  logic [15:0]          oh_tx_mgmt_q;

  // Status
  logic                 irq_request;
  logic [12:0]          events;
  logic [31:0]          status;
  logic [127:0]         rx_oh;
  logic [127:0]         rx_mgmt;
  logic [127:0]         crc_count;

  // Transmit path
  logic                 issue;
  logic [15:0]          issue_tag;
  logic                 credit_ok;
  logic                 queue_empty;
  logic                 tx_running;
  logic                 tx_flush;
  logic                 switch_pending;
  logic                 tx_calendar;
  logic                 switch_reject;
  logic                 tx_switched;
  logic                 block_write;
  logic [3:0]           block_slot;
  logic                 block_frame_start;
  logic                 block_calendar;
  logic                 block_request;
  logic                 block_acknowledge;
  logic [7:0]           block_used;

  // Receive path
  logic                 clear_record;
  logic                 read_start;
  logic                 read_enable;
  logic [7:0]           record_valid;
  logic [7:0][7:0]      record_age;
  logic [7:0]           word_available;
  logic [7:0]           overflow;
  logic [7:0][255:0]    read_data;
  logic                 words_valid;
  logic                 frame_calendar;
  logic                 aligned;
  logic [8:0]           skew;
  logic                 skew_alarm;
  logic                 align_lost;
  logic                 frame_decided;
  logic                 rx_calendar;
  logic                 rx_request;
  logic                 rx_acknowledge;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  msl_clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .core_clock    (core_clock),
    .cfg_clock     (cfg_clock),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .divider_phase (divider_phase)
  );

  assign cfg_clk_out = cfg_clock;

  assign lane_tx_clk   = {tx_clk7, tx_clk6, tx_clk5, tx_clk4, tx_clk3, tx_clk2, tx_clk1, tx_clk0};
  assign lane_rx_clk   = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_tx_rst_n = {rst_tx_n7, rst_tx_n6, rst_tx_n5, rst_tx_n4, rst_tx_n3, rst_tx_n2, rst_tx_n1, rst_tx_n0};
  assign lane_rx_rst_n = {rst_rx_n7, rst_rx_n6, rst_rx_n5, rst_rx_n4, rst_rx_n3, rst_rx_n2, rst_rx_n1, rst_rx_n0};

  // Scan chains are stitched in layout, so the RTL leaves them open
  assign scan_out = 26'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================
  msl_cfg_regs u_cfg_regs (
    .clk            (cfg_clock),
    .rst_n          (cfg_rst_n),
    .scan_en        (scan_en),
    .core_clk       (core_clock),
    .divider_phase  (divider_phase),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .tx_enable      (cfg_tx_enable),
    .rx_enable      (cfg_rx_enable),
    .group          (cfg_group),
    .spacing        (cfg_spacing),
    .tx_mgmt        (cfg_tx_mgmt),
    .phy            (cfg_phy),
    .tx_map_a       (tx_map_a),
    .tx_map_b       (tx_map_b),
    .rx_map_a       (rx_map_a),
    .rx_map_b       (rx_map_b),
    .irq_enable     (irq_enable),
    .switch_strobe  (switch_strobe),
    .spacing_reject (spacing_reject),
    .map_reject     (map_reject),
    .events_clear   (events_clear),
    .crc_clear      (crc_clear),
    .irq_request    (irq_request),
    .events         (events),
    .status         (status),
    .skew           (skew),
    .switch_pending (switch_pending),
    .tx_calendar    (tx_calendar),
    .rx_calendar    (rx_calendar),
    .rx_oh          (rx_oh),
    .rx_mgmt        (rx_mgmt),
    .crc_count      (crc_count)
  );

  // Settings on core_clk
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      tx_enable_q <= 1'b0;
      rx_enable_q <= 1'b0;
    end else begin
      tx_enable_q <= cfg_tx_enable;
      rx_enable_q <= cfg_rx_enable;
    end
  end

  always_ff @(posedge core_clock) begin
    ctl_spacing_q <= cfg_spacing;
    ctl_group_q   <= cfg_group;
    ctl_phy_q     <= cfg_phy;
    oh_tx_mgmt_q  <= cfg_tx_mgmt;
  end

  msl_status u_status (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .divider_phase  (divider_phase),
    .rx_lock        (sts_rx_lock),
    .rx_crc_error   (sts_rx_crc_error),
    .rx_oh_missing  (sts_rx_oh_missing),
    .rx_sync_error  (sts_rx_sync_error),
    .tx_underflow   (sts_tx_underflow),
    .tx_ready       (sts_tx_ready),
    .oh_update      (oh_rx_update),
    .oh_group       (oh_rx_group),
    .oh_phy         (oh_rx_phy),
    .oh_mgmt        (oh_rx_mgmt),
    .skew_alarm     (skew_alarm),
    .align_lost     (align_lost),
    .aligned        (aligned),
    .rx_calendar    (rx_calendar),
    .tx_running     (tx_running),
    .switch_reject  (switch_reject),
    .tx_switched    (tx_switched),
    .spacing_reject (spacing_reject),
    .map_reject     (map_reject),
    .events_clear   (events_clear),
    .crc_clear      (crc_clear),
    .irq_enable     (irq_enable),
    .irq_request    (irq_request),
    .events         (events),
    .status         (status),
    .rx_oh          (rx_oh),
    .rx_mgmt        (rx_mgmt),
    .crc_count      (crc_count)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  msl_tx_calendar u_tx_calendar (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .divider_phase  (divider_phase),
    .tx_enable      (tx_enable_q),
    .tx_ready       (sts_tx_ready),
    .spacing        (ctl_spacing_q),
    .switch_strobe  (switch_strobe),
    .map_a          (tx_map_a),
    .map_b          (tx_map_b),
    .rx_request     (rx_request),
    .rx_acknowledge (rx_acknowledge),
    .credit_ok      (credit_ok),
    .queue_empty    (queue_empty),
    .issue          (issue),
    .issue_tag      (issue_tag),
    .rtr_txq_valid  (rtr_txq_valid),
    .rtr_txq_client (rtr_txq_client),
    .rtr_txq_used   (rtr_txq_used),
    .tx_running     (tx_running),
    .tx_flush       (tx_flush),
    .switch_pending (switch_pending),
    .tx_calendar    (tx_calendar),
    .switch_reject  (switch_reject),
    .tx_switched    (tx_switched)
  );

  msl_tx_credit u_tx_credit (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_tag         (issue_tag),
    .tx_running        (tx_running),
    .tx_flush          (tx_flush),
    .credit_ok         (credit_ok),
    .queue_empty       (queue_empty),
    .words_read        (txb_valid),
    .rtr_txd_valid     (rtr_txd_valid),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .block_used        (block_used)
  );

  msl_tx_buffer u_tx_buffer0 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[65:0]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[0]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[0]),
    .txb_valid         (txb_valid[0]),
    .txb_data          (txb_data[0])
  );

  msl_tx_buffer u_tx_buffer1 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[131:66]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[1]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[1]),
    .txb_valid         (txb_valid[1]),
    .txb_data          (txb_data[1])
  );

  msl_tx_buffer u_tx_buffer2 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[197:132]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[2]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[2]),
    .txb_valid         (txb_valid[2]),
    .txb_data          (txb_data[2])
  );

  msl_tx_buffer u_tx_buffer3 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[263:198]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[3]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[3]),
    .txb_valid         (txb_valid[3]),
    .txb_data          (txb_data[3])
  );

  msl_tx_buffer u_tx_buffer4 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[329:264]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[4]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[4]),
    .txb_valid         (txb_valid[4]),
    .txb_data          (txb_data[4])
  );

  msl_tx_buffer u_tx_buffer5 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[395:330]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[5]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[5]),
    .txb_valid         (txb_valid[5]),
    .txb_data          (txb_data[5])
  );

  msl_tx_buffer u_tx_buffer6 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[461:396]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[6]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[6]),
    .txb_valid         (txb_valid[6]),
    .txb_data          (txb_data[6])
  );

  msl_tx_buffer u_tx_buffer7 (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tx_flush          (tx_flush),
    .beat_block        (rtr_txd_data[527:462]),
    .block_write       (block_write),
    .block_slot        (block_slot),
    .block_frame_start (block_frame_start),
    .block_calendar    (block_calendar),
    .block_used        (block_used[7]),
    .block_request     (block_request),
    .block_acknowledge (block_acknowledge),
    .txb_req           (txb_req[7]),
    .txb_valid         (txb_valid[7]),
    .txb_data          (txb_data[7])
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================
  msl_rx_buffer u_rx_buffer0 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[0]),
    .rxb_data       (rxb_data[0]),
    .section_lock   (sts_rx_lock[0]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[0]),
    .record_age     (record_age[0]),
    .word_available (word_available[0]),
    .overflow       (overflow[0]),
    .read_data      (read_data[0])
  );

  msl_rx_buffer u_rx_buffer1 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[1]),
    .rxb_data       (rxb_data[1]),
    .section_lock   (sts_rx_lock[1]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[1]),
    .record_age     (record_age[1]),
    .word_available (word_available[1]),
    .overflow       (overflow[1]),
    .read_data      (read_data[1])
  );

  msl_rx_buffer u_rx_buffer2 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[2]),
    .rxb_data       (rxb_data[2]),
    .section_lock   (sts_rx_lock[2]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[2]),
    .record_age     (record_age[2]),
    .word_available (word_available[2]),
    .overflow       (overflow[2]),
    .read_data      (read_data[2])
  );

  msl_rx_buffer u_rx_buffer3 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[3]),
    .rxb_data       (rxb_data[3]),
    .section_lock   (sts_rx_lock[3]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[3]),
    .record_age     (record_age[3]),
    .word_available (word_available[3]),
    .overflow       (overflow[3]),
    .read_data      (read_data[3])
  );

  msl_rx_buffer u_rx_buffer4 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[4]),
    .rxb_data       (rxb_data[4]),
    .section_lock   (sts_rx_lock[4]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[4]),
    .record_age     (record_age[4]),
    .word_available (word_available[4]),
    .overflow       (overflow[4]),
    .read_data      (read_data[4])
  );

  msl_rx_buffer u_rx_buffer5 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[5]),
    .rxb_data       (rxb_data[5]),
    .section_lock   (sts_rx_lock[5]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[5]),
    .record_age     (record_age[5]),
    .word_available (word_available[5]),
    .overflow       (overflow[5]),
    .read_data      (read_data[5])
  );

  msl_rx_buffer u_rx_buffer6 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[6]),
    .rxb_data       (rxb_data[6]),
    .section_lock   (sts_rx_lock[6]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[6]),
    .record_age     (record_age[6]),
    .word_available (word_available[6]),
    .overflow       (overflow[6]),
    .read_data      (read_data[6])
  );

  msl_rx_buffer u_rx_buffer7 (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rxb_wr         (rxb_wr[7]),
    .rxb_data       (rxb_data[7]),
    .section_lock   (sts_rx_lock[7]),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .record_valid   (record_valid[7]),
    .record_age     (record_age[7]),
    .word_available (word_available[7]),
    .overflow       (overflow[7]),
    .read_data      (read_data[7])
  );

  msl_rx_align u_rx_align (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .rx_enable      (rx_enable_q),
    .section_lock   (sts_rx_lock),
    .record_valid   (record_valid),
    .record_age     (record_age),
    .word_available (word_available),
    .overflow       (overflow),
    .read_data      (read_data),
    .clear_record   (clear_record),
    .read_start     (read_start),
    .read_enable    (read_enable),
    .words_valid    (words_valid),
    .frame_calendar (frame_calendar),
    .aligned        (aligned),
    .skew           (skew),
    .skew_alarm     (skew_alarm),
    .align_lost     (align_lost),
    .frame_decided  (frame_decided),
    .rx_calendar    (rx_calendar),
    .rx_request     (rx_request),
    .rx_acknowledge (rx_acknowledge)
  );

  msl_rx_demap u_rx_demap (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .words_valid    (words_valid),
    .read_data      (read_data),
    .frame_calendar (frame_calendar),
    .map_a          (rx_map_a),
    .map_b          (rx_map_b),
    .rtr_rxd_valid  (rtr_rxd_valid),
    .rtr_rxd_client (rtr_rxd_client),
    .rtr_rxd_used   (rtr_rxd_used),
    .rtr_rxd_data   (rtr_rxd_data),
    .rtr_rxd_error  (rtr_rxd_error)
  );

  // ==========================================================================
  // Sections
  // ==========================================================================
  assign lane_rx_data = {lane7_rx_data, lane6_rx_data, lane5_rx_data, lane4_rx_data,
                         lane3_rx_data, lane2_rx_data, lane1_rx_data, lane0_rx_data};

  assign lane0_tx_data = lane_tx_data[0];
  assign lane1_tx_data = lane_tx_data[1];
  assign lane2_tx_data = lane_tx_data[2];
  assign lane3_tx_data = lane_tx_data[3];
  assign lane4_tx_data = lane_tx_data[4];
  assign lane5_tx_data = lane_tx_data[5];
  assign lane6_tx_data = lane_tx_data[6];
  assign lane7_tx_data = lane_tx_data[7];

  msl_section u_section0 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[0]),
    .tx_rst_n          (lane_tx_rst_n[0]),
    .rx_clk            (lane_rx_clk[0]),
    .rx_rst_n          (lane_rx_rst_n[0]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[0]),
    .lane_tx_data      (lane_tx_data[0]),
    .lane_rx_data      (lane_rx_data[0]),
    .txb_req           (txb_req[0]),
    .txb_valid         (txb_valid[0]),
    .txb_data          (txb_data[0]),
    .rxb_wr            (rxb_wr[0]),
    .rxb_data          (rxb_data[0]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[0]),
    .oh_rx_group       (oh_rx_group[0]),
    .oh_rx_phy         (oh_rx_phy[0]),
    .oh_rx_mgmt        (oh_rx_mgmt[0]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[7:0]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[0]),
    .sts_tx_underflow  (sts_tx_underflow[0]),
    .sts_rx_lock       (sts_rx_lock[0]),
    .sts_rx_crc_error  (sts_rx_crc_error[0]),
    .sts_rx_oh_missing (sts_rx_oh_missing[0]),
    .sts_rx_sync_error (sts_rx_sync_error[0])
  );

  msl_section u_section1 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[1]),
    .tx_rst_n          (lane_tx_rst_n[1]),
    .rx_clk            (lane_rx_clk[1]),
    .rx_rst_n          (lane_rx_rst_n[1]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[1]),
    .lane_tx_data      (lane_tx_data[1]),
    .lane_rx_data      (lane_rx_data[1]),
    .txb_req           (txb_req[1]),
    .txb_valid         (txb_valid[1]),
    .txb_data          (txb_data[1]),
    .rxb_wr            (rxb_wr[1]),
    .rxb_data          (rxb_data[1]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[1]),
    .oh_rx_group       (oh_rx_group[1]),
    .oh_rx_phy         (oh_rx_phy[1]),
    .oh_rx_mgmt        (oh_rx_mgmt[1]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[15:8]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[1]),
    .sts_tx_underflow  (sts_tx_underflow[1]),
    .sts_rx_lock       (sts_rx_lock[1]),
    .sts_rx_crc_error  (sts_rx_crc_error[1]),
    .sts_rx_oh_missing (sts_rx_oh_missing[1]),
    .sts_rx_sync_error (sts_rx_sync_error[1])
  );

  msl_section u_section2 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[2]),
    .tx_rst_n          (lane_tx_rst_n[2]),
    .rx_clk            (lane_rx_clk[2]),
    .rx_rst_n          (lane_rx_rst_n[2]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[2]),
    .lane_tx_data      (lane_tx_data[2]),
    .lane_rx_data      (lane_rx_data[2]),
    .txb_req           (txb_req[2]),
    .txb_valid         (txb_valid[2]),
    .txb_data          (txb_data[2]),
    .rxb_wr            (rxb_wr[2]),
    .rxb_data          (rxb_data[2]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[2]),
    .oh_rx_group       (oh_rx_group[2]),
    .oh_rx_phy         (oh_rx_phy[2]),
    .oh_rx_mgmt        (oh_rx_mgmt[2]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[23:16]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[2]),
    .sts_tx_underflow  (sts_tx_underflow[2]),
    .sts_rx_lock       (sts_rx_lock[2]),
    .sts_rx_crc_error  (sts_rx_crc_error[2]),
    .sts_rx_oh_missing (sts_rx_oh_missing[2]),
    .sts_rx_sync_error (sts_rx_sync_error[2])
  );

  msl_section u_section3 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[3]),
    .tx_rst_n          (lane_tx_rst_n[3]),
    .rx_clk            (lane_rx_clk[3]),
    .rx_rst_n          (lane_rx_rst_n[3]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[3]),
    .lane_tx_data      (lane_tx_data[3]),
    .lane_rx_data      (lane_rx_data[3]),
    .txb_req           (txb_req[3]),
    .txb_valid         (txb_valid[3]),
    .txb_data          (txb_data[3]),
    .rxb_wr            (rxb_wr[3]),
    .rxb_data          (rxb_data[3]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[3]),
    .oh_rx_group       (oh_rx_group[3]),
    .oh_rx_phy         (oh_rx_phy[3]),
    .oh_rx_mgmt        (oh_rx_mgmt[3]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[31:24]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[3]),
    .sts_tx_underflow  (sts_tx_underflow[3]),
    .sts_rx_lock       (sts_rx_lock[3]),
    .sts_rx_crc_error  (sts_rx_crc_error[3]),
    .sts_rx_oh_missing (sts_rx_oh_missing[3]),
    .sts_rx_sync_error (sts_rx_sync_error[3])
  );

  msl_section u_section4 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[4]),
    .tx_rst_n          (lane_tx_rst_n[4]),
    .rx_clk            (lane_rx_clk[4]),
    .rx_rst_n          (lane_rx_rst_n[4]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[4]),
    .lane_tx_data      (lane_tx_data[4]),
    .lane_rx_data      (lane_rx_data[4]),
    .txb_req           (txb_req[4]),
    .txb_valid         (txb_valid[4]),
    .txb_data          (txb_data[4]),
    .rxb_wr            (rxb_wr[4]),
    .rxb_data          (rxb_data[4]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[4]),
    .oh_rx_group       (oh_rx_group[4]),
    .oh_rx_phy         (oh_rx_phy[4]),
    .oh_rx_mgmt        (oh_rx_mgmt[4]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[39:32]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[4]),
    .sts_tx_underflow  (sts_tx_underflow[4]),
    .sts_rx_lock       (sts_rx_lock[4]),
    .sts_rx_crc_error  (sts_rx_crc_error[4]),
    .sts_rx_oh_missing (sts_rx_oh_missing[4]),
    .sts_rx_sync_error (sts_rx_sync_error[4])
  );

  msl_section u_section5 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[5]),
    .tx_rst_n          (lane_tx_rst_n[5]),
    .rx_clk            (lane_rx_clk[5]),
    .rx_rst_n          (lane_rx_rst_n[5]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[5]),
    .lane_tx_data      (lane_tx_data[5]),
    .lane_rx_data      (lane_rx_data[5]),
    .txb_req           (txb_req[5]),
    .txb_valid         (txb_valid[5]),
    .txb_data          (txb_data[5]),
    .rxb_wr            (rxb_wr[5]),
    .rxb_data          (rxb_data[5]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[5]),
    .oh_rx_group       (oh_rx_group[5]),
    .oh_rx_phy         (oh_rx_phy[5]),
    .oh_rx_mgmt        (oh_rx_mgmt[5]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[47:40]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[5]),
    .sts_tx_underflow  (sts_tx_underflow[5]),
    .sts_rx_lock       (sts_rx_lock[5]),
    .sts_rx_crc_error  (sts_rx_crc_error[5]),
    .sts_rx_oh_missing (sts_rx_oh_missing[5]),
    .sts_rx_sync_error (sts_rx_sync_error[5])
  );

  msl_section u_section6 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[6]),
    .tx_rst_n          (lane_tx_rst_n[6]),
    .rx_clk            (lane_rx_clk[6]),
    .rx_rst_n          (lane_rx_rst_n[6]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[6]),
    .lane_tx_data      (lane_tx_data[6]),
    .lane_rx_data      (lane_rx_data[6]),
    .txb_req           (txb_req[6]),
    .txb_valid         (txb_valid[6]),
    .txb_data          (txb_data[6]),
    .rxb_wr            (rxb_wr[6]),
    .rxb_data          (rxb_data[6]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[6]),
    .oh_rx_group       (oh_rx_group[6]),
    .oh_rx_phy         (oh_rx_phy[6]),
    .oh_rx_mgmt        (oh_rx_mgmt[6]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[55:48]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[6]),
    .sts_tx_underflow  (sts_tx_underflow[6]),
    .sts_rx_lock       (sts_rx_lock[6]),
    .sts_rx_crc_error  (sts_rx_crc_error[6]),
    .sts_rx_oh_missing (sts_rx_oh_missing[6]),
    .sts_rx_sync_error (sts_rx_sync_error[6])
  );

  msl_section u_section7 (
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .tx_clk            (lane_tx_clk[7]),
    .tx_rst_n          (lane_tx_rst_n[7]),
    .rx_clk            (lane_rx_clk[7]),
    .rx_rst_n          (lane_rx_rst_n[7]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (3'd0),
    .scan_out          (section_scan_out[7]),
    .lane_tx_data      (lane_tx_data[7]),
    .lane_rx_data      (lane_rx_data[7]),
    .txb_req           (txb_req[7]),
    .txb_valid         (txb_valid[7]),
    .txb_data          (txb_data[7]),
    .rxb_wr            (rxb_wr[7]),
    .rxb_data          (rxb_data[7]),
    .oh_tx_mgmt        (oh_tx_mgmt_q),
    .oh_rx_update      (oh_rx_update[7]),
    .oh_rx_group       (oh_rx_group[7]),
    .oh_rx_phy         (oh_rx_phy[7]),
    .oh_rx_mgmt        (oh_rx_mgmt[7]),
    .ctl_spacing       (ctl_spacing_q),
    .ctl_group         (ctl_group_q),
    .ctl_phy           (ctl_phy_q[63:56]),
    .ctl_tx_flush      (tx_flush),
    .sts_tx_ready      (sts_tx_ready[7]),
    .sts_tx_underflow  (sts_tx_underflow[7]),
    .sts_rx_lock       (sts_rx_lock[7]),
    .sts_rx_crc_error  (sts_rx_crc_error[7]),
    .sts_rx_oh_missing (sts_rx_oh_missing[7]),
    .sts_rx_sync_error (sts_rx_sync_error[7])
  );

endmodule
