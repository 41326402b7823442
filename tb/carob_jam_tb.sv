module carob_jam_tb;

  import jam_tb_pkg::*;

  // test_mode follows the test name from time 0, so that the shift run shares the build of the
  // functional runs. The test clock multiplexers then stay in every clock path, which slows the
  // functional runs by about a quarter on RTL and by a tenth or less on the netlists.

  localparam real WATCHDOG_NS = 150000.0;
  localparam real CARRY_WATCHDOG_NS = 600000.0;
  localparam int DRAIN_TIMEOUT = 20000;

  // control operations, numbered as model/gen_cases.py writes them
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_GO = 3;
  localparam int OP_DRAIN = 4;
  localparam int OP_CALIBRATE = 5;
  localparam int OP_WAIT = 6;
  localparam int OP_MARK = 8;
  localparam int OP_READ_RANGE = 9;
  localparam int OP_READ_RISING = 12;
  localparam int OP_WAIT_EVENT = 13;
  localparam int OP_READ_PARAMS = 14;
  localparam int OP_CHECK_BEFORE = 15;
  localparam int OP_READ_AT_RX_RELEASE = 16;
  localparam int OP_CORE_RESET = 17;
  localparam int OP_CFG_RESET_IN_WRITE = 18;
  localparam int OP_CAL_START = 20;
  localparam int OP_GO_SLOTS = 21;
  localparam int OP_SAME_SLOT = 22;
  localparam int OP_FIGURES = 23;
  localparam int OP_SKEW_RANGE = 24;
  localparam int OP_RX_HOLD = 25;
  localparam int OP_READ_HELD = 26;
  localparam int OP_READ_BACKLOG = 27;
  localparam int OP_WATCH_REPLAY = 28;
  localparam int OP_RX_PULSE = 29;
  localparam int OP_TIMED_WRITE = 30;
  localparam int OP_LANDING_CHECK = 31;
  localparam int OP_READ_TX_COUNT = 32;
  localparam int OP_CONTROL_LATENCY = 33;
  localparam int OP_REENABLE = 34;
  localparam int OP_REENABLE_CHECK = 35;

  // release decision to beat 0 on the partner's TX pins at zero delay, in core cycles
  localparam int DECISION_TO_TX = 14;

  // A write takes 7.5 cfg cycles from the posedge that takes it until reg_ack is seen low, and
  // the next one must wait 3 more, so the enabling write of a re-enable round comes 11 cfg
  // cycles after the disabling one.
  localparam int ENABLE_GAP = 11;
  localparam real ROUND_LEAD_NS = 50.0;
  localparam int ROUNDS = 16;

  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic rx_clk [PORTS];
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n [PORTS];
  logic rx_hold [PORTS];

  // clock pins and reset pins of the design
  logic core_clk_pin;
  logic cfg_clk_pin;
  logic scan_clock;
  logic rx_clk_pin [PORTS];
  logic rx_rst_n_pin [PORTS];

  logic [255:0] rx_data [PORTS];
  logic rx_valid [PORTS];
  logic [255:0] tx_data [PORTS];
  logic tx_valid [PORTS];

  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en;
  logic test_mode;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  longint idle_from_cycle = 0;
  logic [31:0] rising_last [logic [15:0]];

  // CONTROL write latency from the first core edge after the cfg posedge, and the re-enable
  // rounds: first flit, flit count, the flit whose beat 7 is the reference, planned offset,
  // and both landing edges
  int control_latency = -1;
  int round_count = 0;
  int round_first [ROUNDS];
  int round_flits [ROUNDS];
  int round_marked [ROUNDS];
  int round_offset [ROUNDS];
  real round_start_ns [ROUNDS];
  real round_disable_ns [ROUNDS];
  real round_enable_ns [ROUNDS];

  // clocks
  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    jam_clock #(.INDEX(p)) u_clock (.clk(rx_clk[p]), .pin(rx_clk_pin[p]));
    assign rx_rst_n_pin[p] = rx_rst_n[p] && !rx_hold[p];
  end
  jam_clock #(.INDEX(8)) u_core_clock (.clk(core_clk), .pin(core_clk_pin));
  jam_clock #(.INDEX(9)) u_cfg_clock (.clk(cfg_clk), .pin(cfg_clk_pin));
  jam_clock #(.INDEX(10)) u_scan_clock (.clk(scan_clock), .pin(scan_clk));

  assign scan_en = 1'b0;
  assign test_mode = shift_mode;
  assign scan_in = '0;

  initial
    for (int p = 0; p < PORTS; p++)
      rx_hold[p] = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_ns <= $realtime;
  end

  carob_jam dut (
    .core_clk       (core_clk_pin),
    .rx_clk0        (rx_clk_pin[0]),
    .rx_clk1        (rx_clk_pin[1]),
    .rx_clk2        (rx_clk_pin[2]),
    .rx_clk3        (rx_clk_pin[3]),
    .rx_clk4        (rx_clk_pin[4]),
    .rx_clk5        (rx_clk_pin[5]),
    .rx_clk6        (rx_clk_pin[6]),
    .rx_clk7        (rx_clk_pin[7]),
    .cfg_clk        (cfg_clk_pin),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rx_rst_n0      (rx_rst_n_pin[0]),
    .rx_rst_n1      (rx_rst_n_pin[1]),
    .rx_rst_n2      (rx_rst_n_pin[2]),
    .rx_rst_n3      (rx_rst_n_pin[3]),
    .rx_rst_n4      (rx_rst_n_pin[4]),
    .rx_rst_n5      (rx_rst_n_pin[5]),
    .rx_rst_n6      (rx_rst_n_pin[6]),
    .rx_rst_n7      (rx_rst_n_pin[7]),
    .cfg_rst_n      (cfg_rst_n),
    .rdi_rx0_data   (rx_data[0]),
    .rdi_rx0_valid  (rx_valid[0]),
    .rdi_rx1_data   (rx_data[1]),
    .rdi_rx1_valid  (rx_valid[1]),
    .rdi_rx2_data   (rx_data[2]),
    .rdi_rx2_valid  (rx_valid[2]),
    .rdi_rx3_data   (rx_data[3]),
    .rdi_rx3_valid  (rx_valid[3]),
    .rdi_rx4_data   (rx_data[4]),
    .rdi_rx4_valid  (rx_valid[4]),
    .rdi_rx5_data   (rx_data[5]),
    .rdi_rx5_valid  (rx_valid[5]),
    .rdi_rx6_data   (rx_data[6]),
    .rdi_rx6_valid  (rx_valid[6]),
    .rdi_rx7_data   (rx_data[7]),
    .rdi_rx7_valid  (rx_valid[7]),
    .rdi_tx0_data   (tx_data[0]),
    .rdi_tx0_valid  (tx_valid[0]),
    .rdi_tx1_data   (tx_data[1]),
    .rdi_tx1_valid  (tx_valid[1]),
    .rdi_tx2_data   (tx_data[2]),
    .rdi_tx2_valid  (tx_valid[2]),
    .rdi_tx3_data   (tx_data[3]),
    .rdi_tx3_valid  (tx_valid[3]),
    .rdi_tx4_data   (tx_data[4]),
    .rdi_tx4_valid  (tx_valid[4]),
    .rdi_tx5_data   (tx_data[5]),
    .rdi_tx5_valid  (tx_valid[5]),
    .rdi_tx6_data   (tx_data[6]),
    .rdi_tx6_valid  (tx_valid[6]),
    .rdi_tx7_data   (tx_data[7]),
    .rdi_tx7_valid  (tx_valid[7]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // dies and TX checks
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    jam_die #(.PORT(p)) u_die (
      .rx_clk    (rx_clk[p]),
      .rdi_data  (rx_data[p]),
      .rdi_valid (rx_valid[p]),
      .rx_rst_n  (rx_rst_n[p])
    );

    jam_scoreboard #(.PORT(p)) u_scoreboard (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .tx_data    (tx_data[p]),
      .tx_valid   (tx_valid[p])
    );
  end

  jam_reg_driver u_reg (
    .cfg_clk   (cfg_clk),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // register access

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    u_reg.access(1'b1, addr, data, ignored);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data, input bit now = 1'b0,
                               input int hold = 0);
    u_reg.access(1'b0, addr, '0, data, now, hold);
  endtask

  function automatic void compare(logic [15:0] addr, logic [31:0] value, logic [31:0] expected,
                                  logic [31:0] mask);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %04h read %08h, expected %08h under mask %08h", addr, value,
                     expected, mask));
  endfunction

  // sequencing

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Both pin sides must be quiet, because the first flits of a burst may still be on their
  // way to the TX pins when the dies have finished.
  task automatic drain(int quiet);
    int waited;
    bit settled;
    waited = 0;
    forever begin
      settled = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!die_finished[p] && die_waiting[p] <= go_phase)
          settled = 1'b0;
      if (settled && core_cycle - last_tx_cycle >= longint'(quiet)
          && core_cycle - last_rx_cycle >= longint'(quiet))
        break;
      if (waited > DRAIN_TIMEOUT) begin
        fail("traffic did not drain");
        break;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic calibrate();
    int port;
    int offset;
    int index;
    int latency [8];
    int step;
    bit clean;
    drain(100);
    for (int group = 0; group < 2; group++) begin
      port = 4 * group;
      for (int i = 0; i < 8; i++)
        latency[i] = -1000;
      for (int r = 0; r < SEND_RECORDS; r++) begin
        if (kind_of(send_records[r]) == KIND_END)
          break;
        if (kind_of(send_records[r]) != KIND_CALIBRATION || port_of(send_records[r]) != port)
          continue;
        offset = int'(send_records[r][179:164]);
        index = int'(send_records[r][163:148]);
        if (tx_slot_of[port][index] >= 0)
          latency[offset] = int'(tx_slot_of[port][index] - (calibration_base + 4 * offset));
      end
      clean = 1'b1;
      step = 0;
      for (int i = 0; i < 8; i++)
        if (latency[i] == -1000)
          clean = 1'b0;
      for (int i = 0; i < 7; i++) begin
        if (latency[i + 1] == latency[i] + 1 && step == 0)
          step = i + 1;
        else if (latency[i + 1] != latency[i])
          clean = 1'b0;
      end
      calibration_offset[group] = (step + 4) % 8;
      calibration_latency[group] = latency[calibration_offset[group]];
      $display("calibration of ports %0d-%0d: start %0d cycles into a slot, %0d slots to TX (%0d %0d %0d %0d %0d %0d %0d %0d)",
               port, port + 3, calibration_offset[group], calibration_latency[group], latency[0],
               latency[1], latency[2], latency[3], latency[4], latency[5], latency[6], latency[7]);
      if (!clean)
        fail($sformatf("calibration of ports %0d-%0d found no single release boundary", port,
                       port + 3));
    end
  endtask

  task automatic core_reset(int cycles, int mode, logic [15:0] addr, logic [31:0] expected,
                            logic [31:0] mask);
    logic [31:0] value;
    bit acknowledged;

    // Mode 3 holds an acknowledged read into the reset and lowers reg_req there, after the
    // core side's acknowledge level has been cleared.
    if (mode == 3) begin
      u_reg.raise(1'b0, addr, '0, 1'b0);
      u_reg.wait_ack(value, acknowledged);
      if (!acknowledged)
        fail($sformatf("no reg_ack for the read of %04h", addr));
      compare(addr, value, expected, mask);
    end

    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    if (mode == 3) begin
      wait_core_cycles(cycles);
      u_reg.lower();
      #0.2;
      core_rst_n = 1'b1;
      return;
    end
    if (mode == 1) begin
      u_reg.raise(1'b0, addr, '0, 1'b0);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(posedge core_clk);
        if (reg_ack === 1'b1)
          fail("a register request was acknowledged during a core reset");
      end
      #0.2;
      core_rst_n = 1'b1;
      u_reg.wait_ack(value, acknowledged);
      if (!acknowledged)
        fail("a register request made during a core reset was never served");
      else
        compare(addr, value, expected, mask);
      u_reg.lower();
      return;
    end
    wait_core_cycles(cycles);
    #0.2;
    core_rst_n = 1'b1;
    if (mode == 2) begin
      read_register(addr, value, 1'b1);
      compare(addr, value, expected, mask);
    end
  endtask

  task automatic cfg_reset_in_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] value;
    u_reg.raise(1'b1, addr, data, 1'b0);
    #25.0;
    if (reg_ack === 1'b1)
      $display("note: the write was acknowledged before the cfg reset");
    cfg_rst_n = 1'b0;
    u_reg.drop();
    repeat (3) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack is high during a cfg reset");
    end
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b1;
    read_register(addr, value, 1'b1);
    compare(addr, value, data, 32'hFFFFFFFF);
  endtask

  task automatic print_figures();
    real throughput;
    if (tx_flits == 0 || last_tx_end_ns <= first_tx_ns) begin
      fail("no flit left the TX pins");
      return;
    end
    throughput = real'(tx_flits) * 2048.0 / (last_tx_end_ns - first_tx_ns);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE latency_cycles %0.2f", worst_latency_cycles);
    $display("flits on the TX pins: %0d from %0.3f to %0.3f ns; latency measured on %0d",
             tx_flits, first_tx_ns, last_tx_end_ns, latency_samples);
    if (latency_samples == 0)
      fail("no latency was measured");
  endtask

  // The write goes up on the cfg negedge before the first cfg posedge at or after the target,
  // and that posedge is recorded against the slot. The register port takes a request only
  // once the acknowledge of the last one has fallen on both sides, so the write must go up
  // three cfg cycles or more after the last access ended to be taken by that posedge.
  task automatic write_timed(logic [15:0] addr, logic [31:0] data, longint slot, real offset_ns,
                             int first);
    real slot_start;
    real target;
    real half;
    logic [31:0] ignored;
    half = clock_period_ns[9] / 2.0;
    slot_start = slot_ns(base_slot + slot);
    target = slot_start + offset_ns;
    if ($realtime + half > target)
      fail($sformatf("the write to %04h for slot %0d comes %0.3f ns late; the plan needs more room",
                     addr, slot, $realtime + half - target));
    do
      @(negedge cfg_clk);
    while ($realtime + half < target);
    if (verbose)
      $display("timed write to %04h goes up %0.1f ns after the last access ended", addr,
               $realtime - u_reg.free_ns);
    if ($realtime - u_reg.free_ns < 3.0 * clock_period_ns[9])
      fail($sformatf("the write to %04h for slot %0d goes up %0.1f ns after the last access ended; the plan needs more room",
                     addr, slot, $realtime - u_reg.free_ns));
    if (timed_count < TIMED_WRITES) begin
      timed_posedge_ns[timed_count] = $realtime + half;
      timed_offset_ns[timed_count] = $realtime + half - slot_start;
      timed_first[timed_count] = first;
      timed_enable[timed_count] = data[0];
      timed_count++;
    end
    else begin
      fail("too many timed writes");
    end
    u_reg.access(1'b1, addr, data, ignored, 1'b1);
  endtask

  // Disabling writes: each burst must pass a leading run of its flits. Sorted by the posedge
  // that took the write, neighbours less than a core cycle apart land at most one cycle
  // apart. Where the later one passes one more flit, it landed in the decision cycle of that
  // flit's release, and so did every write taken less than a core cycle after the earlier
  // one. A landing counts when the flit's last beat was written two core cycles or more
  // before that decision, since the write count shows on the synchroniser's output from the
  // second core edge after the write, so the flit was ready and fully arrived.
  // Such a landing also gives the register port's latency in whole cycles from the first core
  // edge after the cfg posedge. Enabling writes: from that latency each one's landing cycle L
  // is known. A flit must be kept when its beat 0 was captured at or after L, and dropped
  // when it fully arrived before L or when its beat 0 was captured more than four cycles
  // before L. Beat 0 is written one rx cycle after its capture and crosses one to three core
  // edges later, so a flit captured within the four cycles before L may go either way, and
  // the scoreboard holds it to leaving whole or not at all.
  task automatic check_landings(int port, int disable_burst, int enable_burst);
    int points [TIMED_WRITES];
    int passed [TIMED_WRITES];
    int count;
    int held;
    int index;
    int flit;
    int hits;
    int landed;
    int latency;
    int equal;
    int required;
    int straddled;
    int either;
    int either_kept;
    bit latency_known;
    bit kept;
    real decision_ns;
    real written_ns;
    real landing_ns;
    real arrived_ns;
    real lead;

    count = 0;
    for (int i = 0; i < timed_count; i++) begin
      if (timed_enable[i])
        continue;
      points[count] = i;
      passed[i] = 0;
      while (passed[i] < disable_burst && tx_slot_of[port][timed_first[i] + passed[i]] >= 0)
        passed[i]++;
      for (int k = passed[i] + 1; k < disable_burst; k++)
        if (tx_slot_of[port][timed_first[i] + k] >= 0)
          fail($sformatf("port %0d: flit %0d of a burst left after flit %0d was dropped", port,
                         timed_first[i] + k, timed_first[i] + passed[i]));
      count++;
    end

    for (int i = 1; i < count; i++) begin
      held = points[i];
      index = i;
      while (index > 0 && timed_offset_ns[points[index - 1]] > timed_offset_ns[held]) begin
        points[index] = points[index - 1];
        index--;
      end
      points[index] = held;
    end
    if (verbose)
      for (int i = 0; i < count; i++)
        $display("port %0d: write taken %0.3f ns into the burst from flit %0d passed %0d flits",
                 port, timed_offset_ns[points[i]], timed_first[points[i]], passed[points[i]]);

    hits = 0;
    latency_known = 1'b0;
    latency = 0;
    for (int i = 1; i < count; i++) begin
      if (passed[points[i]] < passed[points[i - 1]])
        fail($sformatf("port %0d: a write taken %0.3f ns into its burst passed %0d flits, one taken at %0.3f ns passed %0d",
                       port, timed_offset_ns[points[i]], passed[points[i]],
                       timed_offset_ns[points[i - 1]], passed[points[i - 1]]));
      if (passed[points[i]] != passed[points[i - 1]] + 1
          || timed_offset_ns[points[i]] - timed_offset_ns[points[i - 1]] >= core_period_ns)
        continue;
      flit = timed_first[points[i]] + passed[points[i]] - 1;
      decision_ns = slot_ns(tx_slot_of[port][flit]) - real'(DECISION_TO_TX) * core_period_ns;
      written_ns = rx_capture_ns[port][flit] + 8.0 * clock_period_ns[port];
      landed = 0;
      for (int j = i; j < count; j++)
        if (timed_offset_ns[points[j]] - timed_offset_ns[points[i - 1]] < core_period_ns)
          landed++;
      $display("port %0d: %0d writes from %0.3f ns into their bursts landed in the decision cycle of burst flit %0d, last beat written %0.2f cycles before",
               port, landed, timed_offset_ns[points[i]], passed[points[i]] - 1,
               (decision_ns - written_ns) / core_period_ns);
      if (decision_ns - written_ns >= 2.0 * core_period_ns)
        hits += landed;
      landing_ns = edge_after_ns(timed_posedge_ns[points[i]]);
      if (landing_ns < 0.0)
        continue;
      index = int'((decision_ns - landing_ns) / core_period_ns);
      if (latency_known && index != latency)
        fail($sformatf("port %0d: writes land %0d and %0d cycles after the cfg posedge", port,
                       latency, index));
      latency = index;
      latency_known = 1'b1;
    end
    if (hits == 0)
      fail($sformatf("port %0d: no CONTROL write landed in a decision cycle with a flit fully arrived",
                     port));
    if (!latency_known) begin
      fail($sformatf("port %0d: no write landing gives the register port's latency", port));
      return;
    end

    equal = 0;
    required = 0;
    straddled = 0;
    either = 0;
    either_kept = 0;
    for (int i = 0; i < timed_count; i++) begin
      if (!timed_enable[i])
        continue;
      landing_ns = edge_after_ns(timed_posedge_ns[i]);
      if (landing_ns < 0.0)
        continue;
      landing_ns = landing_ns + real'(latency) * core_period_ns;
      for (int k = 0; k < enable_burst; k++) begin
        flit = timed_first[i] + k;
        arrived_ns = edge_after_ns(rx_capture_ns[port][flit] + 8.0 * clock_period_ns[port]);
        if (arrived_ns < 0.0)
          continue;
        arrived_ns = arrived_ns + core_period_ns;
        index = int'($floor((arrived_ns - landing_ns) / core_period_ns + 0.5));
        lead = (landing_ns - rx_capture_ns[port][flit]) / core_period_ns;
        kept = tx_slot_of[port][flit] >= 0;
        if (index == 0)
          equal++;
        if (lead <= 0.0) begin
          required++;
          if (!kept)
            fail($sformatf("port %0d: flit %0d, beat 0 captured %0.2f cycles after the enable landed, was dropped",
                           port, flit, -lead));
        end
        else if (index < 0) begin
          if (kept)
            fail($sformatf("port %0d: flit %0d fully arrived %0d cycles before the enable landed and was kept",
                           port, flit, -index));
        end
        else if (lead <= 4.0) begin
          either++;
          if (kept)
            either_kept++;
        end
        else begin
          straddled++;
          if (kept)
            fail($sformatf("port %0d: flit %0d, beat 0 captured %0.2f cycles before the enable landed and fully arrived %0d cycles after it, was kept",
                           port, flit, lead, index));
        end
      end
    end
    $display("port %0d: after the enabling writes %0d flits had to be kept, %0d arriving at the landing had to be dropped, %0d of %0d near it were kept",
             port, required, straddled, either_kept, either);
    $display("port %0d: %0d enabling writes landed in the cycle in which a flit fully arrived", port,
             equal);
    if (equal == 0)
      fail($sformatf("port %0d: no enabling write landed in the cycle in which a flit fully arrived",
                     port));
  endtask

  // The write goes up on the cfg negedge before the given posedge, which then takes it.
  task automatic write_on_posedge(logic [15:0] addr, logic [31:0] data, real posedge_ns);
    real half;
    logic [31:0] ignored;
    half = clock_period_ns[9] / 2.0;
    if ($realtime + half > posedge_ns - 0.01)
      fail($sformatf("the write to %04h for the cfg posedge at %0.3f ns comes too late", addr,
                     posedge_ns));
    do
      @(negedge cfg_clk);
    while ($realtime + half < posedge_ns - 0.01);
    if ($realtime - u_reg.free_ns < 3.0 * clock_period_ns[9])
      fail($sformatf("the write to %04h goes up %0.1f ns after the last access ended; the plan needs more room",
                     addr, $realtime - u_reg.free_ns));
    u_reg.access(1'b1, addr, data, ignored, 1'b1);
    if (verbose)
      $display("write to %04h on the cfg posedge at %0.3f ns done %0.1f ns later", addr,
               posedge_ns, u_reg.free_ns - posedge_ns);
  endtask

  function automatic real rx_edge_ns(int port, longint count);
    return clock_phase_ns[port] + real'(count) * clock_period_ns[port];
  endfunction

  function automatic real cfg_posedge_after(real time_ns);
    return clock_phase_ns[9] + $ceil((time_ns - clock_phase_ns[9]) / clock_period_ns[9])
           * clock_period_ns[9];
  endfunction

  // Bisection on the latency of a CONTROL write on port 0, each probe a lone flit released at
  // a known decision cycle and a disabling write whose first core edge comes a chosen number
  // of cycles before it. The flit is released when the write lands in the decision cycle or
  // later, so the latency is the largest such distance. Start times and slots come from the
  // slot calibration, which keeps each flit 4 cycles from a release boundary.
  task automatic measure_latency(int first, int number, int probes);
    int low;
    int high;
    int distance;
    int index;
    longint landing_cycle;
    longint slot;
    longint start_cycle;
    real posedge_ns;
    real landing_ns;
    bit released;
    string outcome;

    low = 0;
    high = (1 << probes) - 1;
    for (int probe = 0; probe < probes; probe++) begin
      distance = (low + high + 1) / 2;
      index = first + probe;
      posedge_ns = cfg_posedge_after($realtime + 20.0);
      if (posedge_ns < u_reg.free_ns + 3.5 * clock_period_ns[9])
        posedge_ns = cfg_posedge_after(u_reg.free_ns + 3.5 * clock_period_ns[9]);
      forever begin
        landing_ns = edge_after_ns(posedge_ns, 0.003);
        if (landing_ns > 0.0) begin
          landing_cycle = longint'($floor((landing_ns - cycle_ns(0)) / core_period_ns + 0.5));
          slot = (landing_cycle + longint'(distance + DECISION_TO_TX - grid_phase)) / 8;
          start_cycle = longint'(grid_phase) + 8 * (slot - longint'(calibration_latency[0]))
                        + longint'(calibration_offset[0]);
          if ((landing_cycle + longint'(distance + DECISION_TO_TX - grid_phase)) % 8 == 0
              && cycle_ns(start_cycle) > $realtime + 2.0)
            break;
        end
        posedge_ns = posedge_ns + clock_period_ns[9];
      end
      start_after_ns[0] = cycle_ns(start_cycle) + 0.002;
      start_number[0] = number + probe;
      write_on_posedge(16'h0000, 32'h2, posedge_ns);

      wait_core_cycles(int'(longint'(grid_phase) + 8 * slot + 12 - core_cycle));
      released = tx_slot_of[0][index] >= 0;
      if (released && tx_slot_of[0][index] != slot)
        fail($sformatf("latency probe flit %0d left in slot %0d, not %0d; the slot calibration does not hold",
                       index, tx_slot_of[0][index], slot));
      outcome = released ? "released" : "dropped";
      $display("latency probe: decision %0d cycles after the first core edge that follows the cfg posedge, flit %0d %s",
               distance, index, outcome);
      if (released)
        low = distance;
      else
        high = distance - 1;
      write_register(16'h0000, 32'h3);
    end
    control_latency = low;
    $display("CONTROL writes land %0d core cycles after the first core edge that follows their cfg posedge",
             control_latency);
    if (low == 0 || low == (1 << probes) - 1)
      fail($sformatf("the CONTROL write latency of %0d cycles lies at the end of the probed range",
                     low));
  endtask

  // One re-enable round on port 0: a back-to-back stream, CONTROL written 0x2 and then 0x3.
  // An offset of d places the enabling write's landing d core edges after the first core edge
  // that follows the capture of some flit's beat 7. The cfg posedges are chosen first, and the
  // stream's start then places that beat 7.
  task automatic reenable_round(int offset, int number, int first, int count);
    real rx;
    real disable_posedge;
    real enable_posedge;
    real disable_ns;
    real enable_ns;
    real beat7_ns;
    real edge_ns;
    real start_ns;
    longint first_edge;
    int marked;
    bit found;

    if (control_latency < 0) begin
      fail("a re-enable round needs the CONTROL write latency");
      return;
    end
    if (round_count == ROUNDS) begin
      fail("too many re-enable rounds");
      return;
    end
    rx = clock_period_ns[0];
    disable_posedge = cfg_posedge_after($realtime + ROUND_LEAD_NS);
    if (disable_posedge < u_reg.free_ns + 3.5 * clock_period_ns[9])
      disable_posedge = cfg_posedge_after(u_reg.free_ns + 3.5 * clock_period_ns[9]);
    found = 1'b0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      enable_posedge = disable_posedge + real'(ENABLE_GAP) * clock_period_ns[9];
      disable_ns = edge_after_ns(disable_posedge, 0.003);
      enable_ns = edge_after_ns(enable_posedge, 0.003);
      if (disable_ns > 0.0 && enable_ns > 0.0) begin
        disable_ns = disable_ns + real'(control_latency) * core_period_ns;
        enable_ns = enable_ns + real'(control_latency) * core_period_ns;
        first_edge = longint'($floor((enable_ns - real'(offset + 2) * core_period_ns
                                - clock_phase_ns[0]) / rx));
        for (int step = 0; step < 5 && !found; step++) begin
          beat7_ns = rx_edge_ns(0, first_edge + step);
          edge_ns = edge_after_ns(beat7_ns, 0.003);
          if (edge_ns > 0.0
              && int'($floor((enable_ns - edge_ns) / core_period_ns + 0.5)) == offset)
            found = 1'b1;
        end
      end
      if (!found)
        disable_posedge = disable_posedge + clock_period_ns[9];
    end
    if (!found) begin
      fail($sformatf("no cfg posedge places the enabling write %0d cycles after a beat 7", offset));
      return;
    end

    marked = int'($floor((beat7_ns - 7.0 * rx - $realtime - 3.0) / (8.0 * rx)));
    if (marked < 3 || marked + 7 > count) begin
      fail($sformatf("re-enable round %0d needs flit %0d of %0d as its reference; the plan needs more room",
                     number, marked, count));
      return;
    end
    start_ns = beat7_ns - 7.0 * rx - 8.0 * rx * real'(marked);
    round_first[round_count] = first;
    round_flits[round_count] = count;
    round_marked[round_count] = marked;
    round_offset[round_count] = offset;
    round_start_ns[round_count] = start_ns;
    round_disable_ns[round_count] = disable_ns;
    round_enable_ns[round_count] = enable_ns;
    round_count++;

    // beat 0 goes out after the rx edge before its capture edge
    start_after_ns[0] = start_ns - 1.5 * rx;
    start_number[0] = number;
    write_on_posedge(16'h0000, 32'h2, disable_posedge);
    write_on_posedge(16'h0000, 32'h3, enable_posedge);
    wait (die_index[0] >= first + count - 1);
    wait_core_cycles(12);
  endtask

  // Flits fully inside the disabled stretch must be dropped, and so must a flit still arriving
  // when the enabling write lands whose beat 0 was captured more than four cycles before it.
  // Flits whose beat 0 is captured after the enabling write has landed must leave intact, and
  // the flits around each write may leave whole or be lost. The scoreboard has already failed
  // any flit that left damaged.
  task automatic check_reenable(int rounds);
    bit [ROUNDS-1:0] offsets_seen;
    real rx;
    real capture_ns;
    real beat7_ns;
    real edge_ns;
    int index;
    int offset;
    int required;
    int passed;
    int optional_passed;
    int optional_count;
    int straddled;
    bit left;

    rx = clock_period_ns[0];
    offsets_seen = '0;
    if (round_count != rounds)
      fail($sformatf("%0d re-enable rounds ran, %0d planned", round_count, rounds));
    for (int round = 0; round < round_count; round++) begin
      index = round_first[round];
      if (rx_capture_ns[0][index] - round_start_ns[round] > 0.002
          || round_start_ns[round] - rx_capture_ns[0][index] > 0.002)
        fail($sformatf("re-enable round %0d started at %0.3f ns, planned %0.3f ns", round,
                       rx_capture_ns[0][index], round_start_ns[round]));
      beat7_ns = rx_capture_ns[0][index + round_marked[round]] + 7.0 * rx;
      edge_ns = edge_after_ns(beat7_ns);
      offset = -1;
      if (edge_ns > 0.0)
        offset = int'($floor((round_enable_ns[round] - edge_ns) / core_period_ns + 0.5));
      if (offset < 0 || offset >= ROUNDS || offset != round_offset[round])
        fail($sformatf("re-enable round %0d landed %0d cycles after beat 7, planned %0d", round,
                       offset, round_offset[round]));
      else
        offsets_seen[offset] = 1'b1;

      required = 0;
      straddled = 0;
      passed = 0;
      optional_passed = 0;
      optional_count = 0;
      for (int flit = index; flit < index + round_flits[round]; flit++) begin
        capture_ns = rx_capture_ns[0][flit];
        left = tx_slot_of[0][flit] >= 0;
        if (left)
          passed++;
        if (capture_ns + rx + 16.0 * core_period_ns <= round_disable_ns[round]) begin
          required++;
          if (!left)
            fail($sformatf("re-enable round %0d: flit %0d, captured %0.2f cycles before the disabling write landed, never left",
                           round, flit, (round_disable_ns[round] - capture_ns) / core_period_ns));
        end
        else if (capture_ns > round_enable_ns[round]) begin
          required++;
          if (!left)
            fail($sformatf("re-enable round %0d: flit %0d, captured %0.2f cycles after the enabling write landed, never left",
                           round, flit, (capture_ns - round_enable_ns[round]) / core_period_ns));
        end
        else if (capture_ns > round_disable_ns[round] + 2.0 * core_period_ns
                 && capture_ns + 8.0 * rx + 4.0 * core_period_ns < round_enable_ns[round]) begin
          if (left)
            fail($sformatf("re-enable round %0d: flit %0d arrived while port 0 was disabled and left",
                           round, flit));
        end
        else if (capture_ns > round_disable_ns[round] + 2.0 * core_period_ns
                 && capture_ns + 4.0 * core_period_ns < round_enable_ns[round]) begin
          straddled++;
          if (left)
            fail($sformatf("re-enable round %0d: flit %0d, beat 0 captured %0.2f cycles before the enabling write landed, left",
                           round, flit, (round_enable_ns[round] - capture_ns) / core_period_ns));
        end
        else begin
          optional_count++;
          if (left)
            optional_passed++;
        end
      end
      $display("re-enable round %0d: enabling write landed %0d cycles after beat 7 of flit %0d on the RX pins; %0d of %0d flits left, %0d required, %0d to be dropped while still arriving, %0d of %0d near a write",
               round, offset, index + round_marked[round], passed, round_flits[round], required,
               straddled, optional_passed, optional_count);
    end
    for (int offset_index = 0; offset_index < ROUNDS; offset_index++)
      if (!offsets_seen[offset_index])
        fail($sformatf("no enabling write landed %0d cycles after a beat 7", offset_index));
  endtask

  task automatic run_control(logic [191:0] record);
    int code;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] arg;
    logic [31:0] arg2;
    logic [31:0] arg3;
    logic [31:0] value;
    int waited;
    int cut_before;
    longint replay_start;
    code = int'(record[183:176]);
    addr = record[175:160];
    data = record[159:128];
    mask = record[127:96];
    arg = record[95:64];
    arg2 = record[63:32];
    arg3 = record[31:0];
    case (code)
      OP_WRITE: write_register(addr, data);
      OP_READ: begin
        read_register(addr, value);
        compare(addr, value, data, mask);
      end
      OP_GO: go_phase = int'(arg);
      OP_DRAIN: drain(int'(arg));
      OP_WAIT: wait_core_cycles(int'(arg));
      OP_CAL_START: begin
        waited = 0;
        while (!grid_known && waited < DRAIN_TIMEOUT) begin
          @(posedge core_clk);
          waited++;
        end
        if (!grid_known)
          fail("no flit left the TX pins to show the flit phase");
        calibration_base = current_slot() + 3;
        go_phase = int'(arg);
      end
      OP_CALIBRATE: calibrate();
      OP_GO_SLOTS: begin
        value = 32'((calibration_latency[0] > calibration_latency[1]) ? calibration_latency[0]
                                                                      : calibration_latency[1]);
        base_slot = current_slot() + 3 + longint'(value) - longint'(arg2);
        go_phase = int'(arg);
      end
      OP_MARK: begin
        if (arg == 1) begin
          idle_from_cycle = core_cycle;
          $display("FIGURE idle_from_ns %0.1f", $realtime);
        end
        else begin
          if (last_tx_cycle >= idle_from_cycle)
            fail($sformatf("a TX pin was active in cycle %0d of the idle stretch", last_tx_cycle));
          $display("FIGURE idle_to_ns %0.1f", $realtime);
        end
      end
      OP_READ_RANGE: begin
        read_register(addr, value);
        if (value < data || value > arg)
          fail($sformatf("register %04h read %0d, expected %0d to %0d", addr, value, data, arg));
      end
      OP_READ_RISING: begin
        read_register(addr, value);
        if (rising_last.exists(addr) && value < rising_last[addr])
          fail($sformatf("counter %04h went back from %0d to %0d", addr, rising_last[addr], value));
        if (value > data)
          fail($sformatf("counter %04h read %0d, above its final %0d", addr, value, data));
        rising_last[addr] = value;
      end
      OP_WAIT_EVENT: begin
        waited = 0;
        while (die_event_count[arg] < int'(arg2) && waited < DRAIN_TIMEOUT) begin
          @(posedge core_clk);
          waited++;
        end
        if (die_event_count[arg] < int'(arg2))
          fail($sformatf("die %0d never reached its marked beat", arg));
      end
      // The cases hold rule numbers and matrix headers for one rule count, so a design
      // with another count stops the run here rather than failing later without a reason.
      OP_READ_PARAMS: begin
        read_register(16'h8004, value);
        if (value != data) begin
          $display("BENCH FAIL: PARAMS reads %08h, but tests/cases were generated for %0d match rules; run make cases",
                   value, data);
          $finish;
        end
        match_rules = int'(data);
      end
      OP_CHECK_BEFORE: begin
        if (die_index[arg] >= int'(arg2))
          fail($sformatf("die %0d reached flit %0d before the rule was written; the plan needs more room",
                         arg, die_index[arg]));
      end
      OP_READ_AT_RX_RELEASE: begin
        if (rx_release_count[arg] >= int'(arg2))
          fail($sformatf("the rx reset of port %0d ended before the access was ready", arg));
        waited = 0;
        while (rx_release_count[arg] < int'(arg2) && waited < DRAIN_TIMEOUT) begin
          #0.1;
          waited++;
        end
        read_register(addr, value, 1'b1);
        compare(addr, value, data, mask);
      end
      OP_CORE_RESET: begin
        if (arg3[4]) begin
          waited = 0;
          while (die_event_count[int'(arg3[3:0])] < ((arg3[15:8] > 0) ? int'(arg3[15:8]) : 1)
                 && waited < DRAIN_TIMEOUT) begin
            @(posedge core_clk);
            waited++;
          end
        end

        // The reset goes in one cycle after the partner's TX pins have shown the given number
        // of beats of a flit, so that it cuts that flit.
        cut_before = tx_cut_flits;
        if (arg3[5]) begin
          waited = 0;
          while (tx_beat[int'(arg3[3:0]) ^ 4] != int'(arg3[23:20]) && waited < DRAIN_TIMEOUT) begin
            @(posedge core_clk);
            waited++;
          end
          if (tx_beat[int'(arg3[3:0]) ^ 4] != int'(arg3[23:20]))
            fail($sformatf("TX%0d never showed beat %0d of a flit before the core reset",
                           int'(arg3[3:0]) ^ 4, int'(arg3[23:20])));
        end
        core_reset(int'(arg), int'(arg2), addr, data, mask);
        if (arg3[5]) begin
          // a reset shorter than the flit's remaining beats ends before the cut flit does
          waited = 0;
          while (tx_beat[int'(arg3[3:0]) ^ 4] != 0 && waited < DRAIN_TIMEOUT) begin
            @(posedge core_clk);
            waited++;
          end
          $display("the core reset cut %0d flits on the TX pins", tx_cut_flits - cut_before);
          if (tx_cut_flits == cut_before)
            fail("the core reset cut no flit on the TX pins");
        end
      end
      OP_CFG_RESET_IN_WRITE: cfg_reset_in_write(addr, data);
      OP_SAME_SLOT: begin
        for (int i = 0; i < int'(arg3); i += int'(arg3) - 1) begin
          value = 32'(int'(1000.0 * (rx_capture_ns[arg2][i] - rx_capture_ns[arg][i])));
          $display("flit %0d of port %0d arrives %0d ps after port %0d's", i, arg2, value, arg);
          if (int'(value) < 1500 || int'(value) > 2000)
            fail("the skew is not the 1.5 to 2 ns the run needs");
        end
        for (int i = 0; i < int'(arg3); i++)
          if (tx_slot_of[arg][i] != tx_slot_of[arg2][i])
            fail($sformatf("flit %0d of ports %0d and %0d left in slots %0d and %0d", i, arg, arg2,
                           tx_slot_of[arg][i], tx_slot_of[arg2][i]));
      end
      OP_SKEW_RANGE: begin
        for (int i = 0; i < int'(arg3); i++) begin
          value = 32'(int'(1000.0 * (rx_capture_ns[arg2][i] - rx_capture_ns[arg][int'(addr) + i])));
          if (i == 0 || i == int'(arg3) - 1)
            $display("flit %0d of port %0d arrives %0d ps after flit %0d of port %0d", i, arg2,
                     int'(value), int'(addr) + i, arg);
          if (int'(value) < int'(data) || int'(value) > int'(mask))
            fail($sformatf("flit %0d of port %0d arrives %0d ps after port %0d's, outside the %0d to %0d ps the run needs",
                           i, arg2, int'(value), arg, data, mask));
        end
      end
      OP_RX_HOLD: rx_hold[arg] = arg2[0];
      OP_READ_HELD: begin
        read_register(addr, value, 1'b0, int'(arg));
        compare(addr, value, data, mask);
      end
      // The read expects the backlog for the slot in which the replay that its Nak started
      // left the TX pins, the Nak's own slot (data) or the next (mask).
      OP_READ_BACKLOG: begin
        replay_start = tx_slot_of[arg][arg2] - base_slot - longint'(arg3);
        if (replay_start != 0 && replay_start != 1)
          fail($sformatf("the replay of port %0d flit %0d left %0d slots after its Nak", arg, arg2,
                         replay_start));
        read_register(addr, value);
        compare(addr, value, (replay_start == 0) ? data : mask, 32'hFFFFFFFF);
      end
      OP_WATCH_REPLAY: begin
        if (replay_watch_count[arg] == REPLAY_WATCHES) begin
          fail($sformatf("more than %0d served Naks toward port %0d", REPLAY_WATCHES, arg));
        end
        else begin
          replay_watch_slot[arg][replay_watch_count[arg]] = base_slot + longint'(arg3);
          replay_watch_number[arg][replay_watch_count[arg]] = int'(arg2);
          replay_watch_count[arg]++;
        end
      end
      // rx_rst_n pulsed a set time after a die's marked beat starts
      OP_RX_PULSE: begin
        if (die_event_count[arg] >= int'(arg2))
          fail($sformatf("die %0d reached marked beat %0d before its rx reset was set up", arg,
                         arg2));
        wait (die_event_count[arg] >= int'(arg2));
        #(real'(arg3) / 1000.0);
        rx_hold[arg] = 1'b1;
        #(real'(data) / 1000.0);
        rx_hold[arg] = 1'b0;
      end
      OP_TIMED_WRITE: write_timed(addr, data, longint'(arg2), real'($signed(arg3)) / 1000.0,
                                  int'(mask));
      OP_LANDING_CHECK: check_landings(int'(arg), int'(arg3), int'(arg2));
      OP_READ_TX_COUNT: begin
        read_register(addr, value);
        compare(addr, value, 32'(tx_port_flits[arg]), 32'hFFFFFFFF);
      end
      OP_CONTROL_LATENCY: measure_latency(int'(arg), int'(arg2), int'(arg3));
      OP_REENABLE: reenable_round(int'(arg), int'(arg2), int'(data), int'(arg3));
      OP_REENABLE_CHECK: check_reenable(int'(arg));
      OP_FIGURES: print_figures();
      default: fail($sformatf("unknown control operation %0d", code));
    endcase
  endtask

  task automatic mark_vanishing();
    logic [191:0] record;
    logic [383:0] expected;
    int port;
    int index;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < FLITS_PER_PORT; i++)
        may_vanish[p][i] = 1'b0;
    for (int r = 0; r < SEND_RECORDS; r++) begin
      record = send_records[r];
      if (kind_of(record) == KIND_END)
        break;
      if (kind_of(record) != KIND_FLIT && kind_of(record) != KIND_CALIBRATION)
        continue;
      port = port_of(record);
      index = int'(record[163:148]);
      if (index > last_sent_index[port])
        last_sent_index[port] = index;
      if (record[101:100] == 2'd3)
        may_vanish[port][index] = 1'b1;
    end
    for (int r = 0; r < EXPECT_RECORDS; r++) begin
      expected = expect_records[r];
      if (expected[383:380] == 4'h0)
        break;
      if ((expected[295:288] & EXPECT_OPTIONAL) != 0)
        may_vanish[int'(expected[375:372])][int'(expected[367:352])] = 1'b1;
    end
  endtask

  initial begin
    int send_count;
    string cases_dir;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    shift_mode = test_name == "shift";
    void'($value$plusargs("messages=%d", messages_left));
    verbose = $test$plusargs("verbose");

    // rx clocks spread over +300 to -300 ppm, each with its own phase
    for (int p = 0; p < PORTS; p++) begin
      clock_period_ns[p] = 0.9997 + 0.0006 * real'(p) / 7.0;
      clock_phase_ns[p] = 0.05 + 0.13 * real'(p);
    end
    if (test_name == "skew") begin
      clock_period_ns[0] = 1.0003;
      clock_period_ns[1] = 0.9997;
      clock_period_ns[3] = 1.0001;
      clock_period_ns[4] = 1.0003;
      clock_period_ns[6] = 0.9997;
      // port 1 starts two rx cycles behind port 0 and gains on it; port 4
      // starts 1.7 ns behind port 6 and falls back to two cycles
      clock_phase_ns[1] = clock_phase_ns[0];
      clock_phase_ns[4] = clock_phase_ns[6] - 0.35;
    end
    if (test_name == "held_slot")
      clock_period_ns[4] = 0.9997;

    // Every rx clock shares port 0's edges in this long run, which halves its time in the
    // simulator.
    if (test_name == "counter_carry")
      for (int p = 1; p < PORTS; p++) begin
        clock_period_ns[p] = clock_period_ns[0];
        clock_phase_ns[p] = clock_phase_ns[0];
      end

    clock_period_ns[8] = core_period_ns;
    clock_phase_ns[8] = 0.2;
    clock_period_ns[9] = 10.0;
    clock_phase_ns[9] = 1.0;
    clock_period_ns[10] = 10.0;
    clock_phase_ns[10] = 1.5;
    if (shift_mode) begin
      for (int index = 0; index < 10; index++) begin
        clock_period_ns[index] = clock_period_ns[10];
        clock_phase_ns[index] = clock_phase_ns[10];
      end
      core_period_ns = clock_period_ns[10];
    end

    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < FLITS_PER_PORT; i++)
        tx_slot_of[p][i] = -1;

    // The ECO's copy keeps its regenerated cases apart from the frozen ones.
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    $readmemh({cases_dir, "/", test_name, ".rx.hex"}, send_records);
    $readmemh({cases_dir, "/", test_name, ".tx.hex"}, expect_records);
    send_count = 0;
    while (send_count < SEND_RECORDS && kind_of(send_records[send_count]) != KIND_END)
      send_count++;
    if (send_count == 0) begin
      $display("BENCH FAIL: no vectors for test %s", test_name);
      $finish;
    end
    $display("test %s: %0d send records, core clock %0.4f ns", test_name, send_count,
             core_period_ns);
    mark_vanishing();
    loaded = 1'b1;
    clocks_ready = 1'b1;

    // reset of every domain, released one after another
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #50.0;
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b1;
    rx_resets_released = 1'b1;
    #20.0;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    wait_core_cycles(8);
    monitor_on = 1'b1;
    wait_core_cycles(32);

    for (int r = 0; r < send_count; r++)
      if (kind_of(send_records[r]) == KIND_CONTROL)
        run_control(send_records[r]);
    drain(200);

    run_finished = 1'b1;
    wait_core_cycles(4);
    $display("flits on the TX pins: %0d", tx_flits);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", error_count);
    $finish;
  end

  initial begin
    wait (loaded);
    #((test_name == "counter_carry") ? CARRY_WATCHDOG_NS : WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
