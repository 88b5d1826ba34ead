// ----------------------------------------------------------------------
// cumbia_pre_tb.sv
// Self-checking top-level testbench of Cumbia-PRE
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module cumbia_pre_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 17;
  localparam int READBACK_DEPTH = 1 << 14;
  localparam int SEGMENT_LIMIT  = 16;

  localparam int PASS_LATENCY   = 5;
  localparam int RESET_DROP     = 3;
  localparam int RESET_ACCEPT   = 3;
  localparam int HOLD_SETTLE    = 4;
  localparam int IDLE_LIMIT     = 20000;
  localparam int TAIL_CYCLES    = 6000;
  localparam int PROGRESS_LIMIT = 100000;
  localparam int OVERFLOW_READS = 10;
  localparam int CYCLES_LIMIT   = 5800;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_STATUS      = 8'h01;
  localparam logic [7:0]  ADDR_LOCK_POLY   = 8'h02;
  localparam logic [7:0]  ADDR_RECORD      = 8'h03;
  localparam logic [7:0]  ADDR_ISI_WINDOW  = 8'h04;
  localparam logic [7:0]  ADDR_VICTIM_SPAN = 8'h05;
  localparam logic [7:0]  ADDR_DROPS       = 8'h21;
  localparam logic [7:0]  ADDR_CYCLES      = 8'h22;
  localparam logic [31:0] ID_VALUE         = 32'h4350_5245;

  localparam logic [3:0]  KIND_TAP         = 4'd1;
  localparam logic [3:0]  KIND_RESIDUAL    = 4'd5;
  localparam logic [3:0]  KIND_READBACK    = 4'd8;

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_WAIT     = 2;
  localparam int READY_SWEEP    = 3;

  localparam int SWEEP_SPAN     = 1500;
  localparam int SWEEP_STEPS    = 8;

  // Periods of one low cycle of res_ready. Those not divisible by four
  // walk the low cycle across the four slots of the read/read/write/write
  // pattern of the in-place stages.
  localparam int SWEEP_PERIODS [SWEEP_STEPS] = '{5, 3, 6, 7, 2, 9, 10, 13};

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // ----------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------

  logic clk;

  initial begin
    real period_ns;
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic        rst_n;
  logic        acq_valid;
  logic [43:0] acq_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        pt_valid;
  logic [43:0] pt_data;
  logic        res_valid;
  logic [95:0] res_data;
  logic        res_ready;

  cumbia_pre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .acq_valid (acq_valid),
    .acq_data  (acq_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pt_valid  (pt_valid),
    .pt_data   (pt_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // ----------------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------------

  string  case_name;
  string  ready_name;
  string  reset_name;
  int     seed;
  int     gap_percent;
  bit     gap_pairs;
  int     ready_mode;
  int     ready_low_percent;
  int     ready_burst;
  int     inject_period;
  int     error_limit;
  bit     overflow_run;
  longint max_cycles;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [47:0] stimulus_memory [STIMULUS_DEPTH];
  logic [99:0] expected_memory [EXPECTED_DEPTH];
  logic [43:0] readback_memory [READBACK_DEPTH];

  int stimulus_count;
  int expected_count;
  int readback_count;
  int segment_begin [SEGMENT_LIMIT];
  int segment_end   [SEGMENT_LIMIT];

  // ----------------------------------------------------------------------
  // Checker state
  // ----------------------------------------------------------------------

  typedef struct {
    logic [39:0] value;
    logic [31:0] data_mask;
    bit          from_stimulus;
    bit          is_cycles;
    bit          is_status;
    bit          is_overflow;
  } readback_t;

  readback_t readback_queue [$];

  longint      cycle;
  int unsigned random_state;
  int          error_count;

  int          segment;
  int          expected_index;
  int          readback_index;
  int          lanes;

  logic        history_valid [8];
  logic [43:0] history_word  [8];

  bit          rst_drive;
  longint      lost_first;
  longint      lost_last;
  longint      quiet_first;
  longint      quiet_last;
  longint      accept_cycle;
  longint      check_start;
  longint      ready_low_until;

  logic        offered_valid;
  logic [95:0] offered_beat;

  int          burst_left;
  bit          sink_ready;
  int          sink_delay;
  int          sweep_step;
  int          sweep_period;
  longint      sweep_origin;

  bit          record_open;
  longint      last_activity_cycle;
  longint      last_progress_cycle;
  longint      last_inject_cycle;
  bit          inject_enable;
  int          ui_parity;

  logic [31:0] register_shadow [256];

  int          record_ui_left;
  longint      record_last_ui_cycle;
  bit          record_clean;
  bit          last_record_clean;
  int          transform_cycles_figure;
  int          port_cycles_figure;
  int          overflow_received;
  int          stimulus_readbacks;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic logic [43:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      ADDR_LOCK_POLY:   return 32'h0000_01FF;
      ADDR_RECORD:      return 32'h0000_33FF;
      ADDR_ISI_WINDOW:  return 32'h0000_1F0F;
      ADDR_VICTIM_SPAN: return 32'h0000_1F0F;
      8'h10, 8'h12, 8'h14: return 32'h01FF_01FF;
      8'h11, 8'h13, 8'h15: return 32'h001F_01FF;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [43:0] config_packet(bit write, logic [7:0] address, logic [31:0] data);
    return {1'b1, 2'b00, write, address, data};
  endfunction

  function automatic bit is_record_first_beat(logic [95:0] beat);
    return beat[95:92] == KIND_TAP && beat[88:80] == 9'd0;
  endfunction

  task automatic reset_shadow();
    for (int address = 0; address < 256; address++) begin
      register_shadow[address] = 32'h0;
    end
    register_shadow[ADDR_LOCK_POLY] = 32'h0000_0110;
  endtask

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in case %s", error_count, case_name);
    end
    $finish;
  endtask

  task automatic fail(string reason);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (error_count >= error_limit) begin
      finish_run();
    end
  endtask

  // ----------------------------------------------------------------------
  // Beat checks
  // ----------------------------------------------------------------------

  task automatic take_result(logic [95:0] beat);
    logic [99:0] expected;

    if (expected_index >= segment_end[segment]) begin
      fail($sformatf("beat after the last expected one of segment %0d: %024h", segment, beat));
      return;
    end

    expected = expected_memory[expected_index];
    if (beat !== expected[95:0]) begin
      fail($sformatf("beat %0d of segment %0d: expected %024h, seen %024h",
                     expected_index - segment_begin[segment], segment, expected[95:0], beat));
    end

    if (beat[95:92] == KIND_TAP) begin
      for (int lane = lanes; lane < 4; lane++) begin
        if (beat[20 * lane +: 20] != 20'd0) begin
          fail($sformatf("tap beat lag %0d: absent lane %0d is not zero", beat[88:80], lane));
        end
      end
      if (beat[88:80] == 9'd510 && record_last_ui_cycle >= 0) begin
        if (cycle - record_last_ui_cycle > port_cycles_figure) begin
          port_cycles_figure = int'(cycle - record_last_ui_cycle);
        end
        record_last_ui_cycle = -1;
      end
    end

    if (beat[95:92] == KIND_RESIDUAL) begin
      record_open = 1'b0;
      last_record_clean = record_clean;
    end

    expected_index++;
    last_activity_cycle = cycle;
    last_progress_cycle = cycle;
  endtask

  task automatic take_readback(logic [95:0] beat);
    readback_t expected;

    if (beat[91:40] != '0) begin
      fail($sformatf("read-back with reserved bits set: %024h", beat));
    end
    if (readback_queue.size() == 0) begin
      fail($sformatf("read-back without a read: %024h", beat));
      return;
    end

    expected = readback_queue.pop_front();
    if (record_open) begin
      record_clean = 1'b0;
    end
    if (beat[39:32] !== expected.value[39:32]
        || (beat[31:0] & expected.data_mask) !== (expected.value[31:0] & expected.data_mask)) begin
      fail($sformatf("read-back: expected %02h:%08h (mask %08h), seen %02h:%08h",
                     expected.value[39:32], expected.value[31:0], expected.data_mask,
                     beat[39:32], beat[31:0]));
    end

    if (expected.is_cycles && int'(beat[15:0]) > transform_cycles_figure) begin
      transform_cycles_figure = int'(beat[15:0]);
    end

    // The bound holds only for a record that ran with res_ready high and
    // without read-backs, because both freeze the transform.
    if (expected.is_cycles && last_record_clean && int'(beat[15:0]) > CYCLES_LIMIT) begin
      fail($sformatf("CYCLES [15:0] is %0d after a record without stalls or reads, limit %0d",
                     beat[15:0], CYCLES_LIMIT));
    end
    if (expected.is_status) begin
      lanes = int'(beat[6:4]);
      if (lanes < 2 || lanes > 4) begin
        fail($sformatf("STATUS reports %0d lanes", lanes));
        lanes = 4;
      end
    end
    if (expected.is_overflow) begin
      overflow_received++;
    end
    if (expected.from_stimulus) begin
      stimulus_readbacks++;
      last_progress_cycle = cycle;
    end
  endtask

  task automatic take_beat(logic [95:0] beat);
    if (beat[95:92] == KIND_READBACK) begin
      take_readback(beat);
    end else begin
      take_result(beat);
    end
  endtask

  // ----------------------------------------------------------------------
  // Ready source
  // ----------------------------------------------------------------------

  function automatic bit choose_ready();
    if (cycle <= ready_low_until) begin
      return 1'b0;
    end

    case (ready_mode)
      READY_RANDOM: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b0;
        end
        if (random_below(100) < ready_low_percent) begin
          burst_left = ready_burst > 1 ? int'(random_below(ready_burst)) : 0;
          return 1'b0;
        end
        return 1'b1;
      end
      READY_WAIT: begin
        return sink_ready;
      end
      READY_SWEEP: begin
        if (cycle - sweep_origin >= SWEEP_SPAN) begin
          sweep_origin = cycle;
          sweep_step = (sweep_step + 1) % SWEEP_STEPS;
          sweep_period = SWEEP_PERIODS[sweep_step];
        end
        return ((cycle - sweep_origin) % sweep_period) != 0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // The sink raises ready only in a cycle after it has seen res_valid,
  // keeps it for a random number of transfers and drops it as soon as
  // res_valid is low.
  task automatic update_sink(bit transfer);
    if (transfer) begin
      if (random_below(2) == 0) begin
        sink_ready = 1'b0;
        sink_delay = int'(random_below(3));
      end
    end else if (!res_valid) begin
      sink_ready = 1'b0;
    end else if (!sink_ready) begin
      if (sink_delay == 0) begin
        sink_ready = 1'b1;
      end else begin
        sink_delay--;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // One clock cycle
  // ----------------------------------------------------------------------

  // Inputs are driven and outputs observed at the falling edge. A word
  // driven here is presented in this cycle and sampled at the next
  // rising edge, and the outputs seen here are those of this cycle.
  task automatic tick(input logic word_valid, input logic [43:0] word);
    int   slot;
    bit   ready_now;
    bit   transfer;
    logic pass_valid;

    @(negedge clk);
    cycle++;

    // Pass-through
    slot = int'((cycle + 8 - PASS_LATENCY) % 8);
    pass_valid = cycle >= PASS_LATENCY && history_valid[slot];
    if (cycle >= check_start) begin
      if (pt_valid !== pass_valid) begin
        fail($sformatf("pt_valid %b, expected %b", pt_valid, pass_valid));
      end else if (pass_valid && pt_data !== history_word[slot]) begin
        fail($sformatf("pt_data %011h, expected %011h", pt_data, history_word[slot]));
      end
    end

    // Result port
    ready_now = choose_ready();
    if (record_open && !ready_now) begin
      record_clean = 1'b0;
    end
    transfer = 1'b0;
    if (cycle >= check_start) begin
      if (res_valid && cycle >= quiet_first && cycle <= quiet_last) begin
        fail("res_valid high while the block is in reset");
      end else begin
        if (offered_valid && !(cycle >= quiet_first && cycle <= quiet_last)
            && (res_valid !== 1'b1 || res_data !== offered_beat)) begin
          fail($sformatf("beat %024h withdrawn or changed before transfer", offered_beat));
        end
        transfer = res_valid && ready_now;
        if (transfer) begin
          take_beat(res_data);
        end
      end
    end
    offered_valid = res_valid && !transfer && cycle >= check_start;
    offered_beat = res_data;
    update_sink(transfer);

    // Reset edges
    if (!rst_drive && rst_n) begin
      lost_first = cycle - 1;
      lost_last = NEVER;
      quiet_first = cycle + 1 + RESET_DROP;
      quiet_last = NEVER;
      history_valid[int'((cycle - 1) % 8)] = 1'b0;
    end
    if (rst_drive && !rst_n) begin
      lost_last = cycle + RESET_ACCEPT - 1;
      quiet_last = cycle + RESET_ACCEPT;
      accept_cycle = cycle + RESET_ACCEPT;
    end

    // Drive
    rst_n = rst_drive;
    res_ready = ready_now;
    acq_valid = word_valid;
    acq_data = word_valid ? word : random_word();
    history_valid[int'(cycle % 8)] = word_valid && !(cycle >= lost_first && cycle <= lost_last);
    history_word[int'(cycle % 8)] = word;

    // Watchdog
    if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles, beat %0d of %0d in segment %0d, %0d read-back(s) outstanding",
                     PROGRESS_LIMIT, expected_index - segment_begin[segment],
                     segment_end[segment] - segment_begin[segment], segment, readback_queue.size()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: cycle limit %0d reached", max_cycles));
      finish_run();
    end
  endtask

  // ----------------------------------------------------------------------
  // Word presentation
  // ----------------------------------------------------------------------

  task automatic present_read(logic [7:0] address, logic [31:0] value, logic [31:0] data_mask,
                              bit is_status, bit is_overflow);
    readback_t entry;
    entry.value = {address, value};
    entry.data_mask = data_mask;
    entry.from_stimulus = 1'b0;
    entry.is_cycles = 1'b0;
    entry.is_status = is_status;
    entry.is_overflow = is_overflow;
    readback_queue.push_back(entry);
    if (record_open) begin
      record_clean = 1'b0;
    end
    tick(1'b1, config_packet(1'b0, address, next_random()));
  endtask

  task automatic present_write(logic [7:0] address, logic [31:0] data);
    register_shadow[address] = data & register_mask(address);
    tick(1'b1, config_packet(1'b1, address, data));
  endtask

  // A stimulus word with its side effects on the checker. Every accepted
  // record start carries the hold marker, and a LOCK_POLY write before
  // the last UI of a record abandons it.
  task automatic present_stimulus(logic [43:0] word, bit hold);
    readback_t entry;

    if (word[43]) begin
      if (word[40]) begin
        register_shadow[word[39:32]] = word[31:0] & register_mask(word[39:32]);
        if (word[39:32] == ADDR_LOCK_POLY && record_ui_left > 0) begin
          record_open = 1'b0;
          record_ui_left = 0;
        end
      end else begin
        if (readback_index > readback_count) begin
          fail("more reads in stimulus.hex than entries in readback.hex");
        end else if (int'(readback_memory[readback_index][43:40]) != segment) begin
          fail($sformatf("read-back entry %0d is tagged segment %0d, stimulus is in segment %0d",
                         readback_index, readback_memory[readback_index][43:40], segment));
        end
        entry.value = readback_memory[readback_index][39:0];
        entry.data_mask = word[39:32] == ADDR_CYCLES ? 32'hFFFF_0000 : 32'hFFFF_FFFF;
        entry.from_stimulus = 1'b1;
        entry.is_cycles = word[39:32] == ADDR_CYCLES;
        entry.is_status = 1'b0;
        entry.is_overflow = 1'b0;
        if (entry.value[39:32] != word[39:32]) begin
          fail($sformatf("read-back entry %0d has address %02h, the read is of %02h",
                         readback_index, entry.value[39:32], word[39:32]));
        end
        readback_queue.push_back(entry);
        readback_index++;
        if (record_open) begin
          record_clean = 1'b0;
        end
      end
    end else begin
      if (word[41] && hold) begin
        record_open = 1'b1;
        record_clean = 1'b1;
        record_ui_left = 511 * (int'(register_shadow[ADDR_RECORD][7:0]) + 1);
        record_last_ui_cycle = -1;
      end
      if (record_ui_left > 0) begin
        record_ui_left--;
        if (record_ui_left == 0) begin
          record_last_ui_cycle = cycle + 1;
        end
      end
      last_activity_cycle = cycle + 1;
    end

    last_progress_cycle = cycle + 1;
    tick(1'b1, word);
  endtask

  function automatic bit injection_due();
    return inject_enable && inject_period > 0 && readback_queue.size() == 0
           && cycle - last_inject_cycle >= inject_period;
  endfunction

  // A cycle without a stimulus word, which may carry an injected ID read
  task automatic spare_tick();
    if (injection_due()) begin
      last_inject_cycle = cycle + 1;
      present_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, 1'b0);
    end else begin
      tick(1'b0, '0);
    end
  endtask

  task automatic junk_tick(bit traffic);
    logic [43:0] word;
    word = random_word();
    word[43] = 1'b0;
    tick(traffic, word);
  endtask

  // ----------------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------------

  // Wait until every beat of the records presented so far has been
  // received. A record that never gives a beat is left after IDLE_LIMIT
  // quiet cycles, and its missing beats then fail the run.
  task automatic wait_for_results();
    forever begin
      if (expected_index >= segment_end[segment]) break;
      if (is_record_first_beat(expected_memory[expected_index][95:0])) begin
        if (!record_open) break;
        if (cycle - last_activity_cycle > IDLE_LIMIT) begin
          $display("cycle %0d: open record gave no beat in %0d cycles", cycle, IDLE_LIMIT);
          break;
        end
      end
      spare_tick();
    end
  endtask

  task automatic wait_for_readbacks();
    bit saved_enable;
    saved_enable = inject_enable;
    inject_enable = 1'b0;
    while (readback_queue.size() > 0) begin
      tick(1'b0, '0);
    end
    inject_enable = saved_enable;
  endtask

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  task automatic reset_block(bit hold_ready_low, bit traffic);
    if (hold_ready_low) begin
      ready_low_until = NEVER;
      repeat (2 + random_below(6)) tick(1'b0, '0);
    end

    rst_drive = 1'b0;
    repeat (4 + random_below(4)) junk_tick(traffic);

    rst_drive = 1'b1;
    junk_tick(traffic);
    while (cycle + 1 < accept_cycle) begin
      junk_tick(traffic);
    end
    if (hold_ready_low) begin
      ready_low_until = accept_cycle + 2 + random_below(6);
    end

    readback_queue.delete();
    offered_valid = 1'b0;
    reset_shadow();
    record_open = 1'b0;
    record_clean = 1'b0;
    last_record_clean = 1'b0;
    last_activity_cycle = cycle;
    record_ui_left = 0;
    record_last_ui_cycle = -1;
    ui_parity = 0;
  endtask

  // Reset at a marker. With beats of the segment outstanding, half of
  // them are taken first, so the reset falls in the readout.
  task automatic reset_marker(int marker);
    int  target;
    bit  hold_ready_low;
    bit  traffic;

    if (expected_index < segment_end[segment]) begin
      target = expected_index + (segment_end[segment] - expected_index + 1) / 2;
      while (expected_index < target) spare_tick();
    end

    if (reset_name == "quiet") begin
      hold_ready_low = 1'b1;
      traffic = 1'b0;
    end else if (reset_name == "traffic") begin
      hold_ready_low = 1'b0;
      traffic = 1'b1;
    end else begin
      hold_ready_low = marker % 2 == 1;
      traffic = marker % 4 >= 2;
    end
    $display("reset %0d at cycle %0d: ready %s, acquisition %s, %0d of %0d beats taken",
             marker, cycle + 1, hold_ready_low ? "low" : "running", traffic ? "running" : "idle",
             expected_index - segment_begin[segment], segment_end[segment] - segment_begin[segment]);

    reset_block(hold_ready_low, traffic);

    segment = marker;
    if (segment >= SEGMENT_LIMIT) begin
      fail("too many reset markers");
      finish_run();
    end
    expected_index = segment_begin[segment];
  endtask

  // ----------------------------------------------------------------------
  // Read-back overflow
  // ----------------------------------------------------------------------

  task automatic overflow_check();
    logic [7:0]  addresses [OVERFLOW_READS];
    logic [31:0] value;
    int          dropped;

    addresses = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};

    // Known register values
    foreach (addresses[index]) begin
      value = next_random();
      if (addresses[index] inside {ADDR_ISI_WINDOW, ADDR_VICTIM_SPAN}) value[12:8] = 5'(random_below(17));
      if (addresses[index] inside {8'h11, 8'h13, 8'h15}) begin
        value[8:0] = 9'(random_below(511));
        value[20:16] = 5'(random_below(17));
      end
      present_write(addresses[index], value);
    end
    present_write(ADDR_DROPS, 32'h0);
    repeat (HOLD_SETTLE) tick(1'b0, '0);

    // Reads against a stalled port
    ready_low_until = NEVER;
    repeat (3) tick(1'b0, '0);
    overflow_received = 0;
    foreach (addresses[index]) begin
      present_read(addresses[index], register_shadow[addresses[index]], 32'hFFFF_FFFF, 1'b0, 1'b1);
    end
    repeat (40) tick(1'b0, '0);
    ready_low_until = cycle;
    repeat (60) tick(1'b0, '0);

    dropped = OVERFLOW_READS - overflow_received;
    readback_queue.delete();
    $display("overflow: %0d of %0d reads returned", overflow_received, OVERFLOW_READS);
    // The first read leaves for the idle output register, so at least
    // five come back before the four-entry queue is full.
    if (overflow_received < 5 || dropped < 1) begin
      fail($sformatf("overflow: %0d of %0d reads returned, expected at least five and at least one drop",
                     overflow_received, OVERFLOW_READS));
    end

    present_read(ADDR_DROPS, 32'(dropped), 32'hFFFF_FFFF, 1'b0, 1'b0);
    wait_for_readbacks();
  endtask

  // ----------------------------------------------------------------------
  // Vector loading
  // ----------------------------------------------------------------------

  task automatic load_vectors();
    string folder;
    string file_names [3];
    int    handle;
    int    last_segment;

    file_names = '{"stimulus.hex", "expected.hex", "readback.hex"};

    folder = {"tests/cases/", case_name, "/"};
    foreach (file_names[index]) begin
      handle = $fopen({folder, file_names[index]}, "r");
      if (handle == 0) begin
        fail({"missing ", folder, file_names[index]});
        finish_run();
      end
      $fclose(handle);
    end

    $readmemh({folder, "stimulus.hex"}, stimulus_memory);
    $readmemh({folder, "expected.hex"}, expected_memory);
    $readmemh({folder, "readback.hex"}, readback_memory);

    stimulus_count = int'(stimulus_memory[0]);
    expected_count = int'(expected_memory[0]);
    readback_count = int'(readback_memory[0]);
    if (stimulus_count >= STIMULUS_DEPTH || expected_count >= EXPECTED_DEPTH
        || readback_count >= READBACK_DEPTH) begin
      fail("vector file larger than the bench memory");
      finish_run();
    end

    // Segment boundaries
    for (int index = 0; index < SEGMENT_LIMIT; index++) begin
      segment_begin[index] = expected_count + 1;
      segment_end[index] = expected_count + 1;
    end
    last_segment = 0;
    segment_begin[0] = 1;
    for (int index = 1; index <= expected_count; index++) begin
      int tag;
      tag = int'(expected_memory[index][99:96]);
      if (tag < last_segment) begin
        fail($sformatf("expected.hex entry %0d: segment %0d after %0d", index, tag, last_segment));
        finish_run();
      end
      while (last_segment < tag) begin
        segment_end[last_segment] = index;
        last_segment++;
        segment_begin[last_segment] = index;
      end
    end
    segment_end[last_segment] = expected_count + 1;
    for (int index = last_segment + 1; index < SEGMENT_LIMIT; index++) begin
      segment_begin[index] = expected_count + 1;
    end

    $display("case %s: %0d words, %0d beats, %0d read-backs", case_name, stimulus_count,
             expected_count, readback_count);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    logic [47:0] entry;
    int          markers;

    // Options
    case_name = "workload";
    ready_name = "high";
    reset_name = "cycle";
    seed = 1;
    gap_percent = 0;
    ready_low_percent = 30;
    ready_burst = 1;
    inject_period = 0;
    max_cycles = 2000000;
    error_limit = 10;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%s", ready_name));
    void'($value$plusargs("ready_low=%d", ready_low_percent));
    void'($value$plusargs("ready_burst=%d", ready_burst));
    void'($value$plusargs("inject=%d", inject_period));
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    gap_pairs = $test$plusargs("gap_pairs");
    overflow_run = $test$plusargs("overflow");
    if (ready_name == "random") ready_mode = READY_RANDOM;
    else if (ready_name == "wait") ready_mode = READY_WAIT;
    else if (ready_name == "sweep") ready_mode = READY_SWEEP;
    else ready_mode = READY_HIGH;

    // Checker state
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    cycle = 0;
    error_count = 0;
    segment = 0;
    expected_index = 1;
    readback_index = 1;
    lanes = 4;
    for (int slot = 0; slot < 8; slot++) begin
      history_valid[slot] = 1'b0;
      history_word[slot] = '0;
    end
    lost_first = -1;
    lost_last = NEVER;
    quiet_first = 1 + RESET_DROP;
    quiet_last = NEVER;
    accept_cycle = NEVER;
    check_start = 1 + RESET_DROP;
    ready_low_until = -1;
    offered_valid = 1'b0;
    offered_beat = '0;
    burst_left = 0;
    sink_ready = 1'b0;
    sink_delay = 0;
    sweep_step = 0;
    sweep_period = SWEEP_PERIODS[0];
    sweep_origin = 0;
    record_open = 1'b0;
    last_activity_cycle = 0;
    last_progress_cycle = 0;
    last_inject_cycle = 0;
    inject_enable = 1'b1;
    ui_parity = 0;
    record_ui_left = 0;
    record_last_ui_cycle = -1;
    record_clean = 1'b0;
    last_record_clean = 1'b0;
    transform_cycles_figure = 0;
    port_cycles_figure = 0;
    overflow_received = 0;
    stimulus_readbacks = 0;
    reset_shadow();

    // Idle inputs, reset asserted from time zero
    rst_drive = 1'b0;
    rst_n = 1'b0;
    acq_valid = 1'b0;
    acq_data = '0;
    res_ready = ready_mode != READY_WAIT;
    scan_en = 1'b0;
    scan_in = '0;

    load_vectors();

    // Power-on reset, then STATUS in the first accepted cycle
    repeat (6) tick(1'b0, '0);
    rst_drive = 1'b1;
    tick(1'b0, '0);
    while (cycle + 1 < accept_cycle) tick(1'b0, '0);
    present_read(ADDR_STATUS, 32'h0, 32'hFFFF_FF8F, 1'b1, 1'b0);

    // Stimulus
    markers = 0;
    for (int index = 1; index <= stimulus_count; index++) begin
      entry = stimulus_memory[index];

      if (entry[44]) begin
        wait_for_results();
        repeat (HOLD_SETTLE) tick(1'b0, '0);
      end

      if (entry[45]) begin
        markers++;
        reset_marker(markers);
      end else if (gap_percent > 0 && random_below(100) < gap_percent) begin
        repeat (1 + random_below(3)) spare_tick();
      end else if (injection_due()) begin
        spare_tick();
      end

      present_stimulus(entry[43:0], entry[44]);

      if (gap_pairs && !entry[43]) begin
        ui_parity ^= 1;
        if (ui_parity == 0) spare_tick();
      end

      if (entry[46]) begin
        wait_for_results();
      end
    end

    // Drain and look for stray beats
    while (expected_index < segment_end[segment]) spare_tick();
    wait_for_readbacks();
    inject_enable = 1'b0;
    repeat (TAIL_CYCLES) tick(1'b0, '0);
    if (readback_index <= readback_count) begin
      fail($sformatf("%0d entries of readback.hex have no read in stimulus.hex",
                     readback_count - readback_index + 1));
    end

    if (overflow_run) begin
      overflow_check();
      repeat (200) tick(1'b0, '0);
    end

    // Figures, only from runs without stalls, gaps or injected reads
    if (ready_mode == READY_HIGH && gap_percent == 0 && !gap_pairs && inject_period == 0) begin
      if (transform_cycles_figure > 0) begin
        $display("FIGURE transform_cycles %0d", transform_cycles_figure);
      end
      if (port_cycles_figure > 0) begin
        $display("FIGURE port_transform_cycles %0d", port_cycles_figure);
      end
    end

    $display("case %s: %0d beats and %0d stimulus read-backs checked in %0d cycles",
             case_name, expected_index - 1, stimulus_readbacks, cycle);
    finish_run();
  end

endmodule
