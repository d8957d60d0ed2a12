// ============================================================================
// msl_cfg_regs_tb.sv : register file unit testbench
// ============================================================================
`timescale 1ps/1ps

module msl_cfg_regs_tb;

  import msl_pkg::*;

  logic         core_clk = 1'b0;
  logic         clk = 1'b0;
  logic         divider_phase = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;
  logic         tx_enable;
  logic         rx_enable;
  logic [7:0]   group;
  logic [9:0]   spacing;
  logic [15:0]  tx_mgmt;
  logic [63:0]  phy;
  logic [399:0] tx_map_a;
  logic [399:0] tx_map_b;
  logic [399:0] rx_map_a;
  logic [399:0] rx_map_b;
  logic         switch_strobe;
  logic         spacing_reject;
  logic         map_reject;
  logic [12:0]  events_clear;
  logic [7:0]   crc_clear;
  logic [12:0]  irq_enable;
  logic         irq_request = 1'b0;
  logic [12:0]  events = '0;
  logic [31:0]  status = 32'h0107_01A5;
  logic [8:0]   skew = 9'd77;
  logic         switch_pending = 1'b1;
  logic         tx_calendar = 1'b0;
  logic         rx_calendar = 1'b1;
  logic [127:0] rx_oh;
  logic [127:0] rx_mgmt;
  logic [127:0] crc_count;
  logic         status_counting = 1'b0;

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

  // Core clock, divider and phase copy as in the top
  always #427 core_clk = !core_clk;

  always @(posedge core_clk) begin
    clk           <= !clk;
    divider_phase <= clk;
  end

  always @(posedge core_clk) begin
    if (status_counting) begin
      status <= status + 32'd1;
    end
  end

  for (genvar s = 0; s < SECTIONS; s++) begin : g_images
    assign rx_oh[16*s +: 16]     = 16'(16'h1100 * s + 16'h0022);
    assign rx_mgmt[16*s +: 16]   = 16'(16'hA000 + s);
    assign crc_count[16*s +: 16] = 16'(s * 7);
  end

  msl_cfg_regs u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .core_clk       (core_clk),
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
    .tx_enable      (tx_enable),
    .rx_enable      (rx_enable),
    .group          (group),
    .spacing        (spacing),
    .tx_mgmt        (tx_mgmt),
    .phy            (phy),
    .tx_map_a       (tx_map_a),
    .tx_map_b       (tx_map_b),
    .rx_map_a       (rx_map_a),
    .rx_map_b       (rx_map_b),
    .switch_strobe  (switch_strobe),
    .spacing_reject (spacing_reject),
    .map_reject     (map_reject),
    .events_clear   (events_clear),
    .crc_clear      (crc_clear),
    .irq_enable     (irq_enable),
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

  // Strobe counters
  int switch_strobes = 0;
  int spacing_rejects = 0;
  int map_rejects = 0;
  logic [12:0] clear_seen = '0;
  logic [7:0]  crc_clear_seen = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      switch_strobes  += int'(switch_strobe);
      spacing_rejects += int'(spacing_reject);
      map_rejects     += int'(map_reject);
      clear_seen      |= events_clear;
      crc_clear_seen  |= crc_clear;
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    @(negedge clk);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    cfg_bready  = 1'b1;
    do @(posedge clk); while (!(cfg_awready && cfg_wready));
    @(negedge clk);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid) @(negedge clk);
    response = cfg_bresp;
    @(negedge clk);
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cfg_rready  = 1'b1;
    do @(posedge clk); while (!cfg_arready);
    @(negedge clk);
    cfg_arvalid = 1'b0;
    cfg_araddr  = ~address;
    while (!cfg_rvalid) @(negedge clk);
    data     = cfg_rdata;
    response = cfg_rresp;
    @(negedge clk);
    cfg_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == 2'b00, $sformatf("write OKAY at %03h", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data == expected && response == expected_resp,
          $sformatf("read %03h = %08h resp %0d, expected %08h resp %0d", address, data, response, expected, expected_resp));
  endtask

  logic [1:0]  response;
  logic [31:0] data;
  logic [31:0] expected;
  int          count;

  initial begin
    // Ready low in reset
    repeat (4) @(negedge clk);
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_arvalid = 1'b1;
    repeat (8) begin
      @(negedge clk);
      check(!cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid, "no handshake in reset");
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    rst_n = 1'b1;

    // Reset values and constants
    read_expect(12'h000, 32'h4D53_4C01, 2'b00);
    read_expect(12'h00C, 32'd1023, 2'b00);
    read_expect(12'h004, 32'd0, 2'b00);
    read_expect(12'h014, status, 2'b00);
    read_expect(12'h020, 32'd77, 2'b00);
    read_expect(12'h010, 32'd5, 2'b00);
    read_expect(12'h06C, 32'h3322, 2'b00);
    read_expect(12'h088, 32'hA002, 2'b00);
    read_expect(12'h0B4, 32'd35, 2'b00);

    // Fields and byte strobes
    write_ok(12'h008, 32'hFFFF_FFFF);
    read_expect(12'h008, 32'h0000_00FF, 2'b00);
    axi_write(12'h008, 32'h0000_0012, 4'h0, response);
    read_expect(12'h008, 32'h0000_00FF, 2'b00);
    write_ok(12'h024, 32'h1234_5678);
    read_expect(12'h024, 32'h0000_5678, 2'b00);
    axi_write(12'h024, 32'h0000_AB00, 4'h2, response);
    read_expect(12'h024, 32'h0000_AB78, 2'b00);
    check(tx_mgmt == 16'hAB78, "TX_MGMT setting");
    write_ok(12'h04C, 32'h0000_0033);
    read_expect(12'h04C, 32'h33, 2'b00);
    check(phy[8*3 +: 8] == 8'h33, "PHY[3] setting");
    write_ok(12'h01C, 32'hFFFF_FFFF);
    read_expect(12'h01C, 32'h1FFF, 2'b00);

    // Unmapped addresses
    axi_write(12'h028, 32'hFFFF_FFFF, 4'hF, response);
    check(response == 2'b10, "SLVERR on write to 028");
    read_expect(12'h028, 32'd0, 2'b10);
    read_expect(12'h0C0, 32'd0, 2'b10);
    read_expect(12'h540, 32'd0, 2'b10);
    read_expect(12'hC00, 32'd0, 2'b10);
    read_expect(12'hFFC, 32'd0, 2'b10);
    read_expect(12'h53C, 32'd0, 2'b00);

    // Spacing accepts multiples of 3 from 36 to 1023
    count = spacing_rejects;
    write_ok(12'h00C, 32'd36);
    read_expect(12'h00C, 32'd36, 2'b00);
    write_ok(12'h00C, 32'd35);
    write_ok(12'h00C, 32'd37);
    write_ok(12'h00C, 32'd33);
    write_ok(12'h00C, 32'd0);
    read_expect(12'h00C, 32'd36, 2'b00);
    check(spacing_rejects - count == 4, "four spacing rejects, one cycle each");
    write_ok(12'h00C, 32'd1020);
    read_expect(12'h00C, 32'd1020, 2'b00);
    write_ok(12'h00C, 32'd1023);
    check(spacing == 10'd1023 && spacing_rejects - count == 4, "1023 accepted");

    // Maps, and rejects of the map in use
    write_ok(12'h400 + 12'(4 * 5), 32'h35);
    write_ok(12'h600 + 12'(4 * 79), 32'h1A);
    write_ok(12'h800 + 12'(4 * 40), 32'hFF);
    write_ok(12'hA00, 32'h11);
    read_expect(12'h414, 32'h15, 2'b00);
    read_expect(12'h73C, 32'h1A, 2'b00);
    read_expect(12'h8A0, 32'h1F, 2'b00);
    read_expect(12'hA00, 32'h11, 2'b00);
    check(tx_map_a[25 +: 5] == 5'h15 && tx_map_b[395 +: 5] == 5'h1A && rx_map_a[200 +: 5] == 5'h1F && rx_map_b[4:0] == 5'h11,
          "map outputs");
    write_ok(12'h004, 32'h3);
    count = map_rejects;
    write_ok(12'h414, 32'h07);
    write_ok(12'hA00, 32'h02);
    read_expect(12'h414, 32'h15, 2'b00);
    read_expect(12'hA00, 32'h11, 2'b00);
    check(map_rejects - count == 2, "writes to maps in use rejected");
    write_ok(12'h614, 32'h07);
    write_ok(12'h800, 32'h02);
    read_expect(12'h614, 32'h07, 2'b00);
    read_expect(12'h800, 32'h02, 2'b00);
    check(map_rejects - count == 2, "writes to maps not in use accepted");

    // The map in use follows a change of C
    tx_calendar = 1'b1;
    rx_calendar = 1'b0;
    write_ok(12'h614, 32'h09);
    write_ok(12'h800, 32'h0C);
    read_expect(12'h614, 32'h07, 2'b00);
    read_expect(12'h800, 32'h02, 2'b00);
    check(map_rejects - count == 4, "writes to maps in use after C changes rejected");
    write_ok(12'h414, 32'h09);
    read_expect(12'h414, 32'h09, 2'b00);
    tx_calendar = 1'b0;
    rx_calendar = 1'b1;
    write_ok(12'h004, 32'h0);
    write_ok(12'h414, 32'h07);
    read_expect(12'h414, 32'h07, 2'b00);

    // Strobes into the core last one cfg cycle
    count = switch_strobes;
    write_ok(12'h010, 32'h1);
    write_ok(12'h010, 32'h0);
    check(switch_strobes - count == 1, "SWITCH strobe");
    write_ok(12'h018, 32'h0000_1005);
    check(clear_seen == 13'h1005, "EVENTS clear strobe");
    write_ok(12'h0AC, 32'h0);
    check(crc_clear_seen == 8'h08, "CRC_COUNT[3] clear strobe");

    // Interrupt enables go to the core, and cfg_irq registers its request
    write_ok(12'h01C, 32'h0000_0004);
    check(irq_enable == 13'h0004, "interrupt enables to the core");
    events = 13'h0006;
    irq_request = 1'b1;
    @(negedge clk);
    check(cfg_irq, "interrupt one edge after the request");
    read_expect(12'h018, 32'h6, 2'b00);
    irq_request = 1'b0;
    @(negedge clk);
    check(!cfg_irq, "interrupt falls with the request");
    events = 13'h0;

    // Write and read accepted in the same cycle: the read sees the write
    @(negedge clk);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = 12'h008;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'h5A;
    cfg_wstrb   = 4'hF;
    cfg_bready  = 1'b1;
    cfg_arvalid = 1'b1;
    cfg_araddr  = 12'h008;
    cfg_rready  = 1'b1;
    do @(posedge clk); while (!(cfg_awready && cfg_arready));
    @(negedge clk);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) @(negedge clk);
    check(cfg_rdata == 32'h5A, "read in the cycle of a write returns the new value");
    @(negedge clk);
    cfg_rready = 1'b0;
    cfg_bready = 1'b0;

    // A read accepted before a write returns the old value
    @(negedge clk);
    cfg_arvalid = 1'b1;
    cfg_araddr  = 12'h008;
    cfg_rready  = 1'b1;
    do @(posedge clk); while (!cfg_arready);
    @(negedge clk);
    cfg_arvalid = 1'b0;
    cfg_awvalid = 1'b1;
    cfg_awaddr  = 12'h008;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'hA5;
    cfg_bready  = 1'b1;
    while (!cfg_rvalid) @(negedge clk);
    check(cfg_rdata == 32'h5A, "read before a write returns the old value");
    while (!cfg_bvalid) @(negedge clk);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    @(negedge clk);
    cfg_rready = 1'b0;
    cfg_bready = 1'b0;
    read_expect(12'h008, 32'hA5, 2'b00);

    // A core word is taken at the core edge in the middle of the cfg cycle
    // two after the handshake, so it returns the value of that cycle's first
    // core cycle. STATUS counts core cycles here.
    status_counting = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      repeat (trial) @(negedge clk);
      @(negedge clk);
      cfg_arvalid = 1'b1;
      cfg_araddr  = 12'h014;
      cfg_rready  = 1'b1;
      do @(posedge clk); while (!cfg_arready);
      @(negedge core_clk);
      expected = status + 32'd2;
      @(negedge clk);
      cfg_arvalid = 1'b0;
      while (!cfg_rvalid) @(negedge clk);
      check(cfg_rdata == expected, $sformatf("STATUS read %08h, expected %08h from the sampling cycle",
                                             cfg_rdata, expected));
      @(negedge clk);
      cfg_rready = 1'b0;
    end
    status_counting = 1'b0;

    // Reset in mid-transfer, then a write in the first cycle after it
    @(negedge clk);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = 12'h008;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'h77;
    @(posedge clk);
    #1 rst_n = 1'b0;
    #1 check(cfg_awready && cfg_wready, "ready holds until the first edge in reset");
    @(posedge clk);
    #1 check(!cfg_awready && !cfg_wready && !cfg_bvalid, "ready falls at the first edge in reset");
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (8) @(negedge clk);
    check(!cfg_awready && !cfg_wready && !cfg_bvalid, "no response to a write taken on that edge");
    rst_n = 1'b1;
    read_expect(12'h008, 32'h0, 2'b00);

    // Reset while a read response waits
    @(negedge clk);
    cfg_arvalid = 1'b1;
    cfg_araddr  = 12'h000;
    cfg_rready  = 1'b0;
    do @(posedge clk); while (!cfg_arready);
    @(negedge clk);
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) @(negedge clk);
    rst_n = 1'b0;
    #1 check(cfg_rvalid, "rvalid holds until the first edge in reset");
    @(posedge clk);
    #1 check(!cfg_rvalid && !cfg_arready, "rvalid falls at the first edge in reset");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    write_ok(12'h008, 32'h66);
    read_expect(12'h008, 32'h66, 2'b00);
    read_expect(12'h414, 32'h0, 2'b00);
    read_expect(12'h00C, 32'd1023, 2'b00);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "msl_cfg_regs_tb failed");
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msl_cfg_regs_tb watchdog");
  end

endmodule
