module jam_scoreboard #(
  parameter int PORT = 0
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [255:0] tx_data,
  input logic         tx_valid
);

  import jam_tb_pkg::*;

  int expected [PER_PORT_EXPECTED];
  int expected_count = 0;
  int next_expected = 0;
  int matched_count = 0;
  int damaged_seen = 0;

  logic [2047:0] flit;
  int beat;
  longint start_cycle;
  real start_ns;
  longint pace_slot;
  longint pace_debt;
  bit pace_started;
  longint reset_cycle;
  bit cut_by_reset;

  int watch_next = 0;
  bit replay_open = 1'b0;
  longint replay_nak_slot;
  int replay_nak;
  int replay_next;
  int replay_newest;
  int last_payload = -1;
  int highest_index = -1;

  logic [15:0] syndrome [2];
  logic [31:0] hash [8];
  logic [2047:0] hashed_flit;
  bit hashed = 1'b0;

  function automatic logic [383:0] entry(int position);
    return expect_records[expected[position]];
  endfunction

  function automatic bit half_data_equal(logic [383:0] record, int half);
    for (int beat_index = 4 * half; beat_index < 4 * half + 4; beat_index++)
      if (record[32 * beat_index +: 32] != hash[beat_index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit half_syndrome_ok(logic [383:0] record, int half);
    logic [15:0] carried;
    int mode;
    carried = (half == 0) ? record[335:320] : record[319:304];
    mode = (half == 0) ? int'(record[303:300]) : int'(record[299:296]);
    if (mode == HALF_EITHER)
      return syndrome[half] == carried || syndrome[half] == (carried | 16'h1);
    return syndrome[half] == carried;
  endfunction

  function automatic bit exact_match(logic [383:0] record);
    for (int half = 0; half < 2; half++) begin
      if (!half_data_equal(record, half))
        return 1'b0;
      if (!half_syndrome_ok(record, half))
        return 1'b0;
    end
    if ((record[295:288] & EXPECT_MUST_BAD) != 0 && syndrome[0] == 0 && syndrome[1] == 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(logic [383:0] record);
    return $sformatf("port %0d flit %0d (header %04h, syndromes %04h/%04h, modes %0d/%0d)",
                     record[375:372], record[367:352], record[351:336], record[335:320],
                     record[319:304], record[303:300], record[299:296]);
  endfunction

  function automatic string received();
    string beats;
    beats = "";
    for (int beat_index = 0; beat_index < 8; beat_index++)
      beats = {beats, $sformatf(" %08h", hash[beat_index])};
    return $sformatf("header %04h, syndromes %04h/%04h, tag %02h %02h %02h%02h, beat hashes%s",
                     flit[15:0], syndrome[0], syndrome[1], flit[8 * 62 +: 8], flit[8 * 63 +: 8],
                     flit[8 * 65 +: 8], flit[8 * 64 +: 8], beats);
  endfunction

  function automatic string differing_beats(logic [383:0] record);
    string text;
    text = "";
    for (int beat_index = 0; beat_index < 8; beat_index++)
      if (record[32 * beat_index +: 32] != hash[beat_index])
        text = {text, $sformatf(" %0d", beat_index)};
    return (text == "") ? " none" : text;
  endfunction

  function automatic bit beat_zero(int beat_index);
    logic [255:0] data;
    data = flit[256 * beat_index +: 256];
    if (beat_index % 4 == 3)
      data[255:240] = '0;
    return data == '0;
  endfunction

  // A flit that a core reset cuts goes on with zero data, CRC fields aside, from some beat to
  // beat 7. Each half that holds such a beat is forced bad, and because its carried syndrome
  // went out as zero data, it leaves with a syndrome of exactly 1.
  function automatic void check_cut();
    int first_zero;
    first_zero = 8;
    for (int beat_index = 7; beat_index >= 0; beat_index--) begin
      if (!beat_zero(beat_index))
        break;
      first_zero = beat_index;
    end
    for (int beat_index = 0; beat_index < first_zero; beat_index++)
      if (beat_zero(beat_index))
        fail($sformatf("TX%0d: beat %0d of a flit cut by the core reset is zero, beat %0d is not",
                       PORT, beat_index, first_zero));
    if (first_zero == 8)
      return;
    tx_cut_flits++;
    for (int half = 0; half < 2; half++)
      if (4 * half + 3 >= first_zero && syndrome[half] != 16'h0001)
        fail($sformatf("TX%0d: half %0d of a flit cut by the core reset at beat %0d left with syndrome %04h, not 0001",
                       PORT, half, first_zero, syndrome[half]));
  endfunction

  // the receiving die's numbering: explicit for SEQ, and one above the last good payload flit
  // received for ACK and NAK; a bad flit leaves it unknown until the next good SEQ flit
  task automatic check_numbering();
    int cmd;
    int number;
    int last;
    int true_number;
    cmd = int'(flit[1:0]);
    number = int'(flit[15:8]);
    true_number = int'(flit[8 * 63 +: 8]);
    last = last_received[PORT];
    if (syndrome[0] != 0 || syndrome[1] != 0 || flit[8 * 62 + 4 +: 4] != 4'hC) begin
      last_received[PORT] = -1;
      return;
    end
    if (cmd == 3)
      return;
    if (cmd == 0) begin
      if (number != true_number)
        fail($sformatf("TX%0d: SEQ flit carries number %0d, but it is flit %0d", PORT, number,
                       true_number));
      last_received[PORT] = number;
    end
    else if (last >= 0) begin
      if (((last + 1) & 255) != true_number)
        fail($sformatf("TX%0d: die numbers an implied flit %0d, but it is flit %0d", PORT,
                       (last + 1) & 255, true_number));
      last_received[PORT] = (last + 1) & 255;
    end
  endtask

  // A served Nak(n) is answered on this port with n+1, n+2, ... through the newest payload flit
  // that left before the Nak's slot, and no newer flit may go ahead of them, because the die
  // drops a flit above the one it expects as a gap. IDLE flits carry no number and are skipped.
  task automatic check_replay_order(longint slot);
    int number;
    int count;
    if (flit[8 * 62 + 4 +: 4] != 4'hC || flit[1:0] == 2'd3)
      return;
    number = int'(flit[8 * 63 +: 8]);

    if (!replay_open && watch_next < replay_watch_count[PORT]
        && slot >= replay_watch_slot[PORT][watch_next]) begin
      replay_nak_slot = replay_watch_slot[PORT][watch_next] - base_slot;
      replay_nak = replay_watch_number[PORT][watch_next];
      replay_next = (replay_nak + 1) & 255;
      replay_newest = last_payload;
      count = (last_payload - replay_nak) & 255;
      watch_next++;
      if (last_payload < 0 || count == 0 || count > 15)
        fail($sformatf("TX%0d: replay order: no flit above %0d left before the served Nak(%0d) of slot %0d",
                       PORT, replay_nak, replay_nak, replay_nak_slot));
      else
        replay_open = 1'b1;
    end

    if (replay_open) begin
      if (number != replay_next)
        fail($sformatf("TX%0d: replay order: flit %0d left in slot %0d ahead of flit %0d, which the served Nak(%0d) of slot %0d replays",
                       PORT, number, slot - base_slot, replay_next, replay_nak, replay_nak_slot));
      else if (replay_next == replay_newest)
        replay_open = 1'b0;
      else
        replay_next = (replay_next + 1) & 255;
    end
    last_payload = number;
  endtask

  task automatic check_pacing(longint slot);
    if (!pace_started) begin
      pace_started = 1'b1;
      pace_debt = 0;
    end
    else begin
      pace_debt = pace_debt - longint'(PACE_SUB) * (slot - pace_slot);
      if (pace_debt < 0)
        pace_debt = 0;
    end
    if (pace_debt > longint'(PACE_LIMIT))
      fail($sformatf("TX%0d: flit sent in slot %0d with a pacing debt of %0d", PORT, slot,
                     pace_debt));
    pace_debt = pace_debt + longint'(PACE_ADD);
    pace_slot = slot;
  endtask

  // Every flit of the partner die leaves in order, whatever the cases expect: a flit newer
  // than any seen so far must follow all older ones but those that may vanish. A flit at or
  // below the newest seen is a replay.
  function automatic void check_skipped(int source, int index, longint slot);
    int skipped;
    int first;
    if (index <= highest_index)
      return;
    skipped = 0;
    first = -1;
    for (int older = highest_index + 1; older < index; older++) begin
      if (!may_vanish[source][older]) begin
        skipped++;
        if (first < 0)
          first = older;
      end
    end
    if (skipped > 0)
      fail($sformatf("TX%0d: flit %0d of port %0d left in slot %0d, but %0d older flits from %0d never left",
                     PORT, index, source, slot - base_slot, skipped, first));
    highest_index = index;
  endfunction

  task automatic accept(int position, longint slot);
    logic [383:0] record;
    int source;
    int index;
    real latency;
    record = entry(position);
    source = int'(record[375:372]);
    index = int'(record[367:352]);
    next_expected = position + 1;
    matched_count++;
    check_skipped(source, index, slot);
    tx_slot_of[source][index] = slot;
    if (verbose)
      $display("TX%0d slot %0d: %s, %0.2f cycles from the RX pins", PORT, slot - base_slot,
               describe(record), (start_ns - rx_capture_ns[source][index]) / core_period_ns);
    if (record[287:272] != 16'hFFFF) begin
      if (slot < base_slot + longint'(record[287:272]) || slot > base_slot + longint'(record[271:256]))
        fail($sformatf("TX%0d: %s left in slot %0d, expected %0d to %0d", PORT,
                       describe(record), slot - base_slot, record[287:272], record[271:256]));
    end
    if ((record[295:288] & EXPECT_LATENCY) != 0) begin
      latency = (start_ns - rx_capture_ns[source][index]) / core_period_ns;
      latency_samples++;
      if (latency > worst_latency_cycles)
        worst_latency_cycles = latency;
      if (latency > real'(LATENCY_LIMIT))
        fail($sformatf("TX%0d: %s took %0.2f core cycles from the RX pins", PORT,
                       describe(record), latency));
    end
  endtask

  task automatic process_flit();
    longint slot;
    int position;
    int window_end;
    bit matched;
    bit damage_allowed;
    bit half_found;
    logic [383:0] record;

    // a copy of the last flit reuses its syndromes and hashes, which keeps the counter run short
    if (!hashed || flit != hashed_flit) begin
      for (int half = 0; half < 2; half++)
        syndrome[half] = crc_field(flit, half) ^ crc16_half(flit, half);
      for (int beat_index = 0; beat_index < 8; beat_index++)
        hash[beat_index] = beat_hash(flit, beat_index);
      hashed_flit = flit;
      hashed = 1'b1;
    end
    if (cut_by_reset) begin
      check_cut();
      cut_by_reset = 1'b0;
    end

    // a flit that a core reset cut keeps the phase it started on
    slot = -1;
    if (start_cycle > reset_cycle) begin
      if (!grid_known) begin
        grid_phase = int'(start_cycle % 8);
        grid_known = 1'b1;
      end
      else if ((start_cycle - longint'(grid_phase)) % 8 != 0) begin
        fail($sformatf("TX%0d: flit started in cycle %0d, off the common flit phase %0d", PORT,
                       start_cycle, grid_phase));
      end
      slot = (start_cycle - longint'(grid_phase)) / 8;
      check_pacing(slot);
    end

    tx_flits++;
    tx_port_flits[PORT]++;
    if (first_tx_ns < 0.0)
      first_tx_ns = start_ns;
    if (start_ns + 8.0 * core_period_ns > last_tx_end_ns)
      last_tx_end_ns = start_ns + 8.0 * core_period_ns;

    matched = 1'b0;
    position = next_expected;
    while (position < expected_count) begin
      record = entry(position);
      if (exact_match(record)) begin
        matched = 1'b1;
        break;
      end
      if ((record[295:288] & EXPECT_OPTIONAL) == 0)
        break;
      position++;
    end
    window_end = (position < expected_count) ? position : expected_count - 1;

    if (matched) begin
      accept(position, slot);
      if ((record[295:288] & EXPECT_REPEATED) != 0)
        next_expected = position;
    end
    else begin
      damage_allowed = 1'b0;
      for (int candidate = next_expected; candidate <= window_end; candidate++)
        if ((entry(candidate)[295:288] & EXPECT_DAMAGE_OK) != 0)
          damage_allowed = 1'b1;
      if (damage_allowed && (syndrome[0] != 0 || syndrome[1] != 0)) begin
        damaged_seen++;
        for (int half = 0; half < 2; half++) begin
          if (syndrome[half] != 0)
            continue;
          half_found = 1'b0;
          for (int candidate = next_expected; candidate <= window_end; candidate++)
            if (half_data_equal(entry(candidate), half))
              half_found = 1'b1;
          if (!half_found)
            fail($sformatf("TX%0d: half %0d of a damaged flit left good with data of no flit: %s",
                           PORT, half, received()));
        end
      end
      else if (next_expected >= expected_count) begin
        fail($sformatf("TX%0d: unexpected flit: %s", PORT, received()));
      end
      else if ((entry(window_end)[295:288] & EXPECT_OPTIONAL) != 0) begin
        fail($sformatf("TX%0d: got %s, which is none of the optional flits from %s on", PORT,
                       received(), describe(entry(next_expected))));
      end
      else begin
        record = entry(window_end);
        fail($sformatf("TX%0d: expected %s; got %s; beats differing:%s", PORT, describe(record),
                       received(), differing_beats(record)));
        for (int ahead = window_end + 1; ahead < expected_count && ahead < window_end + 64; ahead++) begin
          if (exact_match(entry(ahead))) begin
            fail($sformatf("TX%0d: flits from %s to the one before %s are missing", PORT,
                           describe(record), describe(entry(ahead))));
            accept(ahead, slot);
            break;
          end
        end
      end
    end
    check_numbering();
    if (slot >= 0)
      check_replay_order(slot);
  endtask

  // end of run: every flit that had to leave has left
  task automatic finish();
    int missing;
    missing = 0;
    for (int position = next_expected; position < expected_count; position++)
      if ((entry(position)[295:288] & EXPECT_OPTIONAL) == 0)
        missing++;
    if (missing > 0)
      fail($sformatf("TX%0d: %0d expected flits never left, the first %s", PORT, missing,
                     describe(entry(next_expected))));
    missing = 0;
    for (int older = highest_index + 1; older <= last_sent_index[PORT ^ 4]; older++)
      if (!may_vanish[PORT ^ 4][older])
        missing++;
    if (missing > 0)
      fail($sformatf("TX%0d: %0d flits of port %0d after flit %0d never left", PORT, missing,
                     PORT ^ 4, highest_index));
    if (beat != 0)
      fail($sformatf("TX%0d: the run ended inside a flit", PORT));
    if (replay_open)
      fail($sformatf("TX%0d: replay order: the run ended before flit %0d, which the served Nak(%0d) of slot %0d replays",
                     PORT, replay_next, replay_nak, replay_nak_slot));
    if (watch_next < replay_watch_count[PORT])
      fail($sformatf("TX%0d: replay order: no flit left after %0d of %0d served Naks", PORT,
                     replay_watch_count[PORT] - watch_next, replay_watch_count[PORT]));
    $display("TX%0d: %0d of %0d expected flits seen, %0d damaged flits", PORT, matched_count,
             expected_count, damaged_seen);
  endtask

  initial begin
    expected_count = 0;
    next_expected = 0;
    beat = 0;
    pace_started = 1'b0;
    reset_cycle = 0;
    cut_by_reset = 1'b0;
    watch_next = 0;
    replay_open = 1'b0;
    last_payload = -1;
    highest_index = -1;
    wait (loaded);
    for (int i = 0; i < EXPECT_RECORDS; i++) begin
      if (expect_records[i][383:380] == 4'h0)
        break;
      if (int'(expect_records[i][379:376]) == PORT) begin
        expected[expected_count] = i;
        expected_count++;
      end
    end
    wait (monitor_on);
    forever begin
      @(negedge core_clk);
      if (tx_valid === 1'b1) begin
        last_tx_cycle = core_cycle;
        if (beat == 0) begin
          start_cycle = core_cycle;
          start_ns = core_edge_ns;
        end
        flit[256 * beat +: 256] = tx_data;
        beat++;
        if (beat == 8) begin
          process_flit();
          beat = 0;
        end
      end
      else begin
        if (tx_valid !== 1'b0 && core_rst_n === 1'b1)
          fail($sformatf("TX%0d: rdi_tx_valid is %b", PORT, tx_valid));
        if (beat != 0) begin
          fail($sformatf("TX%0d: valid fell after %0d beats of a flit", PORT, beat));
          beat = 0;
        end
      end
      tx_beat[PORT] = beat;
    end
  end

  initial begin
    wait (run_finished);
    finish();
  end

  // a core reset restarts the flit phase and the pacing
  // The power-up reset comes before the monitor is on: the TX pins then hold whatever the
  // flops woke up with, which is no flit, so only a later reset can cut one.
  always @(negedge core_rst_n) begin
    reset_cycle = core_cycle;
    cut_by_reset = monitor_on && (beat != 0 || tx_valid === 1'b1);
    grid_known = 1'b0;
    pace_started = 1'b0;
  end

endmodule
