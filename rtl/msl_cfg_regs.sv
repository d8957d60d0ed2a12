// ============================================================================
// msl_cfg_regs.sv : AXI4-Lite slave, register file and maps
// ============================================================================
module msl_cfg_regs
  import msl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_clk,
  input  logic         divider_phase,

  // AXI4-Lite slave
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

  // Settings
  output logic         tx_enable,
  output logic         rx_enable,
  output logic [7:0]   group,
  output logic [9:0]   spacing,
  output logic [15:0]  tx_mgmt,
  output logic [63:0]  phy,
  output logic [399:0] tx_map_a,
  output logic [399:0] tx_map_b,
  output logic [399:0] rx_map_a,
  output logic [399:0] rx_map_b,
  output logic [12:0]  irq_enable,

  // Strobes, one cfg cycle each
  output logic         switch_strobe,
  output logic         spacing_reject,
  output logic         map_reject,
  output logic [12:0]  events_clear,
  output logic [7:0]   crc_clear,

  // Core-domain images
  input  logic         irq_request,
  input  logic [12:0]  events,
  input  logic [31:0]  status,
  input  logic [8:0]   skew,
  input  logic         switch_pending,
  input  logic         tx_calendar,
  input  logic         rx_calendar,
  input  logic [127:0] rx_oh,
  input  logic [127:0] rx_mgmt,
  input  logic [127:0] crc_count
);

  // Word addresses
  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CONTROL    = 10'h001;
  localparam logic [9:0]  WORD_GROUP      = 10'h002;
  localparam logic [9:0]  WORD_SPACING    = 10'h003;
  localparam logic [9:0]  WORD_SWITCH     = 10'h004;
  localparam logic [9:0]  WORD_STATUS     = 10'h005;
  localparam logic [9:0]  WORD_EVENTS     = 10'h006;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h007;
  localparam logic [9:0]  WORD_SKEW       = 10'h008;
  localparam logic [9:0]  WORD_TX_MGMT    = 10'h009;
  localparam logic [6:0]  BLOCK_PHY       = 7'h02;
  localparam logic [6:0]  BLOCK_RX_OH     = 7'h03;
  localparam logic [6:0]  BLOCK_RX_MGMT   = 7'h04;
  localparam logic [6:0]  BLOCK_CRC_COUNT = 7'h05;
  localparam logic [2:0]  BLOCK_MAP_FIRST = 3'd2;
  localparam logic [2:0]  BLOCK_MAP_LAST  = 3'd5;
  localparam logic [1:0]  MAP_TX_A        = 2'd0;
  localparam logic [1:0]  MAP_TX_B        = 2'd1;
  localparam logic [1:0]  MAP_RX_A        = 2'd2;
  localparam logic [1:0]  MAP_RX_B        = 2'd3;

  localparam logic [31:0] ID_VALUE        = 32'h4D53_4C01;
  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // Address decode of a captured word address
  typedef struct packed {
    logic       mapped;
    logic       is_map;
    logic [1:0] map;
    logic [6:0] entry;
  } decode_t;

  function automatic decode_t decode(input logic [9:0] word);
    decode_t result;
    result.is_map = word[9:7] >= BLOCK_MAP_FIRST && word[9:7] <= BLOCK_MAP_LAST && word[6:0] < 7'(GROUP_SLOTS);
    result.map    = 2'(word[9:7] - BLOCK_MAP_FIRST);
    result.entry  = word[6:0];
    result.mapped = result.is_map
                 || word <= WORD_TX_MGMT
                 || (word[9:3] >= BLOCK_PHY && word[9:3] <= BLOCK_CRC_COUNT);
    return result;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  // Base-4 digits of a multiple of 3 sum to a multiple of 3
  function automatic logic spacing_valid(input logic [9:0] value);
    logic [3:0] digits;
    logic       multiple;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[9:8]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: multiple = 1'b1;
      default:                              multiple = 1'b0;
    endcase
    return value >= 10'(SPACING_MIN) && multiple;
  endfunction

  logic        write_accept_q;
  logic        write_response_q;
  logic [9:0]  write_word_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [1:0]  write_resp_q;

  logic        read_accept_q;
  logic        read_wait_q;
  logic        read_load_q;
  logic        read_response_q;
  logic [9:0]  read_word_q;
  logic        read_in_core;
  logic [31:0] core_read_value;
  logic [31:0] core_read_q;

  logic [1:0]  control_q;
  logic [7:0]  group_q;
  logic [9:0]  spacing_q;
  logic [12:0] irq_enable_q;
  logic [15:0] tx_mgmt_q;
  logic [7:0]  phy_q [SECTIONS];
  logic [4:0]  map_rows [4][GROUP_SLOTS];
  logic [GROUP_SLOTS-1:0] row_clk [4];

  decode_t     write_decode;
  decode_t     read_decode;
  logic [31:0] write_merged;
  logic [31:0] write_ones;
  logic        write_phy;
  logic        tx_calendar_q;
  logic        rx_calendar_q;
  logic        map_in_use;
  logic        map_write;
  logic [31:0] read_value;
  logic [31:0] map_value;

  // Write channel
  // Both ready signals rise together one cycle after both valids are seen,
  // so the address and data are taken in the same handshake. A write waits
  // while a read accepted in the two cycles before is still to be sampled,
  // so that such a read returns the value from before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accept_q   <= 1'b0;
      write_response_q <= 1'b0;
      write_resp_q     <= RESP_OKAY;
    end else if (write_accept_q) begin
      write_accept_q   <= 1'b0;
      write_response_q <= 1'b1;
      write_resp_q     <= write_decode.mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (write_response_q) begin
      write_response_q <= !cfg_bready;
    end else begin
      write_accept_q <= cfg_awvalid && cfg_wvalid && !read_accept_q && !read_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_accept_q && !write_response_q) begin
      write_word_q   <= cfg_awaddr[11:2];
      write_data_q   <= cfg_wdata;
      write_strobe_q <= cfg_wstrb;
    end
  end

  assign cfg_awready = write_accept_q;
  assign cfg_wready  = write_accept_q;
  assign cfg_bvalid  = write_response_q;
  assign cfg_bresp   = write_resp_q;

  // Write decode
  assign write_decode = decode(write_word_q);
  assign write_phy    = write_word_q[9:3] == BLOCK_PHY;

  always_comb begin
    case (write_word_q)
      WORD_CONTROL:    write_merged = merge({30'd0, control_q}, write_data_q, write_strobe_q);
      WORD_GROUP:      write_merged = merge({24'd0, group_q}, write_data_q, write_strobe_q);
      WORD_SPACING:    write_merged = merge({22'd0, spacing_q}, write_data_q, write_strobe_q);
      WORD_IRQ_ENABLE: write_merged = merge({19'd0, irq_enable_q}, write_data_q, write_strobe_q);
      WORD_TX_MGMT:    write_merged = merge({16'd0, tx_mgmt_q}, write_data_q, write_strobe_q);
      default:         write_merged = merge({24'd0, phy_q[write_word_q[2:0]]}, write_data_q, write_strobe_q);
    endcase
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q    <= 2'd0;
      group_q      <= 8'd0;
      spacing_q    <= 10'(SPACING_DEFAULT);
      irq_enable_q <= 13'd0;
      tx_mgmt_q    <= 16'd0;
      for (int s = 0; s < SECTIONS; s++) begin
        phy_q[s] <= 8'd0;
      end
    end else if (write_accept_q) begin
      case (write_word_q)
        WORD_CONTROL:    control_q    <= write_merged[1:0];
        WORD_GROUP:      group_q      <= write_merged[7:0];
        WORD_IRQ_ENABLE: irq_enable_q <= write_merged[12:0];
        WORD_TX_MGMT:    tx_mgmt_q    <= write_merged[15:0];
        WORD_SPACING: begin
          if (spacing_valid(write_merged[9:0])) begin
            spacing_q <= write_merged[9:0];
          end
        end
        default: begin
          if (write_phy) begin
            phy_q[write_word_q[2:0]] <= write_merged[7:0];
          end
        end
      endcase
    end
  end

  assign tx_enable  = control_q[0];
  assign rx_enable  = control_q[1];
  assign group      = group_q;
  assign spacing    = spacing_q;
  assign tx_mgmt    = tx_mgmt_q;
  assign irq_enable = irq_enable_q;

  for (genvar s = 0; s < SECTIONS; s++) begin : g_phy
    assign phy[8*s +: 8] = phy_q[s];
  end

  // Map write and reject
  // The map in use follows the core's transmit C and decided receive C,
  // copied into cfg registers first so that the map row enables start from
  // this clock and have its whole period.
  always_ff @(posedge clk) begin
    tx_calendar_q <= tx_calendar;
    rx_calendar_q <= rx_calendar;
  end

  always_comb begin
    case (write_decode.map)
      MAP_TX_A: map_in_use = tx_enable && !tx_calendar_q;
      MAP_TX_B: map_in_use = tx_enable && tx_calendar_q;
      MAP_RX_A: map_in_use = rx_enable && !rx_calendar_q;
      default:  map_in_use = rx_enable && rx_calendar_q;
    endcase
  end

  assign write_ones = merge(32'd0, write_data_q, write_strobe_q);
  assign map_write  = write_accept_q && write_decode.is_map && !map_in_use && write_strobe_q[0];

  // Map storage
  for (genvar m = 0; m < 4; m++) begin : g_map
    for (genvar n = 0; n < GROUP_SLOTS; n++) begin : g_row
      msl_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (!rst_n || (map_write && write_decode.map == 2'(m) && write_decode.entry == 7'(n))),
        .test_enable (scan_en),
        .gated_clk   (row_clk[m][n])
      );

      logic [4:0] row_q;

      always_ff @(posedge row_clk[m][n]) begin
        if (!rst_n) begin
          row_q <= 5'd0;
        end else begin
          row_q <= write_data_q[4:0];
        end
      end

      assign map_rows[m][n] = row_q;
    end
  end

  for (genvar n = 0; n < GROUP_SLOTS; n++) begin : g_map_out
    assign tx_map_a[5*n +: 5] = map_rows[MAP_TX_A][n];
    assign tx_map_b[5*n +: 5] = map_rows[MAP_TX_B][n];
    assign rx_map_a[5*n +: 5] = map_rows[MAP_RX_A][n];
    assign rx_map_b[5*n +: 5] = map_rows[MAP_RX_B][n];
  end

  // Strobes into the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_strobe  <= 1'b0;
      spacing_reject <= 1'b0;
      map_reject     <= 1'b0;
      events_clear   <= 13'd0;
      crc_clear      <= 8'd0;
    end else begin
      switch_strobe  <= write_accept_q && write_word_q == WORD_SWITCH && write_strobe_q[0] && write_data_q[0];
      spacing_reject <= write_accept_q && write_word_q == WORD_SPACING && !spacing_valid(write_merged[9:0]);
      map_reject     <= write_accept_q && write_decode.is_map && map_in_use;
      events_clear   <= write_accept_q && write_word_q == WORD_EVENTS ? write_ones[12:0] : 13'd0;
      for (int s = 0; s < SECTIONS; s++) begin
        crc_clear[s] <= write_accept_q && write_word_q == {BLOCK_CRC_COUNT, 3'(s)};
      end
    end
  end

  // Read channel
  // The read value is taken two cycles after the handshake, once the core
  // has acted on the strobe of a write accepted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_accept_q   <= 1'b0;
      read_wait_q     <= 1'b0;
      read_load_q     <= 1'b0;
      read_response_q <= 1'b0;
    end else begin
      read_accept_q <= cfg_arvalid && !read_accept_q && !read_wait_q && !read_load_q && !read_response_q;
      read_wait_q   <= read_accept_q;
      read_load_q   <= read_wait_q;

      if (read_load_q) begin
        read_response_q <= 1'b1;
      end else if (cfg_rready) begin
        read_response_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_accept_q && !read_wait_q && !read_load_q && !read_response_q) begin
      read_word_q <= cfg_araddr[11:2];
    end
  end

  assign cfg_arready = read_accept_q;
  assign cfg_rvalid  = read_response_q;

  // Read value of the cfg registers and maps
  assign read_decode = decode(read_word_q);
  assign map_value   = {27'd0, map_rows[read_decode.map][read_decode.entry]};

  always_comb begin
    read_value = 32'd0;
    if (read_decode.is_map) begin
      read_value = map_value;
    end else begin
      case (read_word_q)
        WORD_ID:         read_value = ID_VALUE;
        WORD_CONTROL:    read_value = {30'd0, control_q};
        WORD_GROUP:      read_value = {24'd0, group_q};
        WORD_SPACING:    read_value = {22'd0, spacing_q};
        WORD_IRQ_ENABLE: read_value = {19'd0, irq_enable_q};
        WORD_TX_MGMT:    read_value = {16'd0, tx_mgmt_q};
        default: begin
          case (read_word_q[9:3])
            BLOCK_PHY: read_value = {24'd0, phy_q[read_word_q[2:0]]};
            default:   read_value = 32'd0;
          endcase
        end
      endcase
    end
  end

  // Read value of the core registers
  assign read_in_core = read_word_q == WORD_SWITCH
                     || read_word_q == WORD_STATUS
                     || read_word_q == WORD_EVENTS
                     || read_word_q == WORD_SKEW
                     || (read_word_q[9:3] >= BLOCK_RX_OH && read_word_q[9:3] <= BLOCK_CRC_COUNT);

  always_comb begin
    case (read_word_q[9:3])
      BLOCK_RX_OH:     core_read_value = {16'd0, rx_oh[16*read_word_q[2:0] +: 16]};
      BLOCK_RX_MGMT:   core_read_value = {16'd0, rx_mgmt[16*read_word_q[2:0] +: 16]};
      BLOCK_CRC_COUNT: core_read_value = {16'd0, crc_count[16*read_word_q[2:0] +: 16]};
      default: begin
        case (read_word_q[2:0])
          WORD_SWITCH[2:0]: core_read_value = {29'd0, rx_calendar, tx_calendar, switch_pending};
          WORD_STATUS[2:0]: core_read_value = status;
          WORD_EVENTS[2:0]: core_read_value = {19'd0, events};
          default:          core_read_value = {23'd0, skew};
        endcase
      end
    endcase
  end

  // Core read register
  // Loaded only on the core edge between two cfg_clk edges, so that
  // cfg_rdata never samples it on an edge that changes it. read_word_q holds
  // from the read's acceptance until its response, so the load in the
  // sampling cycle sees the read's own address.
  always_ff @(posedge core_clk) begin
    if (!divider_phase) begin
      core_read_q <= core_read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
      cfg_rresp <= RESP_OKAY;
    end else if (read_load_q) begin
      cfg_rdata <= read_in_core ? core_read_q : read_value;
      cfg_rresp <= read_decode.mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= irq_request;
    end
  end

  // Handshake rules
  // Checks start once the reset has acted
  logic checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // The core read register samples read_word_q in the sampling cycle
  logic [9:0] checked_word;
  always @(posedge clk) begin
    checked_word <= read_word_q;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!((read_wait_q || read_load_q) && read_word_q != checked_word));
      assert (!(write_accept_q && write_response_q));
      assert (32'(read_accept_q) + 32'(read_wait_q) + 32'(read_load_q) + 32'(read_response_q) <= 1);
      assert (!(read_accept_q && !cfg_arvalid));
      assert (!(write_accept_q && !(cfg_awvalid && cfg_wvalid)));
    end
  end

endmodule
