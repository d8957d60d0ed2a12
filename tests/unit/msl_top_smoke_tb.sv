// ============================================================================
// msl_top_smoke_tb.sv : block smoke test with lanes looped back
// ============================================================================
`timescale 1ps/1ps

module msl_top_smoke_tb;

  import msl_pkg::*;

  localparam int SPACING     = 36;
  localparam int LANE_DELAY  = 5;
  localparam int RUN_CYCLES  = 14000;

  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cfg_clk_out;
  logic [7:0]   tx_clk = '0;
  logic [7:0]   rst_tx_n = '0;
  logic [7:0]   rst_rx_n = '0;
  logic [25:0]  scan_out;

  logic         rtr_txq_valid;
  logic [31:0]  rtr_txq_client;
  logic [7:0]   rtr_txq_used;
  logic         rtr_txd_valid = 1'b0;
  logic [527:0] rtr_txd_data = '0;
  logic         rtr_rxd_valid;
  logic [31:0]  rtr_rxd_client;
  logic [7:0]   rtr_rxd_used;
  logic [527:0] rtr_rxd_data;
  logic [7:0]   rtr_rxd_error;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  logic [7:0][65:0] lane_tx;
  logic [7:0][65:0] lane_rx;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Clocks
  // Lanes run slightly slow of two blocks per three core cycles, each with
  // its own phase.
  always #427 core_clk = !core_clk;
  always #2500 scan_clk = !scan_clk;

  for (genvar s = 0; s < SECTIONS; s++) begin : g_lane_clock
    initial begin
      #(97 * s);
      forever #641 tx_clk[s] = !tx_clk[s];
    end
  end

  msl_top u_dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .cfg_clk_out    (cfg_clk_out),
    .tx_clk0        (tx_clk[0]),
    .tx_clk1        (tx_clk[1]),
    .tx_clk2        (tx_clk[2]),
    .tx_clk3        (tx_clk[3]),
    .tx_clk4        (tx_clk[4]),
    .tx_clk5        (tx_clk[5]),
    .tx_clk6        (tx_clk[6]),
    .tx_clk7        (tx_clk[7]),
    .rx_clk0        (tx_clk[0]),
    .rx_clk1        (tx_clk[1]),
    .rx_clk2        (tx_clk[2]),
    .rx_clk3        (tx_clk[3]),
    .rx_clk4        (tx_clk[4]),
    .rx_clk5        (tx_clk[5]),
    .rx_clk6        (tx_clk[6]),
    .rx_clk7        (tx_clk[7]),
    .rst_tx_n0      (rst_tx_n[0]),
    .rst_tx_n1      (rst_tx_n[1]),
    .rst_tx_n2      (rst_tx_n[2]),
    .rst_tx_n3      (rst_tx_n[3]),
    .rst_tx_n4      (rst_tx_n[4]),
    .rst_tx_n5      (rst_tx_n[5]),
    .rst_tx_n6      (rst_tx_n[6]),
    .rst_tx_n7      (rst_tx_n[7]),
    .rst_rx_n0      (rst_rx_n[0]),
    .rst_rx_n1      (rst_rx_n[1]),
    .rst_rx_n2      (rst_rx_n[2]),
    .rst_rx_n3      (rst_rx_n[3]),
    .rst_rx_n4      (rst_rx_n[4]),
    .rst_rx_n5      (rst_rx_n[5]),
    .rst_rx_n6      (rst_rx_n[6]),
    .rst_rx_n7      (rst_rx_n[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (26'd0),
    .scan_out       (scan_out),
    .rtr_txq_valid  (rtr_txq_valid),
    .rtr_txq_client (rtr_txq_client),
    .rtr_txq_used   (rtr_txq_used),
    .rtr_txd_valid  (rtr_txd_valid),
    .rtr_txd_data   (rtr_txd_data),
    .rtr_rxd_valid  (rtr_rxd_valid),
    .rtr_rxd_client (rtr_rxd_client),
    .rtr_rxd_used   (rtr_rxd_used),
    .rtr_rxd_data   (rtr_rxd_data),
    .rtr_rxd_error  (rtr_rxd_error),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (4'hF),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (1'b1),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (1'b1),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .lane0_tx_data  (lane_tx[0]),
    .lane1_tx_data  (lane_tx[1]),
    .lane2_tx_data  (lane_tx[2]),
    .lane3_tx_data  (lane_tx[3]),
    .lane4_tx_data  (lane_tx[4]),
    .lane5_tx_data  (lane_tx[5]),
    .lane6_tx_data  (lane_tx[6]),
    .lane7_tx_data  (lane_tx[7]),
    .lane0_rx_data  (lane_rx[0]),
    .lane1_rx_data  (lane_rx[1]),
    .lane2_rx_data  (lane_rx[2]),
    .lane3_rx_data  (lane_rx[3]),
    .lane4_rx_data  (lane_rx[4]),
    .lane5_rx_data  (lane_rx[5]),
    .lane6_rx_data  (lane_rx[6]),
    .lane7_rx_data  (lane_rx[7])
  );

  // Lane loopback
  // Section s is delayed by LANE_DELAY * s blocks to give the group skew.
  int lane_blocks = 0;

  for (genvar s = 0; s < SECTIONS; s++) begin : g_loop
    logic [65:0] delay_line [LANE_DELAY * s + 1];

    always @(posedge tx_clk[s]) begin
      delay_line[0] <= lane_tx[s];
      for (int i = 1; i <= LANE_DELAY * s; i++) delay_line[i] <= delay_line[i - 1];
      if (lane_tx[s] != ERROR_BLOCK) lane_blocks++;
    end

    assign lane_rx[s] = delay_line[LANE_DELAY * s];
  end

  // Router
  // Answers each request in order after 2 to 24 cycles. Each block carries
  // its section, the client requested for its slot and a request number.
  int          cycle = 0;
  int          requests = 0;
  int          beats = 0;
  int          beat_due [$];
  int          last_due = 0;
  logic [31:0] request_clients [$];
  int          request_numbers [$];

  always @(posedge core_clk) begin
    int due;
    logic [31:0] clients;
    int number;
    cycle <= cycle + 1;
    rtr_txd_valid <= 1'b0;
    if (rtr_txq_valid) begin
      due = cycle + $urandom_range(2, ROUTER_LATENCY);
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      beat_due.push_back(due);
      request_clients.push_back(rtr_txq_client);
      request_numbers.push_back(requests);
      requests++;
    end
    if (beat_due.size() > 0 && beat_due[0] == cycle + 1) begin
      void'(beat_due.pop_front());
      clients = request_clients.pop_front();
      number  = request_numbers.pop_front();
      rtr_txd_valid <= 1'b1;
      for (int s = 0; s < SECTIONS; s++) begin
        rtr_txd_data[66*s +: 66] <= {2'b01, 8'hA5, 8'(s), clients[4*s +: 4], 12'd0, 32'(number)};
      end
      beats++;
    end
  end

  // Receive checker
  // Checked until the transmit direction is stopped, because the lanes then
  // carry error blocks that the receive side delivers as data.
  bit checking = 1'b1;
  int rx_beats = 0;
  int rx_used = 0;
  int rx_bad = 0;
  int rx_last [SECTIONS];

  initial begin
    for (int s = 0; s < SECTIONS; s++) rx_last[s] = -1;
  end

  always @(posedge core_clk) begin
    if (rtr_rxd_valid && checking) begin
      rx_beats++;
      for (int s = 0; s < SECTIONS; s++) begin
        logic [65:0] block;
        block = rtr_rxd_data[66*s +: 66];
        if (rtr_rxd_used[s]) begin
          rx_used++;
          if (block[65:56] != {2'b01, 8'hA5} || block[55:48] != 8'(s)
              || block[47:44] != rtr_rxd_client[4*s +: 4] || int'(block[31:0]) <= rx_last[s]
              || rtr_rxd_error[s]) begin
            rx_bad++;
            if (rx_bad < 5) $display("bad block section %0d: %h client %h", s, block, rtr_rxd_client[4*s +: 4]);
          end
          rx_last[s] = int'(block[31:0]);
        end
      end
    end
  end

  // AXI master on the forwarded clock
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk_out);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    do @(posedge cfg_clk_out); while (!cfg_awready);
    @(negedge cfg_clk_out);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid) @(negedge cfg_clk_out);
    check(cfg_bresp == 2'b00, $sformatf("write %03h OKAY", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk_out);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    do @(posedge cfg_clk_out); while (!cfg_arready);
    @(negedge cfg_clk_out);
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) @(negedge cfg_clk_out);
    data = cfg_rdata;
  endtask

  // Power-up state
  // The divider's stop registers, the divider and the slave's AXI output
  // registers start at 1. Only a cfg edge in the power-up reset clears the
  // outputs, and a write taken on a ready left from power-up would get no
  // response. The simulator takes the divider's step to 1 at time zero as a
  // cfg edge, so the slave's registers are set 1 ps later.
  initial begin
    u_dut.u_clock_reset.stop_seen_q  = 1'b1;
    u_dut.u_clock_reset.stop_ended_q = 1'b1;
    u_dut.u_clock_reset.divider_q    = 1'b1;
    u_dut.u_clock_reset.phase_q      = 1'b1;
    #1;
    u_dut.u_cfg_regs.write_accept_q   = 1'b1;
    u_dut.u_cfg_regs.write_response_q = 1'b1;
    u_dut.u_cfg_regs.read_accept_q    = 1'b1;
    u_dut.u_cfg_regs.read_response_q  = 1'b1;
    u_dut.u_cfg_regs.cfg_irq          = 1'b1;
  end

  // cfg outputs in the power-up reset
  // The resets are released after core edge 60. The outputs are judged
  // after each core edge from the second to the fourth after the release,
  // where the cfg reset ends.
  localparam int POWER_UP_EDGES = 60;

  int core_edges = 0;
  int cfg_high_cycles = 0;

  always @(posedge core_clk) core_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= 2 && core_edges <= POWER_UP_EDGES + 4
        && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid || cfg_irq)) begin
      cfg_high_cycles++;
      if (cfg_high_cycles < 5)
        $display("cfg outputs in reset at %0t: awready %b wready %b arready %b bvalid %b rvalid %b irq %b", $time,
                 cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq);
    end
  end

  logic [31:0] value;
  int          requests_before;
  bit          responded;

  initial begin
    // Power-up reset
    repeat (POWER_UP_EDGES) @(negedge core_clk);

    // A write offered at the release is taken once the cfg reset has ended
    rst_cfg_n   = 1'b1;
    rst_core_n  = 1'b1;
    rst_tx_n    = 8'hFF;
    rst_rx_n    = 8'hFF;
    cfg_awvalid = 1'b1;
    cfg_awaddr  = 12'h008;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'h5C;
    for (int n = 0; n < 20; n++) begin
      @(posedge cfg_clk_out);
      if (cfg_awready && cfg_wready) break;
    end
    @(negedge cfg_clk_out);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    responded   = 1'b0;
    for (int n = 0; n < 20 && !responded; n++) begin
      responded = cfg_bvalid && cfg_bresp == 2'b00;
      @(negedge cfg_clk_out);
    end
    check(cfg_high_cycles == 0,
          $sformatf("cfg outputs 0 in the power-up reset from its second core edge (%0d cycles not)", cfg_high_cycles));
    check(responded, "write offered at the power-up release answered OKAY");
    axi_read(12'h008, value);
    check(value == 32'h5C, $sformatf("write offered at the power-up release taken (GROUP %08h)", value));
    repeat (10) @(posedge core_clk);

    // Program
    axi_read(12'h000, value);
    check(value == 32'h4D53_4C01, "ID");
    for (int n = 0; n < GROUP_SLOTS; n++) begin
      axi_write(12'h400 + 12'(4 * n), {27'd0, n % 5 != 4, 4'(n % 16)});
      axi_write(12'h800 + 12'(4 * n), {27'd0, n % 5 != 4, 4'(n % 16)});
    end
    for (int s = 0; s < SECTIONS; s++) axi_write(12'h040 + 12'(4 * s), 32'(s));
    axi_write(12'h008, 32'h42);
    axi_write(12'h00C, 32'(SPACING));
    axi_write(12'h004, 32'h3);

    // Traffic
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("FIGURE requests %0d", requests);
    $display("FIGURE beats %0d", beats);
    $display("FIGURE lane_blocks %0d", lane_blocks);
    $display("FIGURE rx_beats %0d", rx_beats);
    $display("FIGURE rx_used_blocks %0d", rx_used);
    check(requests > RUN_CYCLES / 2, "requests issued");
    check(beats >= requests - ROUTER_LATENCY - 2, "beats returned");
    check(lane_blocks > 8 * RUN_CYCLES / 2, "lane traffic");
    check(rx_beats > 1000, "receive beats");
    check(rx_bad == 0, $sformatf("receive blocks match what was sent (%0d bad)", rx_bad));

    axi_read(12'h014, value);
    $display("STATUS %08h", value);
    check(value[7:0] == 8'hFF && value[8] && value[23:16] == 8'hFF && value[24], "locked, aligned, running");
    axi_read(12'h020, value);
    $display("SKEW %0d", value);
    check(value > 0 && value < 100, "skew measured");
    axi_read(12'h060 + 12'(4 * 5), value);
    check(value == 32'h0542, "RX_OH[5] carries group and PHY");
    axi_read(12'h018, value);
    $display("EVENTS %08h", value);

    // Stop and restart the transmit direction
    checking = 1'b0;
    axi_write(12'h004, 32'h2);
    repeat (200) @(posedge core_clk);
    requests_before = requests;
    repeat (100) @(posedge core_clk);
    check(requests == requests_before, "no requests while disabled");
    axi_write(12'h004, 32'h3);
    repeat (500) @(posedge core_clk);
    check(requests > requests_before, "requests after restart");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_top_smoke_tb failed");
    $finish;
  end

  initial begin
    #40000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_top_smoke_tb watchdog");
  end

endmodule
