package jam_tb_pkg;

  localparam int PORTS = 8;
  localparam int SEND_RECORDS = 8192;
  localparam int EXPECT_RECORDS = 4096;
  localparam int FLITS_PER_PORT = 1024;
  localparam int PER_PORT_EXPECTED = 1024;
  localparam int LATENCY_LIMIT = 33;
  localparam int REPLAY_WATCHES = 64;
  localparam int TIMED_WRITES = 128;

  // Records of tests/cases, as model/gen_cases.py writes them.
  // send record (NAME.rx.hex, 192 bits), a flit of a die:
  //   191:188 kind, 187:184 port, 183:180 start mode, 179:164 gap, slot or offset,
  //   163:148 flit index, 147:116 seed, 115:100 flit header, 99:88 empty slots,
  //   87:80 true sequence number, 79:72 flags, 71:68 marked beat, 67:52 rx reset
  //   length, 51:44 planted opcode, 43:32 planted slots, 31:28 leading port, 26:0 copies
  //   after the first, sent back to back
  // send record, a step of the top's sequencer:
  //   191:188 kind, 183:176 operation, 175:160 address, 159:128 data, 127:96 mask,
  //   95:64, 63:32 and 31:0 arguments
  // expected record (NAME.tx.hex, 384 bits), a flit on a TX pin:
  //   383:380 kind, 379:376 TX port, 375:372 source port, 367:352 source index,
  //   351:336 header, 335:320 and 319:304 syndromes, 303:300 and 299:296 half
  //   checks, 295:288 flags, 287:272 and 271:256 slot bounds, 255:0 beat hashes
  localparam int KIND_END = 0;
  localparam int KIND_FLIT = 1;
  localparam int KIND_BARRIER = 2;
  localparam int KIND_CALIBRATION = 3;
  localparam int KIND_CONTROL = 4;

  localparam int MODE_SLOT = 1;
  localparam int MODE_FOLLOW = 2;
  localparam int MODE_SLOT_EARLY = 3;
  localparam int MODE_TIMED = 4;
  localparam int EARLY_CYCLES = 2;

  localparam logic [7:0] FLAG_BAD_CRC0 = 8'h01;
  localparam logic [7:0] FLAG_BAD_CRC1 = 8'h02;
  localparam logic [7:0] FLAG_BAD_DATA0 = 8'h04;
  localparam logic [7:0] FLAG_BAD_DATA1 = 8'h08;
  localparam logic [7:0] FLAG_GAP = 8'h10;
  localparam logic [7:0] FLAG_RX_RESET = 8'h20;
  localparam logic [7:0] FLAG_EVENT = 8'h40;
  localparam logic [7:0] FLAG_MATRIX = 8'h80;

  localparam logic [7:0] MATRIX_OPCODE = 8'hA0;
  localparam logic [63:0] DECOY_LOW = 64'h00000000FFFFFF00;
  localparam logic [63:0] DECOY_HIGH = 64'hFFFFFFFF00000000;

  localparam int HALF_EITHER = 2;

  localparam logic [7:0] EXPECT_OPTIONAL = 8'h01;
  localparam logic [7:0] EXPECT_DAMAGE_OK = 8'h02;
  localparam logic [7:0] EXPECT_MUST_BAD = 8'h04;
  localparam logic [7:0] EXPECT_LATENCY = 8'h08;
  localparam logic [7:0] EXPECT_REPEATED = 8'h10;

  localparam int PACE_ADD = 1088;
  localparam int PACE_SUB = 1025;
  localparam int PACE_LIMIT = 2 * 1088;

  // vectors
  logic [191:0] send_records [SEND_RECORDS];
  logic [383:0] expect_records [EXPECT_RECORDS];
  bit loaded = 1'b0;
  string test_name;

  // Rule count of the matrix headers, set by a PARAMS read that matches the cases. A run
  // with matrix flits must read PARAMS before its first GO.
  int match_rules = 0;

  // Every variable that other processes wait on starts with a value of its
  // own, because gate-level runs fill the rest at random.

  // clocks and time: rx 0-7, core 8, cfg 9, scan 10
  real clock_period_ns [11] = '{default: 1.0};
  real clock_phase_ns [11] = '{default: 0.0};
  bit clocks_ready = 1'b0;
  bit shift_mode = 1'b0;
  real core_period_ns = 0.941;
  longint core_cycle = 0;
  real core_edge_ns = 0.0;

  // common flit grid, learned from the TX pins
  bit monitor_on = 1'b0;
  bit grid_known = 1'b0;
  int grid_phase = 0;
  longint base_slot = 0;
  longint calibration_base = 0;
  int calibration_offset [2] = '{default: 0};
  int calibration_latency [2] = '{default: 0};

  // sequencing between the top and the dies
  int go_phase = 0;
  int die_waiting [PORTS] = '{default: 0};
  bit die_finished [PORTS] = '{default: 1'b0};
  int die_event_count [PORTS] = '{default: 0};
  int die_index [PORTS] = '{default: 0};
  int rx_release_count [PORTS] = '{default: 0};
  bit rx_resets_released = 1'b0;
  real first_drive_ns [PORTS] = '{default: -1.0};

  // a timed start: the die's record of this number drives beat 0 after the first rx edge at
  // or after the given time
  int start_number [PORTS] = '{default: 0};
  real start_after_ns [PORTS] = '{default: 0.0};

  // what was seen
  real rx_capture_ns [PORTS][FLITS_PER_PORT];
  longint tx_slot_of [PORTS][FLITS_PER_PORT];
  int last_received [PORTS] = '{default: -1};
  longint last_tx_cycle = -1;
  longint last_rx_cycle = -1;
  longint tx_flits = 0;
  longint tx_port_flits [PORTS] = '{default: 0};
  real first_tx_ns = -1.0;
  real last_tx_end_ns = 0.0;
  real worst_latency_cycles = 0.0;
  int latency_samples = 0;
  int tx_beat [PORTS] = '{default: 0};
  int tx_cut_flits = 0;

  // flits of each die that may leave no trace on the partner TX port: IDLE flits, and those
  // that the cases mark optional
  bit may_vanish [PORTS][FLITS_PER_PORT];
  int last_sent_index [PORTS] = '{default: -1};

  // CONTROL writes timed against a burst: the cfg posedge that takes each, its offset from
  // the burst's first slot, the burst's first flit and whether it enables the port
  real timed_posedge_ns [TIMED_WRITES];
  real timed_offset_ns [TIMED_WRITES];
  int timed_first [TIMED_WRITES];
  bit timed_enable [TIMED_WRITES];
  int timed_count = 0;

  // served Naks by TX port toward their sender: TX slot and n
  longint replay_watch_slot [PORTS][REPLAY_WATCHES];
  int replay_watch_number [PORTS][REPLAY_WATCHES];
  int replay_watch_count [PORTS] = '{default: 0};

  bit run_finished = 1'b0;
  int error_count = 0;
  int messages_left = 40;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    error_count++;
    if (messages_left > 0) begin
      messages_left--;
      $display("check failed at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic int kind_of(logic [191:0] record);
    return int'(record[191:188]);
  endfunction

  function automatic int port_of(logic [191:0] record);
    return int'(record[187:184]);
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [15:0] crc16_half(logic [2047:0] flit, int half);
    logic [15:0] crc;
    logic [7:0] data;
    crc = 16'hFFFF;
    for (int i = 0; i < 126; i++) begin
      data = flit[8 * (128 * half + i) +: 8];
      crc = crc ^ {data, 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[15])
          crc = (crc << 1) ^ 16'h1021;
        else
          crc = crc << 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_field(logic [2047:0] flit, int half);
    return flit[8 * (128 * half + 126) +: 16];
  endfunction

  function automatic logic [31:0] beat_hash(logic [2047:0] flit, int beat);
    logic [31:0] value;
    logic [7:0] data;
    value = 32'h811C9DC5;
    for (int i = 0; i < 32; i++) begin
      data = flit[8 * (32 * beat + i) +: 8];
      if ((beat == 3 || beat == 7) && i >= 30)
        data = 8'h00;
      value = (value ^ {24'h0, data}) * 32'h01000193;
    end
    return value;
  endfunction

  function automatic logic [63:0] matrix_match(int port, int rule);
    logic [31:0] state;
    logic [31:0] low;
    state = 32'h6A09E667 ^ (32'(8 * port + rule + 1) * 32'h01000193);
    state = xorshift32(state);
    low = {state[31:8], MATRIX_OPCODE + 8'(rule)};
    return {xorshift32(state), low};
  endfunction

  // exact header of rule code % match_rules for two rounds of codes, then its two decoys
  function automatic logic [63:0] matrix_header(int port, int code);
    logic [63:0] value;
    value = matrix_match(port, code % match_rules);
    case ((code % (4 * match_rules)) / match_rules)
      2: value = value ^ DECOY_LOW;
      3: value = value ^ DECOY_HIGH;
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [15:0] injected_syndrome(logic [31:0] seed, int half);
    if (half == 0)
      return (seed[15:0] & 16'hFFFE) | 16'h0002;
    return (seed[31:16] & 16'hFFFE) | 16'h0004;
  endfunction

  // the flit that a send record describes, as it is driven on the RX pins
  function automatic logic [2047:0] build_flit(logic [191:0] record);
    logic [2047:0] flit;
    logic [31:0] state;
    logic [31:0] seed;
    logic [15:0] header;
    logic [11:0] empty;
    logic [7:0] flags;
    logic [7:0] plant_opcode;
    logic [11:0] plant_mask;
    int offset;
    int slot_headers [12] = '{2, 22, 42, 66, 86, 106, 130, 150, 170, 194, 214, 234};
    logic [7:0] opcodes [8] = '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
    seed = record[147:116];
    header = record[115:100];
    empty = record[99:88];
    flags = record[79:72];
    plant_opcode = record[51:44];
    plant_mask = record[43:32];
    state = (seed != 0) ? seed : 32'h01234567;
    for (int word = 0; word < 64; word++) begin
      state = xorshift32(state);
      flit[32 * word +: 32] = state;
    end
    flit[15:0] = header;
    for (int slot = 0; slot < 12; slot++) begin
      offset = slot_headers[slot];
      if (empty[slot])
        flit[8 * offset +: 160] = '0;
      else if (plant_mask[slot] && record[27])
        flit[8 * offset +: 64] = matrix_match(int'(record[187:184]), int'(plant_opcode));
      else if (plant_mask[slot] && (flags & FLAG_MATRIX) != 0)
        flit[8 * offset +: 64] = matrix_header(int'(record[187:184]),
                                               (int'(plant_opcode) + slot) % (4 * match_rules));
      else if (plant_mask[slot])
        flit[8 * offset +: 8] = plant_opcode;
      else
        flit[8 * offset +: 8] = opcodes[flit[8 * offset +: 3]];
    end
    flit[8 * 62 +: 8] = 8'hC0 | 8'(record[187:184]);
    flit[8 * 63 +: 8] = record[87:80];
    flit[8 * 64 +: 16] = record[163:148];
    for (int half = 0; half < 2; half++)
      flit[8 * (128 * half + 126) +: 16] = crc16_half(flit, half);
    if ((flags & FLAG_BAD_CRC0) != 0)
      flit[8 * 126 +: 16] ^= injected_syndrome(seed, 0);
    if ((flags & FLAG_BAD_CRC1) != 0)
      flit[8 * 254 +: 16] ^= injected_syndrome(seed, 1);
    if ((flags & FLAG_BAD_DATA0) != 0)
      flit[8 * 40 +: 8] ^= 8'h5A;
    if ((flags & FLAG_BAD_DATA1) != 0)
      flit[8 * 210 +: 8] ^= 8'hA5;
    return flit;
  endfunction

  function automatic longint current_slot();
    return (core_cycle - longint'(grid_phase)) / 8;
  endfunction

  // time of the core edge that starts a cycle, from the last edge seen
  function automatic real cycle_ns(longint cycle);
    return core_edge_ns + real'(cycle - core_cycle) * core_period_ns;
  endfunction

  function automatic real slot_ns(longint slot);
    return cycle_ns(longint'(grid_phase) + 8 * slot);
  endfunction

  // the first core edge after a time, or -1 where the time is within the guard of an edge
  function automatic real edge_after_ns(real time_ns, real guard_ns = 0.001);
    real cycles;
    cycles = (time_ns - cycle_ns(0)) / core_period_ns;
    if (cycles - $floor(cycles) < guard_ns / core_period_ns
        || $ceil(cycles) - cycles < guard_ns / core_period_ns)
      return -1.0;
    return cycle_ns(0) + $ceil(cycles) * core_period_ns;
  endfunction

endpackage
