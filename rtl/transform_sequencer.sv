// ----------------------------------------------------------------------
// transform_sequencer.sv
// Record control and lane command generator
// ----------------------------------------------------------------------

module transform_sequencer
  import cumbia_pre_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,
  input  logic          rst_sync,
  input  logic          scan_en,
  input  logic          ui_valid,
  input  logic          ui_start,
  input  logic          ui_locked,
  input  logic [8:0]    ui_position,
  input  logic          lock_restart,
  input  logic [8:0]    rec_periods,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]   rec_reciprocal,
  input  logic [1:0]    rec_first_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          rec_reciprocal_valid,
  input  logic [1:0]    rec_aggressors,
  input  logic [3:0]    rec_isi_pre,
  input  logic [4:0]    rec_isi_post,
  input  logic [3:0]    rec_victim_pre,
  input  logic [4:0]    rec_victim_length,
  input  logic [8:0]    rec_victim_poly,
  input  logic [26:0]   rec_agg_poly,
  input  logic [26:0]   rec_agg_state,
  input  logic [26:0]   rec_agg_start,
  input  logic [14:0]   rec_agg_length,
  input  logic          ready_freeze,
  input  logic          cursor_valid,
  input  logic [8:0]    cursor_lag,
  input  logic          record_done,
  output logic          record_accept,
  output logic          record_ignored,
  output logic          record_abandoned,
  output logic          engine_busy,
  output logic          engine_folding,
  output logic [15:0]   transform_cycles,
  output logic          summary_start,
  output logic          tap_valid,
  output logic [1:0]    tap_kind,
  output logic [8:0]    tap_lag,
  output logic          tap_in_window,
  output logic          tap_last,
  output lane_command_t lane_command
);

  localparam int          DRAIN_CYCLES   = 8;
  localparam int          FIRST_TAIL     = 4;
  localparam int          READOUT_DEPTH  = 12;
  localparam logic [1:0]  KIND_MAIN      = 2'd0;
  localparam logic [1:0]  KIND_REREAD    = 2'd1;
  localparam logic [1:0]  KIND_AGGRESSOR = 2'd2;

  logic rst_unit;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------

  logic bcast_drain;
  logic fold_clk;
  logic transform_clk;

  clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (ui_valid | bcast_drain | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  clock_gate u_gate_transform (
    .clk         (clk),
    .enable      (~ready_freeze | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  // ----------------------------------------------------------------------
  // Record control
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    RECORD_IDLE,
    RECORD_FOLD,
    RECORD_DRAIN,
    RECORD_TRANSFORM,
    RECORD_FINISH
  } record_state_t;

  record_state_t record_state;
  record_state_t record_state_next;
  logic [3:0]    drain_count;
  logic [8:0]    ui_count;
  logic [7:0]    period_count;
  logic [8:0]    current_ui;
  logic [7:0]    current_period;
  logic          abandon;
  logic          record_ui;
  logic          last_ui;
  logic          transforms_finished;
  logic          bcast_transform_mode;

  // Acceptance and UI count
  assign record_accept  = ui_valid & ui_start & ui_locked & (record_state == RECORD_IDLE);
  assign abandon        = (record_state == RECORD_FOLD) & lock_restart;
  assign record_ui      = ui_valid & (record_accept | ((record_state == RECORD_FOLD) & ~lock_restart));
  assign current_ui     = record_accept ? 9'd0 : ui_count;
  assign current_period = record_accept ? 8'd0 : period_count;
  assign last_ui        = record_ui & (current_ui == 9'(LAST_POSITION))
                        & ({1'b0, current_period} == rec_periods - 9'd1);

  // Record state
  always_comb begin
    record_state_next = record_state;
    case (record_state)
      RECORD_IDLE: begin
        if (record_accept) begin
          record_state_next = RECORD_FOLD;
        end
      end
      RECORD_FOLD: begin
        if (abandon) begin
          record_state_next = RECORD_IDLE;
        end else if (last_ui) begin
          record_state_next = RECORD_DRAIN;
        end
      end
      RECORD_DRAIN: begin
        if (drain_count == 4'd1) begin
          record_state_next = RECORD_TRANSFORM;
        end
      end
      RECORD_TRANSFORM: begin
        if (transforms_finished) begin
          record_state_next = RECORD_FINISH;
        end
      end
      RECORD_FINISH: begin
        if (record_done) begin
          record_state_next = RECORD_IDLE;
        end
      end
      default: begin
        record_state_next = RECORD_IDLE;
      end
    endcase
  end

  // Status and broadcast mode
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      record_state         <= RECORD_IDLE;
      drain_count          <= '0;
      bcast_drain          <= 1'b0;
      bcast_transform_mode <= 1'b0;
      record_ignored       <= 1'b0;
      record_abandoned     <= 1'b0;
      engine_busy          <= 1'b0;
      engine_folding       <= 1'b0;
    end else begin
      record_state         <= record_state_next;
      drain_count          <= last_ui ? 4'(DRAIN_CYCLES) : drain_count - 4'(drain_count != 0);
      bcast_drain          <= record_state_next == RECORD_DRAIN;
      bcast_transform_mode <= record_state_next == RECORD_TRANSFORM;
      record_ignored       <= ui_valid & ui_start & ~record_accept;
      record_abandoned     <= abandon;
      engine_busy          <= record_state_next != RECORD_IDLE;
      engine_folding       <= (record_state_next == RECORD_FOLD) | (record_state_next == RECORD_DRAIN);
    end
  end

  // ----------------------------------------------------------------------
  // Fold address generation
  // ----------------------------------------------------------------------

  fold_command_t              bcast_fold;
  fold_command_t              fold_next;
  logic [8:0]                 position;
  logic                       position_odd;
  logic                       position_last;
  logic                       pair_first;
  logic                       pair_last;
  logic                       fold_read;
  logic [5:1]                 pending_valid;
  logic [ADDRESS_WIDTH-1:0]   pending_address [5:1];
  logic                       fold_write;
  logic [ADDRESS_WIDTH-1:0]   fold_write_address;

  // Pairing
  assign position      = ui_position;
  assign position_odd  = position[0];
  assign position_last = position == 9'(LAST_POSITION);

  // Position 510 lives in a lane register. After it the pairing of UIs
  // shifts by one, so only a record's first UI can start a pair on an odd
  // position and only its last UI can end one on an even position.
  assign pair_first = ~position_last & (~position_odd | record_accept);
  assign pair_last  = ~position_last & (position_odd | last_ui);
  assign fold_read  = record_ui & pair_first;

  // A pair's write goes out four slots after its last UI, or five when the
  // fourth slot reads. Two read slots are adjacent only at a record's start,
  // when no write is pending.
  assign fold_write         = (pending_valid[4] & ~fold_read) | pending_valid[5];
  assign fold_write_address = pending_valid[5] ? pending_address[5] : pending_address[4];

  // Fold command
  always_comb begin
    fold_next               = '0;
    fold_next.valid         = record_ui;
    fold_next.record_first  = record_accept;
    fold_next.first_period  = current_period == 8'd0;
    fold_next.upper         = position_odd;
    fold_next.last_position = position_last;
    fold_next.pair_first    = pair_first;
    fold_next.pair_last     = pair_last;
    fold_next.read          = fold_read;
    fold_next.write         = fold_write;
    fold_next.address       = fold_read ? position[8:1] : fold_write_address;
  end

  // Command register, pending writes and counters
  always_ff @(posedge fold_clk) begin
    if (rst_unit) begin
      bcast_fold    <= '0;
      pending_valid <= '0;
      ui_count      <= '0;
      period_count  <= '0;
    end else begin
      bcast_fold       <= fold_next;
      pending_valid[1] <= record_ui & pair_last;
      pending_valid[2] <= pending_valid[1];
      pending_valid[3] <= pending_valid[2];
      pending_valid[4] <= pending_valid[3];
      pending_valid[5] <= pending_valid[4] & fold_read;
      if (record_ui) begin
        ui_count     <= (current_ui == 9'(LAST_POSITION)) ? 9'd0 : current_ui + 9'd1;
        period_count <= current_period + 8'(current_ui == 9'(LAST_POSITION));
      end
    end
  end

  // Hazard checks
  always @(posedge fold_clk) begin
    if (!rst_unit) begin
      assert (!(pending_valid[4] && pending_valid[5]))
        else $error("transform_sequencer: two fold writes due in one slot");
      assert (!(pending_valid[5] && fold_read))
        else $error("transform_sequencer: deferred fold write meets a read");
    end
  end

  always_ff @(posedge fold_clk) begin
    pending_address[1] <= position[8:1];
    pending_address[2] <= pending_address[1];
    pending_address[3] <= pending_address[2];
    pending_address[4] <= pending_address[3];
    pending_address[5] <= pending_address[4];
  end

  // ----------------------------------------------------------------------
  // Transform control
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_SETUP,
    STEP_FIRST,
    STEP_FIRST_TAIL,
    STEP_INPLACE,
    STEP_INDEX0,
    STEP_READOUT,
    STEP_READOUT_TAIL,
    STEP_CURSOR,
    STEP_POWER,
    STEP_NEXT,
    STEP_SUMMARY,
    STEP_FINISHED
  } step_t;

  step_t       step;
  step_t       step_next;
  logic [1:0]  transform_index;
  logic [3:0]  tail_count;
  logic [1:0]  aggressor;
  logic [8:0]  transform_poly;
  logic [8:0]  aggressor_poly;
  logic [8:0]  aggressor_state;
  logic [8:0]  aggressor_start;
  logic [4:0]  aggressor_length;
  logic        setup_first;

  // Fields of the current transform
  assign aggressor        = transform_index - 2'd1;
  assign aggressor_poly   = rec_agg_poly[9*aggressor +: 9];
  assign aggressor_state  = rec_agg_state[9*aggressor +: 9];
  assign aggressor_start  = rec_agg_start[9*aggressor +: 9];
  assign aggressor_length = rec_agg_length[5*aggressor +: 5];
  assign transform_poly   = (transform_index == 2'd0) ? rec_victim_poly : aggressor_poly;

  // ----------------------------------------------------------------------
  // Permuted first stage
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    DECISION_NONE,
    DECISION_FIRST,
    DECISION_SECOND,
    DECISION_MERGE
  } decision_kind_t;

  typedef struct packed {
    decision_kind_t kind;
    logic [8:0]     index;
    logic           upper;
    logic           last;
    logic           first;
  } decision_t;

  logic [9:0]          first_position;
  logic [8:0]          first_state;
  logic [WORDS-1:0]    arrived;
  logic [2:0]          second_history;
  logic [8:0]          index_history [3];
  logic [15:0]         victim_window;
  logic [15:0]         victim_seed;
  logic [15:0]         window_delay;
  decision_t           decision;
  decision_t           decision_delay [4:1];
  decision_kind_t      decision_kind [4:1];
  // Each stage of the delay line uses only some fields
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t           decision_values;
  decision_t           decision_access;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                position_pending;
  logic                first_done;

  // Decision of the slot: the merge write of a second arrival three slots
  // back, else the next position
  assign position_pending = first_position <= 10'(LAST_POSITION);
  assign first_done       = ~position_pending & ~(|second_history);

  always_comb begin
    decision = '0;
    if (step == STEP_FIRST) begin
      if (second_history[2]) begin
        decision.kind  = DECISION_MERGE;
        decision.index = index_history[2];
      end else if (position_pending) begin
        if (arrived[first_state[8:1]]) begin
          decision.kind = DECISION_SECOND;
        end else begin
          decision.kind = DECISION_FIRST;
        end
        decision.index = first_state;
        decision.upper = first_position[0];
        decision.last  = first_position == 10'(LAST_POSITION);
        decision.first = first_position == 10'd0;
      end
    end
  end

  assign decision_values = decision_delay[3];
  assign decision_access = decision_delay[4];

  // Decision delay line, with only the kinds reset
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      second_history <= '0;
      for (int stage = 1; stage <= 4; stage++) begin
        decision_kind[stage] <= DECISION_NONE;
      end
    end else begin
      second_history   <= {second_history[1:0], decision.kind == DECISION_SECOND};
      decision_kind[1] <= decision.kind;
      decision_kind[2] <= decision_kind[1];
      decision_kind[3] <= decision_kind[2];
      decision_kind[4] <= decision_kind[3];
    end
  end

  always_ff @(posedge transform_clk) begin
    decision_delay[1] <= decision;
    decision_delay[2] <= decision_delay[1];
    decision_delay[3] <= decision_delay[2];
    decision_delay[4] <= decision_delay[3];
  end

  always_ff @(posedge transform_clk) begin
    index_history[0] <= decision.index;
    index_history[1] <= index_history[0];
    index_history[2] <= index_history[1];
    window_delay     <= victim_window;
  end

  // Position, index and first-arrival map
  always_ff @(posedge transform_clk) begin
    if (setup_first) begin
      first_position <= '0;
      first_state    <= (transform_index == 2'd0) ? 9'h001 : aggressor_state;
      arrived        <= '0;
      victim_window  <= victim_seed;
    end else if ((decision.kind == DECISION_FIRST) || (decision.kind == DECISION_SECOND)) begin
      first_position                <= first_position + 10'd1;
      first_state                   <= state_step(first_state, transform_poly);
      arrived[first_state[8:1]]     <= 1'b1;
      victim_window                 <= {victim_window[14:0], ^(victim_window[8:0] & rec_victim_poly)};
    end
  end

  // ----------------------------------------------------------------------
  // In-place stages
  // ----------------------------------------------------------------------

  logic [2:0]               inplace_stage;
  logic [6:0]               inplace_pair;
  logic [1:0]               inplace_phase;
  logic                     inplace_started;
  logic                     inplace_tail;
  logic [ADDRESS_WIDTH-1:0] inplace_low;
  logic [ADDRESS_WIDTH-1:0] inplace_high;
  logic [ADDRESS_WIDTH-1:0] previous_low;
  logic [ADDRESS_WIDTH-1:0] previous_high;
  logic [ADDRESS_WIDTH-1:0] low_mask;

  // Pairs run in rising address order, so the first pair of a stage never
  // touches the two words still being written by the last pair before it.
  assign low_mask     = (ADDRESS_WIDTH'(1) << inplace_stage) - ADDRESS_WIDTH'(1);
  assign inplace_low  = ((ADDRESS_WIDTH'(inplace_pair) & ~low_mask) << 1) | (ADDRESS_WIDTH'(inplace_pair) & low_mask);
  assign inplace_high = inplace_low | (ADDRESS_WIDTH'(1) << inplace_stage);

  // Stage, pair and slot counters
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      inplace_stage   <= '0;
      inplace_pair    <= '0;
      inplace_phase   <= '0;
      inplace_started <= 1'b0;
      inplace_tail    <= 1'b0;
    end else if (step != STEP_INPLACE) begin
      inplace_stage   <= '0;
      inplace_pair    <= '0;
      inplace_phase   <= '0;
      inplace_started <= 1'b0;
      inplace_tail    <= 1'b0;
    end else begin
      inplace_phase <= inplace_phase + 2'd1;
      if (inplace_phase == 2'd3) begin
        inplace_started <= 1'b1;
        {inplace_tail, inplace_stage, inplace_pair} <= {inplace_tail, inplace_stage, inplace_pair} + 11'd1;
      end
    end
  end

  // Pair being written
  always_ff @(posedge transform_clk) begin
    if (inplace_phase == 2'd3) begin
      previous_low  <= inplace_low;
      previous_high <= inplace_high;
    end
  end

  // ----------------------------------------------------------------------
  // Mask power x^m mod the polynomial
  // ----------------------------------------------------------------------

  logic       power_start;
  logic [8:0] power_exponent_next;
  logic [7:0] power_poly_next;
  logic [8:0] power_exponent;
  logic [7:0] power_poly;
  logic [8:0] power_value;
  logic [8:0] power_squared;
  logic [3:0] power_bit;
  logic       power_busy;

  // Square and multiply, exponent bits from the top
  assign power_squared = mask_square(power_value, power_poly);

  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      power_busy <= 1'b0;
      power_bit  <= '0;
    end else if (power_start) begin
      power_busy <= 1'b1;
      power_bit  <= 4'd8;
    end else if (power_busy) begin
      power_busy <= power_bit != 4'd0;
      power_bit  <= power_bit - 4'd1;
    end
  end

  always_ff @(posedge transform_clk) begin
    if (power_start) begin
      power_value    <= 9'h001;
      power_exponent <= power_exponent_next;
      power_poly     <= power_poly_next;
    end else if (power_busy) begin
      power_value <= power_exponent[power_bit] ? mask_step(power_squared, power_poly) : power_squared;
    end
  end

  // ----------------------------------------------------------------------
  // Readout
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic       tap;
    logic       final_entry;
    logic [1:0] kind;
    logic [8:0] lag;
    logic       in_window;
    logic       last;
    logic       capture_index0;
    logic       upper;
    logic       fit_capture;
    logic [3:0] fit_index;
  } readout_entry_t;

  logic [8:0]     readout_mask;
  logic [8:0]     readout_lag;
  logic [8:0]     readout_count;
  logic [8:0]     readout_length;
  logic [1:0]     readout_kind;
  logic [4:0]     reread_offset;
  logic [4:0]     fit_offset;
  logic [4:0]     window_low;
  logic [5:0]     window_high;
  logic [8:0]     cursor_start;
  logic           readout_final;
  readout_entry_t readout_entry;
  readout_entry_t readout_delay [READOUT_DEPTH:1];
  logic           readout_live [READOUT_DEPTH:1];
  // Each tap of the delay line uses only some fields
  /* verilator lint_off UNUSEDSIGNAL */
  readout_entry_t readout_difference;
  readout_entry_t readout_capture;
  readout_entry_t readout_output;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           readout_busy;

  // Windows of the re-read
  assign reread_offset = readout_count[4:0];
  assign fit_offset    = reread_offset - (5'd15 - 5'(rec_victim_pre));
  assign window_low    = 5'd15 - 5'(rec_isi_pre);
  assign window_high   = 6'd15 + 6'(rec_isi_post);
  assign cursor_start  = (cursor_lag >= 9'd15) ? cursor_lag - 9'd15 : cursor_lag + 9'd496;
  assign readout_final = readout_count == readout_length - 9'd1;

  // Entry of the slot
  always_comb begin
    readout_entry = '0;
    if (step == STEP_INDEX0) begin
      readout_entry.capture_index0 = 1'b1;
      readout_entry.final_entry    = (readout_length == 9'd0);
    end else if (step == STEP_READOUT) begin
      readout_entry.tap         = 1'b1;
      readout_entry.kind        = readout_kind;
      readout_entry.lag         = readout_lag;
      readout_entry.upper       = readout_mask[0];
      readout_entry.last        = readout_final;
      readout_entry.final_entry = readout_final & (readout_kind != KIND_MAIN);
      if (readout_kind == KIND_REREAD) begin
        readout_entry.in_window   = (reread_offset >= window_low) & ({1'b0, reread_offset} <= window_high);
        readout_entry.fit_capture = ({1'b0, fit_offset} < 6'(rec_victim_length))
                                  & (reread_offset >= 5'd15 - 5'(rec_victim_pre));
        readout_entry.fit_index   = fit_offset[3:0];
      end else begin
        readout_entry.in_window = readout_kind == KIND_AGGRESSOR;
      end
    end
  end

  // Delay line to the lane outputs. Only the live bit of each entry is
  // reset, and every flag of an entry is taken with it.
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      for (int stage = 1; stage <= READOUT_DEPTH; stage++) begin
        readout_live[stage] <= 1'b0;
      end
    end else begin
      readout_live[1] <= readout_entry.tap | readout_entry.capture_index0;
      for (int stage = 2; stage <= READOUT_DEPTH; stage++) begin
        readout_live[stage] <= readout_live[stage-1];
      end
    end
  end

  always_ff @(posedge transform_clk) begin
    readout_delay[1] <= readout_entry;
    for (int stage = 2; stage <= READOUT_DEPTH; stage++) begin
      readout_delay[stage] <= readout_delay[stage-1];
    end
  end

  assign readout_difference = readout_delay[3];
  assign readout_capture    = readout_delay[4];
  assign readout_output     = readout_delay[READOUT_DEPTH];

  always_comb begin
    readout_busy = 1'b0;
    for (int stage = 1; stage <= READOUT_DEPTH; stage++) begin
      readout_busy = readout_busy | readout_live[stage];
    end
  end

  // Victim bits of the span, d(-k_j) = bit 0 of u[k_j]
  always_ff @(posedge transform_clk) begin
    if ((step == STEP_READOUT) && (readout_kind == KIND_REREAD)
        && (reread_offset >= 5'd15 - 5'(rec_victim_pre)) && (fit_offset < 5'd16)) begin
      victim_seed[fit_offset[3:0]] <= readout_mask[0];
    end
  end

  // ----------------------------------------------------------------------
  // Step sequence
  // ----------------------------------------------------------------------

  always_comb begin
    step_next           = step;
    setup_first         = 1'b0;
    power_start         = 1'b0;
    power_exponent_next = aggressor_start;
    power_poly_next     = aggressor_poly[7:0];
    case (step)
      STEP_IDLE: begin
        if ((record_state == RECORD_TRANSFORM) && rec_reciprocal_valid) begin
          step_next = STEP_SETUP;
        end
      end
      STEP_SETUP: begin
        step_next   = STEP_FIRST;
        setup_first = 1'b1;
      end
      STEP_FIRST: begin
        if (first_done) begin
          step_next = STEP_FIRST_TAIL;
        end
      end
      STEP_FIRST_TAIL: begin
        if (tail_count == 4'd1) begin
          step_next   = STEP_INPLACE;
          power_start = transform_index != 2'd0;
        end
      end
      STEP_INPLACE: begin
        if (inplace_tail && (inplace_phase == 2'd3)) begin
          step_next = STEP_INDEX0;
        end
      end
      STEP_INDEX0: begin
        if (readout_length == 9'd0) begin
          step_next = STEP_READOUT_TAIL;
        end else begin
          step_next = STEP_READOUT;
        end
      end
      STEP_READOUT: begin
        if (readout_final) begin
          step_next = STEP_READOUT_TAIL;
        end
      end
      STEP_READOUT_TAIL: begin
        if (!readout_busy) begin
          if (readout_kind == KIND_MAIN) begin
            step_next = STEP_CURSOR;
          end else begin
            step_next = STEP_NEXT;
          end
        end
      end
      STEP_CURSOR: begin
        if (cursor_valid) begin
          step_next           = STEP_POWER;
          power_start         = 1'b1;
          power_exponent_next = cursor_start;
          power_poly_next     = rec_victim_poly[7:0];
        end
      end
      STEP_POWER: begin
        if (!power_busy) begin
          step_next = STEP_READOUT;
        end
      end
      STEP_NEXT: begin
        if (transform_index == rec_aggressors) begin
          step_next = STEP_SUMMARY;
        end else begin
          step_next = STEP_SETUP;
        end
      end
      STEP_SUMMARY: begin
        step_next = STEP_FINISHED;
      end
      STEP_FINISHED: begin
        if (record_state != RECORD_TRANSFORM) begin
          step_next = STEP_IDLE;
        end
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  // Step register and transform index
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      step            <= STEP_IDLE;
      transform_index <= '0;
      tail_count      <= '0;
      summary_start   <= 1'b0;
    end else begin
      step          <= step_next;
      summary_start <= step == STEP_SUMMARY;
      if (step == STEP_IDLE) begin
        transform_index <= '0;
      end else if ((step == STEP_NEXT) && (step_next == STEP_SETUP)) begin
        transform_index <= transform_index + 2'd1;
      end
      if (step_next == STEP_FIRST_TAIL && step != STEP_FIRST_TAIL) begin
        tail_count <= 4'(FIRST_TAIL);
      end else if (tail_count != 4'd0) begin
        tail_count <= tail_count - 4'd1;
      end
    end
  end

  assign transforms_finished = step == STEP_FINISHED;

  // Readout setup and stepping
  always_ff @(posedge transform_clk) begin
    if (step == STEP_INPLACE) begin
      readout_count <= '0;
      if (transform_index == 2'd0) begin
        readout_mask   <= 9'h001;
        readout_lag    <= '0;
        readout_length <= 9'(POSITIONS);
        readout_kind   <= KIND_MAIN;
      end else begin
        readout_mask   <= power_value;
        readout_lag    <= aggressor_start;
        readout_length <= 9'(aggressor_length);
        readout_kind   <= KIND_AGGRESSOR;
      end
    end else if (step == STEP_POWER) begin
      readout_count  <= '0;
      readout_mask   <= power_value;
      readout_lag    <= power_exponent;
      readout_length <= 9'(REREAD_LAGS);
      readout_kind   <= KIND_REREAD;
    end else if (step == STEP_READOUT) begin
      readout_count <= readout_count + 9'd1;
      readout_mask  <= mask_step(readout_mask, transform_poly[7:0]);
      readout_lag   <= (readout_lag == 9'(LAST_POSITION)) ? 9'd0 : readout_lag + 9'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Broadcast command
  // ----------------------------------------------------------------------

  transform_command_t transform_next;
  transform_command_t bcast_transform;
  logic               fit_active;

  assign fit_active = transform_index != 2'd0;

  // Command of the slot

  always_comb begin
    transform_next = '0;

    // First stage: F read, victim bits one slot later, values three slots
    // later and the P access four slots later
    if ((decision.kind == DECISION_FIRST) || (decision.kind == DECISION_SECOND)) begin
      transform_next.fold_read    = ~decision.upper & ~decision.last;
      transform_next.fold_address = first_position[8:1];
    end
    transform_next.victim_bits    = window_delay;
    transform_next.position_upper = decision_values.upper;
    transform_next.position_last  = decision_values.last;
    transform_next.fit_enable     = fit_active;
    case (decision_kind[4])
      DECISION_FIRST: begin
        transform_next.sum_access   = 1'b1;
        transform_next.sum_write    = 1'b1;
        transform_next.write_source = WRITE_FIRST;
        transform_next.energy_valid = ~fit_active;
        transform_next.energy_clear = ~fit_active & decision_access.first;
      end
      DECISION_SECOND: begin
        transform_next.sum_access   = 1'b1;
        transform_next.energy_valid = ~fit_active;
        transform_next.energy_clear = ~fit_active & decision_access.first;
      end
      DECISION_MERGE: begin
        transform_next.sum_access   = 1'b1;
        transform_next.sum_write    = 1'b1;
        transform_next.write_source = WRITE_MERGE;
      end
      default: begin
      end
    endcase
    if (decision_kind[4] != DECISION_NONE) begin
      transform_next.sum_address  = decision_access.index[8:1];
      transform_next.negate_upper = decision_access.index[0];
    end

    // In-place stages, R R W W
    if (step == STEP_INPLACE) begin
      case (inplace_phase)
        2'd0: begin
          transform_next.sum_access  = ~inplace_tail;
          transform_next.sum_address = inplace_low;
          transform_next.capture_b   = inplace_started;
        end
        2'd1: begin
          transform_next.sum_access  = ~inplace_tail;
          transform_next.sum_address = inplace_high;
        end
        2'd2: begin
          transform_next.sum_access   = inplace_started;
          transform_next.sum_write    = 1'b1;
          transform_next.sum_address  = previous_low;
          transform_next.write_source = WRITE_SUM;
        end
        default: begin
          transform_next.sum_access   = inplace_started;
          transform_next.sum_write    = 1'b1;
          transform_next.sum_address  = previous_high;
          transform_next.write_source = WRITE_DIFFERENCE;
          transform_next.capture_a    = ~inplace_tail;
        end
      endcase
    end

    // Readout: P read, difference three slots later, capture four
    if (step == STEP_INDEX0) begin
      transform_next.sum_access  = 1'b1;
      transform_next.sum_address = '0;
    end
    if (step == STEP_READOUT) begin
      transform_next.sum_access  = 1'b1;
      transform_next.sum_address = readout_mask[8:1];
      transform_next.fit_clear   = (readout_kind == KIND_REREAD) && (readout_count == 9'd0);
    end
    transform_next.capture_index0 = readout_live[3] & readout_difference.capture_index0;
    transform_next.readout_upper  = readout_difference.upper;
    transform_next.fit_capture    = readout_live[4] & readout_capture.fit_capture;
    transform_next.fit_index      = readout_capture.fit_index;
  end

  // Command register
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      bcast_transform <= '0;
    end else begin
      bcast_transform <= transform_next;
    end
  end

  assign lane_command.fold           = bcast_fold;
  assign lane_command.transform      = bcast_transform;
  assign lane_command.drain          = bcast_drain;
  assign lane_command.transform_mode = bcast_transform_mode;

  // ----------------------------------------------------------------------
  // Tap outputs
  // ----------------------------------------------------------------------

  logic tap_final;

  assign tap_final = readout_live[READOUT_DEPTH] & readout_output.final_entry;

  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      tap_valid     <= 1'b0;
      tap_kind      <= '0;
      tap_lag       <= '0;
      tap_in_window <= 1'b0;
      tap_last      <= 1'b0;
    end else if (readout_live[READOUT_DEPTH]) begin
      tap_valid     <= readout_output.tap;
      tap_kind      <= readout_output.kind;
      tap_lag       <= readout_output.lag;
      tap_in_window <= readout_output.in_window;
      tap_last      <= readout_output.last;
    end else begin
      tap_valid     <= 1'b0;
      tap_kind      <= '0;
      tap_lag       <= '0;
      tap_in_window <= 1'b0;
      tap_last      <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Transform cycle count
  // ----------------------------------------------------------------------

  // Counted from the first cycle of the first stage to the cycle in which
  // the last tap reaches the lane outputs, frozen cycles included.
  logic        count_active;
  logic        count_active_previous;
  logic [15:0] transform_count;
  logic [15:0] transform_total;

  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      count_active <= 1'b0;
    end else if (setup_first) begin
      count_active <= 1'b1;
    end else if (tap_final) begin
      count_active <= 1'b0;
    end
  end

  assign transform_total = transform_count + 16'(transform_count != 16'hFFFF);

  // The count starts at 2, so that it includes the cycle in which the last
  // tap appears, which follows the clearing edge.

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      count_active_previous <= 1'b0;
      transform_count       <= '0;
      transform_cycles      <= '0;
    end else begin
      count_active_previous <= count_active;
      if (count_active && !count_active_previous) begin
        transform_count <= 16'd2;
      end else if (count_active) begin
        transform_count <= transform_total;
      end
      if (record_accept) begin
        transform_cycles <= '0;
      end else if (!count_active && count_active_previous && (transform_count > transform_cycles)) begin
        transform_cycles <= transform_count;
      end
    end
  end

endmodule
