module jam_die #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  output logic [255:0] rdi_data,
  output logic         rdi_valid,
  output logic         rx_rst_n
);

  import jam_tb_pkg::*;

  localparam real DRIVE_DELAY_NS = 0.3;
  localparam int GROUP = PORT / 4;

  real edge_ns;
  int capture_index;

  // rx cycle: the edge, then the drive inside the RDI window
  task automatic wait_edge();
    @(posedge rx_clk);
    edge_ns = $realtime;
    if (capture_index >= 0) begin
      rx_capture_ns[PORT][capture_index] = edge_ns;
      capture_index = -1;
    end
  endtask

  task automatic drive(input logic valid, input logic [255:0] data);
    #(DRIVE_DELAY_NS);
    rdi_valid = valid;
    rdi_data = valid ? data : '0;
    if (valid)
      last_rx_cycle = core_cycle;
  endtask

  task automatic idle_cycle();
    wait_edge();
    drive(1'b0, '0);
  endtask

  task automatic pulse_rx_reset(input int cycles);
    fork
      begin
        rx_rst_n = 1'b0;
        repeat (cycles) @(posedge rx_clk);
        #(DRIVE_DELAY_NS);
        rx_rst_n = 1'b1;
        rx_release_count[PORT]++;
      end
    join_none
  endtask

  // waits on rx edges until the start condition holds; leaves the edge open for beat 0
  task automatic wait_start(input logic [191:0] record);
    int mode;
    int timing;
    longint target;
    real follow_ns;
    int leader;
    mode = int'(record[183:180]);
    timing = int'(record[179:164]);
    if (kind_of(record) == KIND_CALIBRATION) begin
      target = longint'(grid_phase) + 8 * (calibration_base + longint'(4 * timing)) + longint'(timing);
      wait_edge();
      while (core_cycle < target) begin
        drive(1'b0, '0);
        wait_edge();
      end
      return;
    end
    case (mode)
      // an early start leads the slot's target, so that a run of flits back to back stays
      // inside its slots for longer
      MODE_SLOT, MODE_SLOT_EARLY: begin
        target = longint'(grid_phase)
                 + 8 * (base_slot + longint'(timing) - longint'(calibration_latency[GROUP]))
                 + longint'(calibration_offset[GROUP]);
        wait_edge();
        while (core_cycle < target - ((mode == MODE_SLOT_EARLY) ? EARLY_CYCLES : 0)) begin
          drive(1'b0, '0);
          wait_edge();
        end
        if (core_cycle > target + 3)
          fail($sformatf("die %0d started slot %0d %0d cycles late: the slot plan is too dense",
                         PORT, timing, core_cycle - target));
      end
      MODE_FOLLOW: begin
        leader = int'(record[31:28]);
        wait_edge();
        while (first_drive_ns[leader] < 0.0) begin
          drive(1'b0, '0);
          wait_edge();
        end
        follow_ns = first_drive_ns[leader] + real'(timing) / 1000.0;
        while (edge_ns + clock_period_ns[PORT] <= follow_ns + 0.001) begin
          drive(1'b0, '0);
          wait_edge();
        end
        if (edge_ns > follow_ns + 0.001)
          fail($sformatf("die %0d missed its skewed start", PORT));
      end
      MODE_TIMED: begin
        wait_edge();
        while (start_number[PORT] < timing || edge_ns < start_after_ns[PORT] - 0.001) begin
          drive(1'b0, '0);
          wait_edge();
        end
      end
      default: begin
        for (int cycle = 0; cycle < timing; cycle++)
          idle_cycle();
        wait_edge();
      end
    endcase
  endtask

  task automatic send_flit(input logic [191:0] record, input logic [2047:0] flit);
    logic [7:0] flags;
    int beat_mark;
    int index;
    flags = record[79:72];
    beat_mark = int'(record[71:68]);
    index = int'(record[163:148]);
    wait_start(record);
    die_index[PORT] = index;
    if (verbose)
      $display("die %0d flit %0d starts in cycle %0d, slot %0d", PORT, index, core_cycle,
               grid_known ? current_slot() - base_slot : -1);
    for (int beat = 0; beat < 8; beat++) begin
      if (beat > 0)
        wait_edge();
      if ((flags & FLAG_GAP) != 0 && beat == beat_mark) begin
        drive(1'b0, '0);
        wait_edge();
      end
      if ((flags & FLAG_RX_RESET) != 0 && beat == beat_mark)
        pulse_rx_reset(int'(record[67:52]));
      if ((flags & FLAG_EVENT) != 0 && beat == beat_mark)
        die_event_count[PORT]++;
      drive(1'b1, flit[256 * beat +: 256]);
      if (beat == 0) begin
        capture_index = index;
        if (first_drive_ns[PORT] < 0.0)
          first_drive_ns[PORT] = edge_ns;
      end
    end
  endtask

  initial begin
    logic [191:0] record;
    logic [2047:0] flit;
    rdi_valid = 1'b0;
    rdi_data = '0;
    rx_rst_n = 1'b0;
    capture_index = -1;
    wait (loaded && clocks_ready);
    wait (rx_resets_released);
    @(posedge rx_clk);
    #(DRIVE_DELAY_NS);
    rx_rst_n = 1'b1;
    die_waiting[PORT] = 1;
    wait (go_phase >= 1);
    die_waiting[PORT] = 0;
    for (int i = 0; i < SEND_RECORDS; i++) begin
      record = send_records[i];
      if (kind_of(record) == KIND_END)
        break;
      if (port_of(record) != PORT || kind_of(record) == KIND_CONTROL)
        continue;
      if (kind_of(record) == KIND_BARRIER) begin
        idle_cycle();
        // followers behind this barrier key on the next flit, not the first of the run
        first_drive_ns[PORT] = -1.0;
        die_waiting[PORT] = int'(record[179:164]);
        while (go_phase < die_waiting[PORT])
          idle_cycle();
        die_waiting[PORT] = 0;
      end
      else begin
        // copies follow back to back, so only the first keeps the record's start
        flit = build_flit(record);
        send_flit(record, flit);
        record[179:164] = '0;
        for (int copy = 0; copy < int'(record[26:0]); copy++)
          send_flit(record, flit);
      end
    end
    idle_cycle();
    idle_cycle();
    die_finished[PORT] = 1'b1;
    forever
      idle_cycle();
  end

endmodule
