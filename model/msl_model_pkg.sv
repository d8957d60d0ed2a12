// ============================================================================
// msl_model_pkg.sv : Lahn-MSL reference model
// ============================================================================
package msl_model_pkg;

  // ==========================================================================
  // Sizes and fixed blocks
  // ==========================================================================
  localparam int SECTIONS        = 8;
  localparam int SLOTS           = 10;
  localparam int GROUP_SLOTS     = 80;
  localparam int CLIENTS         = 16;
  localparam int SPACING_RESET   = 1023;
  localparam int SPACING_LOWEST  = 36;
  localparam int ROUTER_LATENCY_MIN = 2;
  localparam int ROUTER_LATENCY_MAX = 24;

  localparam logic [1:0]  SYNC_DATA     = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL  = 2'b10;
  localparam logic [7:0]  TYPE_IDLE     = 8'h1E;
  localparam logic [7:0]  TYPE_OVERHEAD = 8'h4B;
  localparam logic [3:0]  O_CODE        = 4'h5;
  localparam logic [65:0] PAD_BLOCK     = {SYNC_CONTROL, 56'h0, TYPE_IDLE};
  localparam logic [65:0] ERROR_BLOCK   = {SYNC_CONTROL, {8{7'h1E}}, TYPE_IDLE};

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_GROUP      = 12'h008;
  localparam logic [11:0] ADDR_SPACING    = 12'h00C;
  localparam logic [11:0] ADDR_SWITCH     = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_EVENTS     = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADDR_SKEW       = 12'h020;
  localparam logic [11:0] ADDR_TX_MGMT    = 12'h024;
  localparam logic [11:0] ADDR_PHY        = 12'h040;
  localparam logic [11:0] ADDR_RX_OH      = 12'h060;
  localparam logic [11:0] ADDR_RX_MGMT    = 12'h080;
  localparam logic [11:0] ADDR_CRC_COUNT  = 12'h0A0;
  localparam logic [11:0] ADDR_TX_MAP_A   = 12'h400;
  localparam logic [11:0] ADDR_TX_MAP_B   = 12'h600;
  localparam logic [11:0] ADDR_RX_MAP_A   = 12'h800;
  localparam logic [11:0] ADDR_RX_MAP_B   = 12'hA00;

  localparam logic [31:0] ID_VALUE        = 32'h4D53_4C01;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // Map selectors
  localparam int TX_A = 0;
  localparam int TX_B = 1;
  localparam int RX_A = 2;
  localparam int RX_B = 3;

  localparam logic [11:0] MAP_BASE [4] = '{ADDR_TX_MAP_A, ADDR_TX_MAP_B, ADDR_RX_MAP_A, ADDR_RX_MAP_B};

  // EVENTS bits
  localparam int EV_SKEW_ALARM     = 0;
  localparam int EV_ALIGN_LOST     = 1;
  localparam int EV_CRC_ERROR      = 2;
  localparam int EV_OH_MISSING     = 3;
  localparam int EV_LOCK_LOSS      = 4;
  localparam int EV_SYNC_ERROR     = 5;
  localparam int EV_TX_UNDERFLOW   = 6;
  localparam int EV_SPACING_REJECT = 7;
  localparam int EV_MAP_REJECT     = 8;
  localparam int EV_SWITCH_REJECT  = 9;
  localparam int EV_TX_SWITCHED    = 10;
  localparam int EV_RX_SWITCHED    = 11;
  localparam int EV_MGMT_RECEIVED  = 12;
  localparam logic [12:0] EVENTS_ALL = 13'h1FFF;

  // ==========================================================================
  // Overhead block
  // ==========================================================================
  typedef struct packed {
    logic        c;
    logic        cr;
    logic        ca;
    logic [7:0]  group;
    logic [7:0]  phy;
    logic [15:0] mgmt;
  } overhead_t;

  // Bit 0 of the payload enters first, with no reflection or final inversion
  function automatic logic [15:0] crc16(input logic [47:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 48; i++) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [65:0] overhead_block(input overhead_t fields);
    logic [47:0] covered;
    covered = {fields.mgmt, fields.phy, fields.group, 1'b0, fields.ca, fields.cr, fields.c,
               O_CODE, TYPE_OVERHEAD};
    return {SYNC_CONTROL, crc16(covered), covered};
  endfunction

  function automatic bit overhead_candidate(input logic [65:0] block);
    return block[65:64] == SYNC_CONTROL && block[7:0] == TYPE_OVERHEAD && block[11:8] == O_CODE;
  endfunction

  function automatic bit overhead_good(input logic [65:0] block);
    return overhead_candidate(block) && block[63:48] == crc16(block[47:0]);
  endfunction

  function automatic overhead_t overhead_fields(input logic [65:0] block);
    overhead_t fields;
    fields.c     = block[12];
    fields.cr    = block[13];
    fields.ca    = block[14];
    fields.group = block[23:16];
    fields.phy   = block[31:24];
    fields.mgmt  = block[47:32];
    return fields;
  endfunction

  // ==========================================================================
  // Sync header on receive
  // ==========================================================================
  // Bad headers reach the router as received, with the error flag
  function automatic bit bad_sync(input logic [65:0] block);
    return block[65] == block[64];
  endfunction


  // ==========================================================================
  // Router blocks
  // ==========================================================================
  function automatic logic [31:0] mix32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a ^ (b * 32'h9E37_79B9);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Type byte 8'hA0 + k is never an overhead or idle type, so a router block
  // cannot pose as overhead in the receive search.
  function automatic logic [65:0] router_block(input int unsigned id, input int section,
                                               input logic [3:0] client, input int k,
                                               input int unsigned seed);
    logic [31:0] hash;
    logic        control;
    logic [63:0] payload;
    hash    = mix32(id, seed ^ (section * 32'h0101_0101) ^ 32'h5A5A_0000);
    control = hash[0];
    payload = {hash[31:16], id, client, control, 3'(section), 4'hA, 4'(k)};
    return {control ? SYNC_CONTROL : SYNC_DATA, payload};
  endfunction

  // Contents of an unused slot, which the block must replace with pad
  function automatic logic [65:0] filler_block(input int unsigned id, input int section,
                                               input int unsigned seed);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = mix32(id, seed ^ (section * 32'h1357_9BDF) ^ 32'h0F0F_F0F0);
    lower = mix32(upper, id ^ 32'hDEAD_0000);
    return {upper[1:0], upper, lower};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  class msl_random;
    logic [63:0] state;

    function new(input int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(input int lowest, input int highest);
      return lowest + int'(next() % 32'(highest - lowest + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Maps
  // ==========================================================================
  typedef struct packed {
    logic       used;
    logic [3:0] client;
  } map_entry_t;

  // Every client gets at least one slot, and slot 0 is always used so that
  // every frame start carries a router block.
  function automatic void random_map(msl_random random, int unused_percent,
                                     output map_entry_t map [GROUP_SLOTS]);
    int order [GROUP_SLOTS];
    for (int n = 0; n < GROUP_SLOTS; n++) begin
      map[n].used   = !random.chance(unused_percent);
      map[n].client = 4'(random.range(0, CLIENTS - 1));
      order[n]      = n;
    end
    for (int n = GROUP_SLOTS - 1; n > 0; n--) begin
      int j;
      int keep;
      j        = random.range(0, n);
      keep     = order[n];
      order[n] = order[j];
      order[j] = keep;
    end
    for (int client = 0; client < CLIENTS; client++) begin
      map[order[client]].used   = 1'b1;
      map[order[client]].client = 4'(client);
    end
    map[0].used = 1'b1;
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  class msl_registers;
    logic [1:0]  control;
    logic [7:0]  group;
    logic [9:0]  spacing;
    logic [12:0] irq_enable;
    logic [15:0] tx_mgmt;
    logic [7:0]  phy [SECTIONS];
    map_entry_t  map [4][GROUP_SLOTS];

    function new();
      reset();
    endfunction

    function void reset();
      control    = 0;
      group      = 0;
      spacing    = 10'(SPACING_RESET);
      irq_enable = 0;
      tx_mgmt    = 0;
      for (int s = 0; s < SECTIONS; s++) phy[s] = 0;
      for (int m = 0; m < 4; m++)
        for (int n = 0; n < GROUP_SLOTS; n++) map[m][n] = 0;
    endfunction

    static function bit spacing_valid(input int value);
      return value >= SPACING_LOWEST && value <= SPACING_RESET && value % 3 == 0;
    endfunction

    // Address bits [1:0] are ignored
    static function bit mapped(input logic [11:0] byte_address);
      logic [11:0] address;
      int base;
      address = {byte_address[11:2], 2'b00};
      if (address <= ADDR_TX_MGMT) return 1;
      if (address >= ADDR_PHY && address < ADDR_CRC_COUNT + 32) return 1;
      for (int m = 0; m < 4; m++) begin
        base = int'(MAP_BASE[m]);
        if (int'(address) >= base && int'(address) < base + 4 * GROUP_SLOTS) return 1;
      end
      return 0;
    endfunction

    // Map index of an address, or -1
    static function int map_of(input logic [11:0] byte_address, output int slot);
      logic [11:0] address;
      address = {byte_address[11:2], 2'b00};
      slot = 0;
      for (int m = 0; m < 4; m++) begin
        int base;
        base = int'(MAP_BASE[m]);
        if (int'(address) >= base && int'(address) < base + 4 * GROUP_SLOTS) begin
          slot = (int'(address) - base) / 4;
          return m;
        end
      end
      return -1;
    endfunction

    static function logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                       input logic [3:0] strobe);
      logic [31:0] value;
      for (int b = 0; b < 4; b++) value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      return value;
    endfunction

    // One accepted write. The calendars in use decide which map writes are
    // refused; the outputs name the side effects for the bench to follow.
    function void write(input logic [11:0] byte_address, input logic [31:0] data,
                        input logic [3:0] strobe, input bit tx_calendar, input bit rx_calendar,
                        output logic [12:0] events_set, output bit switch_request,
                        output logic [12:0] events_cleared, output int crc_clear_section);
      logic [11:0] address;
      int slot;
      int m;
      logic [31:0] value;
      address           = {byte_address[11:2], 2'b00};
      events_set        = 0;
      switch_request    = 0;
      events_cleared    = 0;
      crc_clear_section = -1;
      if (!mapped(address)) return;

      m = map_of(address, slot);
      if (m >= 0) begin
        value = merge(32'(map[m][slot]), data, strobe);
        if ((m == TX_A + int'(tx_calendar) && control[0]) ||
            (m == RX_A + int'(rx_calendar) && control[1])) begin
          events_set[EV_MAP_REJECT] = 1;
        end else begin
          map[m][slot] = value[4:0];
        end
        return;
      end

      case (address)
        ADDR_CONTROL:    control    = merge(32'(control), data, strobe)[1:0];
        ADDR_GROUP:      group      = merge(32'(group), data, strobe)[7:0];
        ADDR_IRQ_ENABLE: irq_enable = merge(32'(irq_enable), data, strobe)[12:0];
        ADDR_TX_MGMT:    tx_mgmt    = merge(32'(tx_mgmt), data, strobe)[15:0];
        ADDR_SPACING: begin
          value = merge(32'(spacing), data, strobe);
          if (spacing_valid(int'(value[9:0]))) spacing = value[9:0];
          else events_set[EV_SPACING_REJECT] = 1;
        end
        ADDR_SWITCH:  switch_request = strobe[0] && data[0];
        ADDR_EVENTS:  events_cleared = merge(32'h0, data, strobe)[12:0];
        default: begin
          if (address >= ADDR_PHY && address < ADDR_PHY + 32)
            phy[(address - ADDR_PHY) / 4] = merge(32'(phy[(address - ADDR_PHY) / 4]), data, strobe)[7:0];
          if (address >= ADDR_CRC_COUNT && address < ADDR_CRC_COUNT + 32)
            crc_clear_section = int'((address - ADDR_CRC_COUNT) / 4);
        end
      endcase
    endfunction

    // Read value of a register whose contents the configuration alone sets
    function bit read_known(input logic [11:0] byte_address, output logic [31:0] value);
      logic [11:0] address;
      int slot;
      int m;
      address = {byte_address[11:2], 2'b00};
      value = 0;
      if (!mapped(address)) return 1;
      m = map_of(address, slot);
      if (m >= 0) begin
        value = 32'(map[m][slot]);
        return 1;
      end
      case (address)
        ADDR_ID:         value = ID_VALUE;
        ADDR_CONTROL:    value = 32'(control);
        ADDR_GROUP:      value = 32'(group);
        ADDR_SPACING:    value = 32'(spacing);
        ADDR_IRQ_ENABLE: value = 32'(irq_enable);
        ADDR_TX_MGMT:    value = 32'(tx_mgmt);
        default: begin
          if (address >= ADDR_PHY && address < ADDR_PHY + 32) begin
            value = 32'(phy[(address - ADDR_PHY) / 4]);
            return 1;
          end
          return 0;
        end
      endcase
      return 1;
    endfunction

    // Client numbers and used bits of one request
    function void request_fields(input int calendar, input int k,
                                 output logic [31:0] client, output logic [7:0] used);
      for (int s = 0; s < SECTIONS; s++) begin
        client[4*s +: 4] = map[TX_A + calendar][SLOTS * s + k].client;
        used[s]          = map[TX_A + calendar][SLOTS * s + k].used;
      end
    endfunction

    // Client numbers and used bits of one receive beat; unused slots give client 0
    function void receive_fields(input int calendar, input int k,
                                 output logic [31:0] client, output logic [7:0] used);
      map_entry_t entry;
      for (int s = 0; s < SECTIONS; s++) begin
        entry            = map[RX_A + calendar][SLOTS * s + k];
        used[s]          = entry.used;
        client[4*s +: 4] = entry.used ? entry.client : 4'h0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Receive calendar decision
  // ==========================================================================
  typedef struct packed {
    logic c;
    logic cr;
    logic ca;
  } decision_t;

  // Fields of the lowest section whose overhead is good, else the last ones
  function automatic decision_t decide(input logic [65:0] overhead [SECTIONS],
                                       input decision_t previous, output int source);
    overhead_t fields;
    decision_t result;
    source = -1;
    for (int s = 0; s < SECTIONS; s++) begin
      if (overhead_good(overhead[s])) begin
        fields    = overhead_fields(overhead[s]);
        result.c  = fields.c;
        result.cr = fields.cr;
        result.ca = fields.ca;
        source    = s;
        return result;
      end
    end
    return previous;
  endfunction

  // ==========================================================================
  // Transmit switchover
  // ==========================================================================
  typedef enum int {SWITCH_IDLE, SWITCH_REQUEST, SWITCH_WAIT_CA_LOW} switch_state_t;

  typedef struct {
    longint    cycle;
    decision_t value;
  } decision_record_t;

  // The transmit side decides C, CR and CA at each frame start from events
  // that the bench sees only at the ports, so an event within WINDOW core
  // cycles of a frame start may fall on either side of it.
  class msl_switch_model;
    localparam int WINDOW = 24;

    switch_state_t    state;
    logic             calendar;
    longint           request_cycle;
    longint           switch_cycle;
    int               switches;
    decision_record_t decisions [$];
    longint           unaligned_from;
    longint           unaligned_to;

    function new();
      reset(0);
    endfunction

    // Core reset: IDLE with calendar A, and nothing decided
    function void reset(input longint cycle);
      decision_record_t cleared;
      state          = SWITCH_IDLE;
      calendar       = 0;
      request_cycle  = -1;
      switch_cycle   = -1;
      unaligned_from = -1;
      unaligned_to   = -1;
      decisions.delete();
      cleared.cycle = cycle;
      cleared.value = 0;
      decisions.push_back(cleared);
    endfunction

    function void decided(input longint cycle, input decision_t value);
      decision_record_t entry;
      entry.cycle = cycle;
      entry.value = value;
      decisions.push_back(entry);
      if (decisions.size() > 64) void'(decisions.pop_front());
    endfunction

    // Receive side known to be out of alignment in this span (CA then 0)
    function void unaligned(input longint from_cycle, input longint to_cycle);
      unaligned_from = from_cycle;
      unaligned_to   = to_cycle;
    endfunction

    // Settles WAIT_CA_LOW once CA = 0 was decided after the switch
    function void settle(input longint cycle);
      if (state != SWITCH_WAIT_CA_LOW) return;
      foreach (decisions[i])
        if (decisions[i].cycle > switch_cycle && decisions[i].cycle <= cycle && !decisions[i].value.ca)
          state = SWITCH_IDLE;
    endfunction

    // A SWITCH write acting at cycle; returns 1 when it must be refused
    function bit switch_written(input longint cycle);
      settle(cycle - WINDOW);
      if (state != SWITCH_IDLE) return 1;
      state         = SWITCH_REQUEST;
      request_cycle = cycle;
      return 0;
    endfunction

    function bit pending();
      return state != SWITCH_IDLE;
    endfunction

    // CR values that the receive side decided around a frame start, which
    // the frame sends back as CA
    function void sent_acknowledge(input longint cycle, output bit may_be_0, output bit may_be_1);
      decision_t last;
      last     = 0;
      may_be_0 = 0;
      may_be_1 = 0;
      foreach (decisions[i]) begin
        if (decisions[i].cycle <= cycle - WINDOW) last = decisions[i].value;
        else if (decisions[i].cycle <= cycle + 2) begin
          if (decisions[i].value.cr) may_be_1 = 1;
          else may_be_0 = 1;
        end
      end
      if (last.cr) may_be_1 = 1;
      else may_be_0 = 1;
      if (unaligned_from >= 0 && unaligned_from <= cycle + 2 && unaligned_to >= cycle - WINDOW)
        may_be_0 = 1;
    endfunction

    // CA values that the receive side may hold at a frame start, counting
    // only decisions made since the request
    function void received_acknowledge(input longint cycle, output bit may_be_0, output bit may_be_1);
      decision_t last;
      last     = 0;
      may_be_0 = 0;
      may_be_1 = 0;
      foreach (decisions[i]) begin
        if (decisions[i].cycle <= request_cycle) continue;
        if (decisions[i].cycle <= cycle - WINDOW) last = decisions[i].value;
        else if (decisions[i].cycle <= cycle + 2) begin
          if (decisions[i].value.ca) may_be_1 = 1;
          else may_be_0 = 1;
        end
      end
      if (last.ca) may_be_1 = 1;
      else may_be_0 = 1;
    endfunction

    // Checks the fields of the frame that starts with the request at cycle.
    // Returns an empty string when they are allowed.
    function string frame(input longint cycle, input logic c, input logic cr, input logic ca);
      bit   sent_0;
      bit   sent_1;
      bit   taken_0;
      bit   taken_1;
      bit   acknowledged_early;
      bit   acknowledged_late;
      string problem;
      problem = "";

      sent_acknowledge(cycle, sent_0, sent_1);
      if ((ca && !sent_1) || (!ca && !sent_0))
        problem = $sformatf("CA %0d differs from the CR that the receive side decided", ca);

      // The frame start samples the decided CA
      settle(cycle - WINDOW);
      acknowledged_early = 0;
      acknowledged_late  = 0;
      if (state == SWITCH_REQUEST) begin
        received_acknowledge(cycle, taken_0, taken_1);
        acknowledged_early = taken_1 && !taken_0;
        acknowledged_late  = taken_1;
      end

      if (c != calendar) begin
        if (!acknowledged_late) begin
          problem = $sformatf("C changed to %0d with no acknowledged switch request", c);
        end else begin
          calendar     = c;
          state        = SWITCH_WAIT_CA_LOW;
          switch_cycle = cycle;
          switches++;
        end
        if (cr) problem = "CR still set in the frame that changes C";
      end else begin
        if (acknowledged_early)
          problem = $sformatf("C stayed %0d with CA = 1 decided at the frame start", c);
        if (state == SWITCH_REQUEST && !cr && request_cycle <= cycle - WINDOW)
          problem = "CR clear while a switch is requested";
        if (state == SWITCH_REQUEST && cr && request_cycle > cycle + 2)
          problem = "CR set in a frame that started before the SWITCH write";
        if (state != SWITCH_REQUEST && cr)
          problem = "CR set with no switch requested";
      end
      return problem;
    endfunction
  endclass

  // ==========================================================================
  // Transmit model: requests, calendar and expected lane streams
  // ==========================================================================
  localparam int     REQUESTS = 32768;
  localparam int     FRAMES   = 256;
  localparam longint NEVER    = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam byte KIND_NONE     = 0;
  localparam byte KIND_OVERHEAD = 1;
  localparam byte KIND_DATA     = 2;

  // A place in a lane's stream: the next request, and whether the overhead
  // of its frame start has gone out
  typedef struct {
    int unsigned next;
    bit          oh_sent;
  } place_t;

  typedef struct {
    int unsigned id;
    longint      cycle;
    longint      due;
    logic [31:0] client;
    logic [7:0]  used;
    int          epoch;
    int unsigned frame_start;
    int          k;
    logic        calendar;
  } request_t;

  class msl_transmit_model;
    msl_registers    regs;
    msl_switch_model switchover;
    int unsigned     seed;
    string           problems [$];

    // Requests and the calendar position of each
    request_t        requests [REQUESTS];
    int unsigned     request_count;
    int              epoch;
    int unsigned     epoch_first [1024];
    bit              restart_pending;
    longint          restart_cycle;
    longint          stop_deadline;
    int              frame_position;
    int              frame_length;
    int unsigned     frame_start_id;
    logic            calendar;
    int unsigned     frame_starts [$];

    // Lane streams
    bit              lane_running  [SECTIONS];
    int              lane_epoch    [SECTIONS];
    int unsigned     lane_next     [SECTIONS];
    bit              lane_oh_sent  [SECTIONS];
    bit              lane_flush    [SECTIONS];
    bit              lane_lost     [SECTIONS];
    bit              lane_leftover [SECTIONS];
    bit              leftover_open [SECTIONS];
    place_t          leftover_places [SECTIONS][$];
    longint          lane_checked  [SECTIONS];
    real             lane_start_ps [SECTIONS];

    // Settings with the value they had before their last write
    longint          settings_cycle;
    logic [7:0]      group_before;
    logic [15:0]     mgmt_before;
    logic [7:0]      phy_before [SECTIONS];

    int unsigned     frame_tag    [FRAMES];
    logic [2:0]      frame_fields [FRAMES];

    function new(msl_registers registers, msl_switch_model switch_model, int unsigned run_seed);
      regs            = registers;
      switchover      = switch_model;
      seed            = run_seed;
      request_count   = 0;
      epoch           = 0;
      restart_pending = 1;
      restart_cycle   = NEVER;
      stop_deadline   = -1;
      frame_position  = 0;
      frame_length    = 0;
      frame_start_id  = 0;
      calendar        = 0;
      settings_cycle  = -1;
      group_before    = 0;
      mgmt_before     = 0;
      for (int s = 0; s < SECTIONS; s++) begin
        lane_running[s]  = 0;
        lane_epoch[s]    = 0;
        lane_next[s]     = 0;
        lane_oh_sent[s]  = 0;
        lane_flush[s]    = 1;
        lane_lost[s]     = 0;
        lane_leftover[s] = 0;
        leftover_open[s] = 0;
        lane_checked[s]  = 0;
        lane_start_ps[s] = 0.0;
        phy_before[s]    = 0;
      end
      for (int f = 0; f < FRAMES; f++) begin
        frame_tag[f]    = 32'hFFFF_FFFF;
        frame_fields[f] = 0;
      end
    endfunction

    function bit known(input int unsigned id);
      return id < request_count && requests[id % REQUESTS].id == id;
    endfunction

    function request_t request(input int unsigned id);
      return requests[id % REQUESTS];
    endfunction

    // Block s of the beat that answers request id
    function logic [65:0] beat_block(input int unsigned id, input int s);
      request_t r;
      r = requests[id % REQUESTS];
      if (!r.used[s]) return filler_block(id, s, seed);
      return router_block(id, s, r.client[4*s +: 4], r.k, seed);
    endfunction

    // Block s of request id as the lane must send it
    function logic [65:0] sent_block(input int unsigned id, input int s);
      request_t r;
      r = requests[id % REQUESTS];
      if (!r.used[s]) return PAD_BLOCK;
      return router_block(id, s, r.client[4*s +: 4], r.k, seed);
    endfunction

    // Settings written now; overheads built soon after may carry either
    function void settings_written(input longint cycle);
      group_before = regs.group;
      mgmt_before  = regs.tx_mgmt;
      for (int s = 0; s < SECTIONS; s++) phy_before[s] = regs.phy[s];
      settings_cycle = cycle;
    endfunction

    // The direction stops; requests after the allowance are faults until
    // a restart is allowed, and the first one after it starts a frame.
    function void stopped(input longint cycle, input int allowance);
      if (!restart_pending || stop_deadline < 0) stop_deadline = cycle + allowance;
      restart_pending = 1;
      restart_cycle   = NEVER;
      for (int s = 0; s < SECTIONS; s++) lane_flush[s] = 1;
    endfunction

    function void may_restart(input longint cycle);
      restart_cycle = cycle;
    endfunction

    function void core_reset();
      calendar = 0;
    endfunction

    // The prefetch and framer of section s keep their entries through its
    // own lane reset, so they may go out on the lane until the flush.
    function void lane_reset_ended(input int s);
      lane_leftover[s] = 1;
      leftover_open[s] = 0;
      leftover_places[s].delete();
    endfunction

    // Steps place over block when the block is the next one of lane s
    function bit follows(input int s, input logic [65:0] block, inout place_t place,
                         output byte kind, output int unsigned id);
      kind = KIND_NONE;
      id   = place.next;
      if (!known(place.next) || requests[place.next % REQUESTS].epoch != lane_epoch[s]) return 0;
      if (requests[place.next % REQUESTS].frame_start == place.next && !place.oh_sent) begin
        if (!overhead_candidate(block)) return 0;
        place.oh_sent = 1;
        kind = KIND_OVERHEAD;
        return 1;
      end
      if (block != sent_block(place.next, s)) return 0;
      place.next++;
      place.oh_sent = 0;
      kind = KIND_DATA;
      return 1;
    endfunction

    // Entries left over from a lane reset start at an unknown place after
    // the last block seen, and a pad block fits every unused slot. Every
    // place that the blocks so far fit is kept until only one is left.
    function bit leftover_block(input int s, input logic [65:0] block, input longint cycle,
                                output byte kind, output int unsigned id);
      localparam int REACH = 64;
      place_t      place;
      place_t      kept [$];
      byte         place_kind;
      int unsigned place_id;
      bit          agree;
      kind = KIND_NONE;
      id   = 0;

      if (!leftover_open[s]) begin
        leftover_open[s] = 1;
        for (int unsigned r = lane_next[s]; r < lane_next[s] + REACH && known(r); r++) begin
          if (requests[r % REQUESTS].epoch != lane_epoch[s]) break;
          place.next    = r;
          place.oh_sent = 0;
          leftover_places[s].push_back(place);
          if (requests[r % REQUESTS].frame_start == r) begin
            place.oh_sent = 1;
            leftover_places[s].push_back(place);
          end
        end
      end

      agree = 1;
      foreach (leftover_places[s][i]) begin
        place = leftover_places[s][i];
        if (!follows(s, block, place, place_kind, place_id)) continue;
        if (kept.size() == 0) begin
          kind = place_kind;
          id   = place_id;
        end else if (place_kind != kind || place_id != id) begin
          agree = 0;
        end
        kept.push_back(place);
      end
      leftover_places[s] = kept;
      if (kept.size() == 0) return 0;

      if (!agree) begin
        kind = KIND_NONE;
        id   = 0;
        return 1;
      end
      if (kind == KIND_OVERHEAD) check_overhead(s, block, id, cycle);
      if (kept.size() == 1) begin
        lane_next[s]    = kept[0].next;
        lane_oh_sent[s] = kept[0].oh_sent;
      end
      return 1;
    endfunction

    // One request seen on the port; returns its id
    function int unsigned take_request(input longint cycle, input logic [31:0] client,
                                       input logic [7:0] used, input longint due);
      request_t    r;
      logic [31:0] client_a;
      logic [31:0] client_b;
      logic [7:0]  used_a;
      logic [7:0]  used_b;
      bit          match_a;
      bit          match_b;

      r.id     = request_count;
      r.cycle  = cycle;
      r.client = client;
      r.used   = used;
      r.due    = due;

      if (restart_pending) begin
        if (cycle >= restart_cycle) begin
          epoch++;
          epoch_first[epoch % 1024] = r.id;
          restart_pending = 0;
          stop_deadline   = -1;
          frame_position  = 0;
        end else if (epoch == 0 || cycle > stop_deadline) begin
          problems.push_back("request issued while the transmit direction must be stopped");
        end
      end

      if (frame_position == 0) begin
        frame_length   = SLOTS * int'(regs.spacing);
        frame_start_id = r.id;
        frame_starts.push_back(r.id);
        if (frame_starts.size() > 64) void'(frame_starts.pop_front());
      end
      r.epoch       = epoch;
      r.frame_start = frame_start_id;
      r.k           = frame_position % SLOTS;

      regs.request_fields(0, r.k, client_a, used_a);
      regs.request_fields(1, r.k, client_b, used_b);
      match_a = client == client_a && used == used_a;
      match_b = client == client_b && used == used_b;
      if (frame_position == 0 && !restart_pending) begin
        if (match_a && !match_b) calendar = 0;
        if (match_b && !match_a) calendar = 1;
      end
      r.calendar = calendar;
      if (!restart_pending && !(calendar ? match_b : match_a))
        problems.push_back($sformatf("request %0d (k %0d) carries client %h used %h, map %s gives %h %h",
                                     r.id, r.k, client, used, calendar ? "B" : "A",
                                     calendar ? client_b : client_a, calendar ? used_b : used_a));

      frame_position++;
      if (frame_position == frame_length) frame_position = 0;
      requests[r.id % REQUESTS] = r;
      request_count++;
      return r.id;
    endfunction

    function bit setting_matches(input longint cycle, input logic [15:0] seen,
                                 input logic [15:0] now_value, input logic [15:0] before_value);
      return seen == now_value || (cycle < settings_cycle + 96 && seen == before_value);
    endfunction

    function void check_overhead(input int s, input logic [65:0] block, input int unsigned frame,
                                 input longint cycle);
      overhead_t  fields;
      logic [2:0] seen;
      string      problem;
      int         slot;
      fields = overhead_fields(block);
      if (!overhead_good(block))
        problems.push_back($sformatf("lane %0d: overhead of frame %0d has a bad CRC or format: %h", s, frame, block));
      if (block[15])
        problems.push_back($sformatf("lane %0d: overhead reserved bit set", s));
      if (!setting_matches(cycle, 16'(fields.group), 16'(regs.group), 16'(group_before)))
        problems.push_back($sformatf("lane %0d: overhead group %h, expected %h", s, fields.group, regs.group));
      if (!setting_matches(cycle, 16'(fields.phy), 16'(regs.phy[s]), 16'(phy_before[s])))
        problems.push_back($sformatf("lane %0d: overhead PHY %h, expected %h", s, fields.phy, regs.phy[s]));
      if (!setting_matches(cycle, fields.mgmt, regs.tx_mgmt, mgmt_before))
        problems.push_back($sformatf("lane %0d: overhead management %h, expected %h", s, fields.mgmt, regs.tx_mgmt));
      if (fields.c != requests[frame % REQUESTS].calendar)
        problems.push_back($sformatf("lane %0d: overhead C %0d but frame %0d was requested from map %0d",
                                     s, fields.c, frame, requests[frame % REQUESTS].calendar));

      seen = {fields.c, fields.cr, fields.ca};
      slot = int'(frame % FRAMES);
      if (frame_tag[slot] != frame) begin
        frame_tag[slot]    = frame;
        frame_fields[slot] = seen;
        problem = switchover.frame(requests[frame % REQUESTS].cycle, fields.c, fields.cr, fields.ca);
        if (problem != "")
          problems.push_back($sformatf("frame %0d (C %0d CR %0d CA %0d): %s", frame, fields.c, fields.cr,
                                       fields.ca, problem));
      end else if (frame_fields[slot] != seen) begin
        problems.push_back($sformatf("lane %0d: frame %0d carries C/CR/CA %b, another lane %b", s, frame, seen,
                                     frame_fields[slot]));
      end
    endfunction

    // One block of lane s; returns its kind and the request or frame start
    function void lane_block(input int s, input logic [65:0] block, input longint cycle,
                             input real now_ps, input bit in_reset, output byte kind,
                             output int unsigned id);
      logic [65:0] expected;
      int unsigned first;
      bit          overhead_due;
      kind     = KIND_NONE;
      id       = 0;
      expected = 0;

      if (in_reset) begin
        if (block != ERROR_BLOCK) problems.push_back($sformatf("lane %0d: block %h sent in reset", s, block));
        lane_running[s] = 0;
        return;
      end

      // The first overhead of a new start ends whatever the lane was doing
      first = epoch_first[epoch % 1024];
      if (lane_flush[s] && epoch > lane_epoch[s] && known(first) && overhead_candidate(block))
        lane_running[s] = 0;

      if (!lane_running[s]) begin
        if (block == ERROR_BLOCK) return;
        if (epoch > lane_epoch[s] && known(first) && overhead_candidate(block)) begin
          check_overhead(s, block, first, cycle);
          lane_running[s]  = 1;
          lane_epoch[s]    = epoch;
          lane_next[s]     = first;
          lane_oh_sent[s]  = 1;
          lane_flush[s]    = 0;
          lane_lost[s]     = 0;
          lane_leftover[s] = 0;
          lane_start_ps[s] = now_ps;
          kind = KIND_OVERHEAD;
          id   = first;
          return;
        end
        if (lane_leftover[s] && lane_flush[s]) begin
          if (leftover_block(s, block, cycle, kind, id)) return;
          problems.push_back($sformatf("lane %0d: block %h after the lane reset is no next entry of the lane's stream",
                                       s, block));
          lane_leftover[s] = 0;
          lane_lost[s]     = 1;
          return;
        end
        if (!lane_lost[s])
          problems.push_back($sformatf("lane %0d: block %h where the error block or the first overhead of a start was due",
                                       s, block));
        lane_lost[s] = 1;
        return;
      end

      if (!known(lane_next[s]) || requests[lane_next[s] % REQUESTS].epoch != lane_epoch[s]) begin
        lane_running[s] = 0;
        if (block == ERROR_BLOCK && lane_flush[s]) return;
        problems.push_back($sformatf("lane %0d: block %h sent ahead of its request %0d", s, block, lane_next[s]));
        lane_lost[s] = 1;
        return;
      end

      overhead_due = requests[lane_next[s] % REQUESTS].frame_start == lane_next[s] && !lane_oh_sent[s];
      if (overhead_due) begin
        if (overhead_candidate(block)) begin
          check_overhead(s, block, lane_next[s], cycle);
          lane_oh_sent[s] = 1;
          kind = KIND_OVERHEAD;
          id   = lane_next[s];
          return;
        end
      end else begin
        expected = sent_block(lane_next[s], s);
        if (block == expected) begin
          kind = KIND_DATA;
          id   = lane_next[s];
          lane_next[s]++;
          lane_oh_sent[s] = 0;
          lane_checked[s]++;
          return;
        end
      end

      // An underflow is reported and the stream followed on past it
      if (block == ERROR_BLOCK) begin
        if (lane_flush[s]) lane_running[s] = 0;
        else problems.push_back($sformatf("lane %0d: underflow, error block sent where request %0d was due", s,
                                          lane_next[s]));
        return;
      end
      lane_running[s] = 0;
      lane_lost[s]    = 1;
      if (overhead_due)
        problems.push_back($sformatf("lane %0d: block %h where the overhead of frame %0d was due", s, block, lane_next[s]));
      else
        problems.push_back($sformatf("lane %0d: block %h where %h of request %0d (k %0d) was due", s, block, expected,
                                     lane_next[s], requests[lane_next[s] % REQUESTS].k));
    endfunction

    // Every lane sent the first overhead of the current start
    function bit started();
      if (restart_pending) return 0;
      for (int s = 0; s < SECTIONS; s++)
        if (!lane_running[s] || lane_epoch[s] != epoch) return 0;
      return 1;
    endfunction

    function real start_spread_ps();
      real earliest;
      real latest;
      earliest = 1.0e30;
      latest   = -1.0e30;
      for (int s = 0; s < SECTIONS; s++) begin
        if (lane_start_ps[s] < earliest) earliest = lane_start_ps[s];
        if (lane_start_ps[s] > latest) latest = lane_start_ps[s];
      end
      return latest - earliest;
    endfunction
  endclass

  // ==========================================================================
  // Receive model: delivered blocks and expected beats
  // ==========================================================================
  class msl_receive_model;
    msl_transmit_model tx;
    msl_registers      regs;
    msl_switch_model   switchover;
    string             problems [$];

    // What each receive lane was given, by request or frame start
    logic [65:0]       data_block [SECTIONS][REQUESTS];
    int unsigned       data_tag   [SECTIONS][REQUESTS];
    logic [65:0]       oh_block   [SECTIONS][REQUESTS];
    int unsigned       oh_tag     [SECTIONS][REQUESTS];
    real               oh_ps      [SECTIONS][REQUESTS];

    // Checker state
    bit                tracking;
    bit                phantom;
    int unsigned       phantom_frame;
    bit                realign_ok;
    bit                unconfirmed;
    int unsigned       next_id;
    bit                any;
    int unsigned       last_id;
    longint            checked;
    longint            flagged;
    int                aligns;
    decision_t         decided;
    int                switches;
    longint            expect_frame;
    int unsigned       align_frame;
    real               align_spread_ns;
    longint            unaligned_from;
    logic [15:0]       mgmt_taken [SECTIONS];
    bit                mgmt_changed;
    bit                frame_began;

    function new(msl_transmit_model transmit, msl_registers registers, msl_switch_model switch_model);
      tx         = transmit;
      regs       = registers;
      switchover = switch_model;
      for (int s = 0; s < SECTIONS; s++) begin
        for (int n = 0; n < REQUESTS; n++) begin
          data_tag[s][n] = 0;
          oh_tag[s][n]   = 0;
        end
      end
      tracking        = 0;
      phantom         = 0;
      phantom_frame   = 0;
      realign_ok      = 0;
      unconfirmed     = 0;
      next_id         = 0;
      any             = 0;
      last_id         = 0;
      checked         = 0;
      flagged         = 0;
      aligns          = 0;
      switches        = 0;
      expect_frame    = -1;
      align_frame     = 0;
      align_spread_ns = 0.0;
      unaligned_from  = -1;
      mgmt_changed    = 0;
      frame_began     = 0;
      core_reset(0);
    endfunction

    function void core_reset(input longint cycle);
      decided        = 0;
      tracking       = 0;
      realign_ok     = 0;
      phantom        = 0;
      unconfirmed    = 0;
      unaligned_from = cycle;
      for (int s = 0; s < SECTIONS; s++) mgmt_taken[s] = 0;
    endfunction

    function void delivered(input int s, input byte kind, input int unsigned id,
                            input logic [65:0] block, input real now_ps);
      if (kind == KIND_OVERHEAD) begin
        oh_block[s][id % REQUESTS] = block;
        oh_tag[s][id % REQUESTS]   = id + 1;
        oh_ps[s][id % REQUESTS]    = now_ps;
      end else if (kind == KIND_DATA) begin
        data_block[s][id % REQUESTS] = block;
        data_tag[s][id % REQUESTS]   = id + 1;
      end
    endfunction

    // Alignment may restart at a later frame start. Phantom is set when
    // the far transmitter moved its frames (a restart or a new spacing):
    // framers still locked to the old positions then give beats that no
    // frame matches until they lose lock. It ends on a frame that starts
    // after the move.
    function void disturbed(input longint cycle, input bit far_restart);
      realign_ok = 1;
      if (far_restart) begin
        phantom       = 1;
        phantom_frame = tx.frame_starts.size() > 0 ? tx.frame_starts[$] : 0;
      end
      if (unaligned_from < 0) unaligned_from = cycle;
      switchover.unaligned(unaligned_from, NEVER);
    endfunction

    function bit overhead_delivered(input int unsigned frame);
      for (int s = 0; s < SECTIONS; s++)
        if (oh_tag[s][frame % REQUESTS] != frame + 1) return 0;
      return 1;
    endfunction

    function bit all_delivered(input int unsigned id);
      for (int s = 0; s < SECTIONS; s++)
        if (data_tag[s][id % REQUESTS] != id + 1) return 0;
      return 1;
    endfunction

    function decision_t frame_decision(input int unsigned frame);
      logic [65:0] overhead [SECTIONS];
      int          source;
      for (int s = 0; s < SECTIONS; s++)
        overhead[s] = oh_tag[s][frame % REQUESTS] == frame + 1 ? oh_block[s][frame % REQUESTS] : 66'h0;
      return decide(overhead, decided, source);
    endfunction

    function string difference(input int unsigned id, input logic calendar, input logic [527:0] data,
                               input logic [31:0] client, input logic [7:0] used, input logic [7:0] error);
      logic [31:0] expected_client;
      logic [7:0]  expected_used;
      logic [65:0] given;
      int          k;
      if (!tx.known(id)) return $sformatf("request %0d unknown", id);
      if (!all_delivered(id)) return $sformatf("request %0d not yet delivered on every lane", id);
      k = tx.request(id).k;
      regs.receive_fields(int'(calendar), k, expected_client, expected_used);
      for (int s = 0; s < SECTIONS; s++) begin
        given = data_block[s][id % REQUESTS];
        if (data[66*s +: 66] != given)
          return $sformatf("section %0d block %h, expected %h of request %0d", s, data[66*s +: 66], given, id);
        if (error[s] != bad_sync(given))
          return $sformatf("section %0d error flag %0d, expected %0d (request %0d)", s, error[s], bad_sync(given), id);
      end
      if (used != expected_used || client != expected_client)
        return $sformatf("client %h used %h, expected %h %h from receive map %s k %0d (request %0d)",
                         client, used, expected_client, expected_used, calendar ? "B" : "A", k, id);
      return "";
    endfunction

    function void accept_frame(input int unsigned frame, input longint cycle);
      decision_t   decision;
      logic [65:0] overhead;
      decision = frame_decision(frame);
      for (int s = 0; s < SECTIONS; s++) begin
        overhead = oh_block[s][frame % REQUESTS];
        if (oh_tag[s][frame % REQUESTS] == frame + 1 && overhead_good(overhead)) begin
          if (overhead_fields(overhead).mgmt != mgmt_taken[s]) mgmt_changed = 1;
          mgmt_taken[s] = overhead_fields(overhead).mgmt;
        end
      end
      if (decision.c != decided.c) switches++;
      decided = decision;
      switchover.decided(cycle, decision);
      frame_began = 1;
    endfunction

    // Beats follow the sent stream from a counted alignment
    function bit following();
      return tracking && !phantom && !unconfirmed;
    endfunction

    // Counts the alignment that tracking started at align_frame
    function void confirm();
      if (expect_frame >= 0 && longint'(align_frame) != expect_frame)
        problems.push_back($sformatf("realigned at frame %0d, expected frame %0d", align_frame, expect_frame));
      expect_frame = -1;
      unconfirmed  = 0;
      aligns++;
    endfunction

    function void start_tracking(input int unsigned frame, input longint cycle);
      real earliest;
      real latest;
      earliest = 1.0e30;
      latest   = -1.0e30;
      for (int s = 0; s < SECTIONS; s++) begin
        if (oh_ps[s][frame % REQUESTS] < earliest) earliest = oh_ps[s][frame % REQUESTS];
        if (oh_ps[s][frame % REQUESTS] > latest) latest = oh_ps[s][frame % REQUESTS];
      end
      decided.cr      = 0;
      decided.ca      = 0;
      align_spread_ns = (latest - earliest) / 1000.0;
      align_frame     = frame;
      tracking        = 1;
      if (unaligned_from >= 0) switchover.unaligned(unaligned_from, cycle);
      unaligned_from  = -1;

      // After the far end moves its frames, framers still locked to the old
      // positions go on for up to three frames, and the group can stay
      // aligned on them. Their beats can match a new frame start until the old
      // overhead position comes by, so a match found then is counted only
      // once a frame of the new stream has been followed into the next.
      if (phantom) begin
        unconfirmed = 1;
        return;
      end
      realign_ok = 0;
      confirm();
    endfunction

    function void seek(input longint cycle, input logic [527:0] data, input logic [31:0] client,
                       input logic [7:0] used, input logic [7:0] error);
      string       first_difference;
      string       why;
      int unsigned frame;
      bit          found;
      found = 0;
      first_difference = "no frame start delivered";
      for (int n = tx.frame_starts.size() - 1; n >= 0 && !found; n--) begin
        frame = tx.frame_starts[n];
        if (any && frame <= last_id) continue;
        if (!all_delivered(frame)) continue;
        why = difference(frame, frame_decision(frame).c, data, client, used, error);
        if (why == "") found = 1;
        else if (first_difference == "no frame start delivered") first_difference = why;
      end
      if (found) begin
        start_tracking(frame, cycle);
        accept_frame(frame, cycle);
        next_id = frame + 1;
        last_id = frame;
        any     = 1;
        checked++;
      end else if (!phantom) begin
        problems.push_back($sformatf("beat after alignment is no frame start of the sent stream: %s", first_difference));
        phantom = 1;
      end
    endfunction

    // One receive beat
    function void beat(input longint cycle, input logic [527:0] data, input logic [31:0] client,
                       input logic [7:0] used, input logic [7:0] error);
      string       why;
      int unsigned id;
      bit          begins;
      frame_began = 0;
      if (!tracking) begin
        seek(cycle, data, client, used, error);
        return;
      end

      id     = next_id;
      begins = tx.known(id) && tx.request(id).frame_start == id;
      why    = difference(id, begins ? frame_decision(id).c : decided.c, data, client, used, error);
      if (why == "") begin
        if (begins) accept_frame(id, cycle);
        if (begins && phantom && id > phantom_frame) begin
          phantom    = 0;
          realign_ok = 0;
          if (unconfirmed) confirm();
        end
        flagged += $countones(error);
        next_id++;
        last_id = id;
        checked++;
        return;
      end

      tracking = 0;
      if (phantom || realign_ok) begin
        seek(cycle, data, client, used, error);
        return;
      end
      problems.push_back($sformatf("receive beat: %s", why));
      realign_ok = 1;
    endfunction
  endclass

endpackage
