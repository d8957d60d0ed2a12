// ============================================================================
// msl_tb_axi.svh : AXI4-Lite master and register bookkeeping
// ============================================================================

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  // Transmit runs only with TX_ENABLE set and every reset released
  function automatic bit transmit_held();
    return !tx_enabled || !rst_core_n || !rst_cfg_n || rst_tx_n != 8'hFF;
  endfunction

  task automatic registers_written(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input longint accepted);
    logic [12:0] events_set;
    logic [12:0] events_cleared;
    bit          switch_request;
    int          crc_clear;
    bit          tx_before;
    bit          rx_before;

    if (address[11:2] == ADDR_GROUP[11:2] || address[11:2] == ADDR_TX_MGMT[11:2] ||
        (address >= ADDR_PHY && address < ADDR_PHY + 32))
      transmit.settings_written(accepted);

    tx_before = regs.control[0];
    rx_before = regs.control[1];
    regs.write(address, data, strobe, transmit.calendar, receive.decided.c,
               events_set, switch_request, events_cleared, crc_clear);

    // Strobes into the core do nothing while it is in reset
    if (rst_core_n) begin
      events_must |= events_set;
      events_must &= ~events_cleared;
      events_may  &= ~events_cleared;
      if (crc_clear >= 0) crc_expected[crc_clear] = 0;
      if (switch_request && switchover.switch_written(accepted)) events_must[EV_SWITCH_REJECT] = 1'b1;
    end

    tx_enabled = regs.control[0];
    rx_enabled = regs.control[1];
    if (tx_before && !tx_enabled) begin
      transmit.stopped(cycle, 12);
      events_must[EV_TX_UNDERFLOW] = 1'b1;
      receive_disturbed(1'b1);
    end
    if (!tx_before && tx_enabled && !transmit_held()) transmit.may_restart(accepted);
    if (rx_before && !rx_enabled) begin
      rx_silent_from = accepted + 20;
      receive_disturbed(1'b0);
    end
    if (!rx_before && rx_enabled) rx_silent_from = NEVER;
  endtask

  // ==========================================================================
  // Channel timing
  // ==========================================================================
  // Inputs change at a core falling edge in the first half of a cfg cycle,
  // and outputs are sampled at the falling edge in its second half, so
  // neither meets a clock edge.
  task automatic cfg_drive_edge();
    do @(negedge core_clk); while (cfg_clk_out !== 1'b1);
  endtask

  task automatic cfg_sample_edge();
    do @(negedge core_clk); while (cfg_clk_out !== 1'b0);
  endtask

  bit axi_busy = 1'b0;

  task automatic axi_claim();
    while (axi_busy) @(negedge core_clk);
    axi_busy = 1'b1;
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================
  // One process runs every plain transfer, so its code exists once
  bit          axi_start     = 1'b0;
  bit          axi_writing   = 1'b0;
  logic [11:0] axi_address   = 12'h0;
  logic [31:0] axi_data      = 32'h0;
  logic [3:0]  axi_strobe    = 4'h0;
  logic [31:0] axi_read_data = 32'h0;
  logic [1:0]  axi_response  = 2'b00;
  longint      axi_accepted  = -1;

  task automatic axi_run_write();
    bit address_done;
    bit data_done;
    int waited;
    cfg_drive_edge();
    cfg_awvalid  = 1'b1;
    cfg_awaddr   = axi_address;
    cfg_wvalid   = 1'b1;
    cfg_wdata    = axi_data;
    cfg_wstrb    = axi_strobe;
    cfg_bready   = 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    axi_response = 2'b11;

    while (!(address_done && data_done)) begin
      cfg_sample_edge();
      if (cfg_awvalid && cfg_awready) address_done = 1'b1;
      if (cfg_wvalid && cfg_wready) data_done = 1'b1;
      axi_accepted = cycle + 1;
      cfg_drive_edge();
      if (address_done) cfg_awvalid = 1'b0;
      if (data_done) cfg_wvalid = 1'b0;
      waited++;
      if (waited > 64 && !(address_done && data_done)) begin
        fail($sformatf("AXI write to %h not accepted", axi_address));
        cfg_awvalid = 1'b0;
        cfg_wvalid  = 1'b0;
        return;
      end
    end
    registers_written(axi_address, axi_data, axi_strobe, axi_accepted);

    waited = 0;
    forever begin
      cfg_sample_edge();
      if (cfg_bvalid) begin
        axi_response = cfg_bresp;
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("no write response from %h", axi_address));
        break;
      end
    end
  endtask

  task automatic axi_run_read();
    int waited;
    cfg_drive_edge();
    cfg_arvalid   = 1'b1;
    cfg_araddr    = axi_address;
    cfg_rready    = 1'b1;
    waited        = 0;
    axi_read_data = 32'h0;
    axi_response  = 2'b11;
    forever begin
      cfg_sample_edge();
      if (cfg_arready) break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("AXI read of %h not accepted", axi_address));
        cfg_arvalid = 1'b0;
        return;
      end
    end
    cfg_drive_edge();
    cfg_arvalid = 1'b0;

    waited = 0;
    while (!cfg_rvalid) begin
      cfg_sample_edge();
      if (cfg_rvalid) break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("no read response from %h", axi_address));
        return;
      end
    end
    axi_read_data = cfg_rdata;
    axi_response  = cfg_rresp;
    cfg_sample_edge();
  endtask

  initial begin : axi_master
    forever begin
      wait (axi_start);
      if (axi_writing) axi_run_write();
      else axi_run_read();
      axi_start = 1'b0;
    end
  end

  task automatic axi_transfer(input bit writing, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic [1:0] response);
    axi_claim();
    axi_writing = writing;
    axi_address = address;
    axi_data    = data;
    axi_strobe  = strobe;
    axi_start   = 1'b1;
    wait (!axi_start);
    read_data = axi_read_data;
    response  = axi_response;
    axi_busy  = 1'b0;
  endtask

  // ==========================================================================
  // Write and read
  // ==========================================================================
  task automatic axi_write_response(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, output logic [1:0] response);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobe, unused, response);
  endtask

  task automatic axi_read_response(input logic [11:0] address, output logic [31:0] data,
                                   output logic [1:0] response);
    axi_transfer(1'b0, address, 32'h0, 4'h0, data, response);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0]  response;
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobe, unused, response);
    if (response != (msl_registers::mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_transfer(1'b0, address, 32'h0, 4'h0, data, response);
    if (response != (msl_registers::mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  // Reads a register and compares the bits under mask
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s register %h reads %h, expected %h under mask %h",
                     what, address, value, expected, mask));
  endtask

  // Reads back a register whose value the writes alone decide
  task automatic expect_known(input logic [11:0] address);
    logic [31:0] expected;
    if (!regs.read_known(address, expected)) begin
      fail($sformatf("bench: register %h has no known value", address));
      return;
    end
    expect_read(address, expected, 32'hFFFF_FFFF, "configured");
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================
  task automatic expect_events(input logic [12:0] must_now, input logic [12:0] may_now = 13'h0);
    logic [31:0] value;
    logic [12:0] must_all;
    logic [12:0] may_all;
    must_all = events_must | must_now;
    may_all  = must_all | events_may | may_now;
    axi_read(ADDR_EVENTS, value);
    if (value[31:13] != 0 || (value[12:0] & ~may_all) != 0 || (must_all & ~value[12:0]) != 0)
      fail($sformatf("EVENTS reads %h, must have %h, may have %h", value, must_all, may_all));
  endtask

  task automatic clear_events(input logic [12:0] mask = EVENTS_ALL);
    axi_write(ADDR_EVENTS, 32'(mask));
  endtask

  task automatic expect_crc_counts();
    for (int s = 0; s < SECTIONS; s++)
      expect_read(ADDR_CRC_COUNT + 12'(4 * s), 32'(crc_expected[s]), 32'hFFFF_FFFF,
                  $sformatf("CRC_COUNT[%0d]", s));
  endtask
