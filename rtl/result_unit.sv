// ----------------------------------------------------------------------
// result_unit.sv
// Cursor, energies, result beats and east port
// ----------------------------------------------------------------------

module result_unit #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_sync,
  input  logic                  scan_en,

  // Engine taps
  input  logic                  tap_valid,
  input  logic [1:0]            tap_kind,
  input  logic [8:0]            tap_lag,
  input  logic                  tap_in_window,
  input  logic                  tap_last,
  input  logic                  summary_start,
  input  logic [LANES*20-1:0]   lane_tap,
  input  logic [LANES*29-1:0]   lane_square,
  input  logic [LANES*36-1:0]   lane_sample_energy,
  input  logic [LANES*44-1:0]   lane_fold_energy,

  // Record fields
  input  logic [8:0]            rec_periods,
  input  logic [1:0]            rec_first_phase,

  // Read-back queue
  input  logic [2:0]            readback_count,
  input  logic [39:0]           readback_head,
  input  logic [39:0]           readback_next,
  output logic                  readback_pop,

  // Engine control
  output logic                  ready_freeze,
  output logic                  cursor_valid,
  output logic [8:0]            cursor_lag,
  output logic                  record_done,

  // East port
  input  logic                  res_ready,
  output logic                  res_valid,
  output logic [95:0]           res_data
);

  localparam int SLOTS = 4;

  localparam logic [1:0] TAP_MAIN      = 2'd0;
  localparam logic [1:0] TAP_REREAD    = 2'd1;
  localparam logic [1:0] TAP_AGGRESSOR = 2'd2;

  localparam logic [3:0] KIND_TAP       = 4'd1;
  localparam logic [3:0] KIND_CURSOR    = 4'd2;
  localparam logic [3:0] KIND_ISI       = 4'd3;
  localparam logic [3:0] KIND_CROSSTALK = 4'd4;
  localparam logic [3:0] KIND_RESIDUAL  = 4'd5;
  localparam logic [3:0] KIND_READBACK  = 4'd8;

  // ----------------------------------------------------------------------
  // Reset and clock gates
  // ----------------------------------------------------------------------

  logic rst_unit;
  logic result_enable;
  logic capture_clk;
  logic energy_clk;
  logic beat_clk;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  assign result_enable = ~ready_freeze | rst_unit;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // ----------------------------------------------------------------------
  // Tap capture
  // ----------------------------------------------------------------------

  // The tap kind is decoded into flags here, so that the wide
  // accumulators below see registered selects.
  logic                   capture_main;
  logic                   capture_first;
  logic                   capture_window;
  logic                   capture_aggressor;
  logic                   capture_summary;
  logic [8:0]             capture_lag;
  logic                   capture_last;
  logic [SLOTS-1:0][19:0] capture_tap;
  logic [SLOTS-1:0][28:0] capture_square;

  always_ff @(posedge capture_clk) begin
    if (rst_unit) begin
      capture_main      <= 1'b0;
      capture_first     <= 1'b0;
      capture_window    <= 1'b0;
      capture_aggressor <= 1'b0;
      capture_summary   <= 1'b0;
    end else begin
      capture_main      <= tap_valid & (tap_kind == TAP_MAIN);
      capture_first     <= tap_valid & (tap_kind == TAP_MAIN) & (tap_lag == '0);
      capture_window    <= tap_valid & (tap_kind == TAP_REREAD) & tap_in_window;
      capture_aggressor <= tap_valid & (tap_kind == TAP_AGGRESSOR);
      capture_summary   <= summary_start;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_lag  <= tap_lag;
    capture_last <= tap_last;
  end

  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_capture
    if (lane < LANES) begin : g_present
      logic [19:0] tap;
      logic [28:0] square;

      always_ff @(posedge capture_clk) begin
        tap    <= lane_tap[lane*20 +: 20];
        square <= lane_square[lane*29 +: 29];
      end

      assign capture_tap[lane]    = tap;
      assign capture_square[lane] = square;
    end else begin : g_absent
      assign capture_tap[lane]    = '0;
      assign capture_square[lane] = '0;
    end
  end

  // ----------------------------------------------------------------------
  // Cursor search
  // ----------------------------------------------------------------------

  // Magnitudes
  logic                   magnitude_valid;
  logic                   magnitude_first;
  logic                   magnitude_last;
  logic [8:0]             magnitude_lag;
  logic [SLOTS-1:0][19:0] tap_magnitude;
  logic [SLOTS-1:0]       tap_negative;

  always_ff @(posedge capture_clk) begin
    if (rst_unit) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= capture_main;
    end
  end

  always_ff @(posedge capture_clk) begin
    magnitude_first <= capture_first;
    magnitude_last  <= capture_last;
    magnitude_lag   <= capture_lag;
  end

  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_magnitude
    logic [19:0] negated;
    logic [19:0] magnitude;
    logic        negative;

    assign negated = ~capture_tap[lane] + 20'd1;

    always_ff @(posedge capture_clk) begin
      negative  <= capture_tap[lane][19];
      magnitude <= capture_tap[lane][19] ? negated : capture_tap[lane];
    end

    assign tap_negative[lane]  = negative;
    assign tap_magnitude[lane] = magnitude;
  end

  // Lane pairs, a tie keeping the lower lane
  logic             pair_valid;
  logic             pair_first;
  logic             pair_last;
  logic [8:0]       pair_lag;
  logic [1:0][19:0] pair_magnitude;
  logic [1:0]       pair_negative;
  logic [1:0]       pair_upper;

  always_ff @(posedge capture_clk) begin
    if (rst_unit) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    pair_first <= magnitude_first;
    pair_last  <= magnitude_last;
    pair_lag   <= magnitude_lag;
    for (int pair = 0; pair < 2; pair++) begin
      if (tap_magnitude[2*pair+1] > tap_magnitude[2*pair]) begin
        pair_magnitude[pair] <= tap_magnitude[2*pair+1];
        pair_negative[pair]  <= tap_negative[2*pair+1];
        pair_upper[pair]     <= 1'b1;
      end else begin
        pair_magnitude[pair] <= tap_magnitude[2*pair];
        pair_negative[pair]  <= tap_negative[2*pair];
        pair_upper[pair]     <= 1'b0;
      end
    end
  end

  // Best lane of the beat
  logic        beat_best_valid;
  logic        beat_best_first;
  logic        beat_best_last;
  logic [8:0]  beat_best_lag;
  logic [19:0] beat_best_magnitude;
  logic        beat_best_negative;
  logic [1:0]  beat_best_lane;

  always_ff @(posedge capture_clk) begin
    if (rst_unit) begin
      beat_best_valid <= 1'b0;
    end else begin
      beat_best_valid <= pair_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    beat_best_first <= pair_first;
    beat_best_last  <= pair_last;
    beat_best_lag   <= pair_lag;
    if (pair_magnitude[1] > pair_magnitude[0]) begin
      beat_best_magnitude <= pair_magnitude[1];
      beat_best_negative  <= pair_negative[1];
      beat_best_lane      <= {1'b1, pair_upper[1]};
    end else begin
      beat_best_magnitude <= pair_magnitude[0];
      beat_best_negative  <= pair_negative[0];
      beat_best_lane      <= {1'b0, pair_upper[0]};
    end
  end

  // Running cursor. Lags arrive in order, so a tie keeps the lower lag.
  logic [19:0] cursor_magnitude;
  logic        cursor_negative;
  logic [1:0]  cursor_lane;

  always_ff @(posedge capture_clk) begin
    if (beat_best_valid && (beat_best_first || beat_best_magnitude > cursor_magnitude)) begin
      cursor_magnitude <= beat_best_magnitude;
      cursor_negative  <= beat_best_negative;
      cursor_lane      <= beat_best_lane;
      cursor_lag       <= beat_best_lag;
    end
  end

  // The flag is on the free-running clock, because record_done can
  // arrive in a frozen cycle.
  always_ff @(posedge clk) begin
    if (rst_unit || record_done) begin
      cursor_valid <= 1'b0;
    end else if (~ready_freeze && beat_best_valid && beat_best_last) begin
      cursor_valid <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Energy accumulators
  // ----------------------------------------------------------------------

  // Each sum is split into two 24-bit halves. The high half takes the
  // upper addend bits and the low half's carry one cycle later, so no
  // carry chain is longer than 24 bits, and the sum is settled one
  // advance after its last add. Saturation at 2^48 - 1 is a sticky
  // overflow flag.
  localparam int ENERGIES       = SLOTS + 2;
  localparam int WINDOW_ENERGY  = SLOTS;
  localparam int CROSSTALK_SUMS = SLOTS + 1;

  logic [ENERGIES-1:0][47:0] energy_value;
  logic [30:0]               crosstalk_lanes;
  logic                      crosstalk_lanes_valid;

  for (genvar index = 0; index < ENERGIES; index++) begin : g_energy
    if (index < LANES || index >= SLOTS) begin : g_present
      logic [30:0] addend;
      logic        add;
      logic [23:0] low;
      logic [23:0] high;
      logic [6:0]  upper_pending;
      logic        carry_pending;
      logic        overflow;
      logic [23:0] low_sum;
      logic        low_carry;
      logic [23:0] high_sum;
      logic        high_carry;

      // Main readout squares of every lane, since the cursor lane is
      // known only after the last main tap. The re-read window and the
      // aggressor taps follow the first main tap by thousands of cycles,
      // so the clear never meets an add in flight.
      if (index < SLOTS) begin : g_main
        assign addend = {2'd0, capture_square[index]};
        assign add    = capture_main;
      end else if (index == WINDOW_ENERGY) begin : g_window
        assign addend = {2'd0, capture_square[cursor_lane]};
        assign add    = capture_window;
      end else begin : g_crosstalk
        assign addend = crosstalk_lanes;
        assign add    = crosstalk_lanes_valid;
      end

      prefix_adder #(.WIDTH(24)) u_low_adder (
        .a         (low),
        .b         (addend[23:0]),
        .carry_in  (1'b0),
        .sum       (low_sum),
        .carry_out (low_carry)
      );

      prefix_adder #(.WIDTH(24)) u_high_adder (
        .a         (high),
        .b         ({17'd0, upper_pending}),
        .carry_in  (carry_pending),
        .sum       (high_sum),
        .carry_out (high_carry)
      );

      always_ff @(posedge energy_clk) begin
        if (capture_first) begin
          low           <= add ? addend[23:0] : '0;
          high          <= '0;
          carry_pending <= 1'b0;
          overflow      <= 1'b0;
        end else begin
          if (add) begin
            low <= low_sum;
          end
          high          <= high_sum;
          carry_pending <= add & low_carry;
          overflow      <= overflow | high_carry;
        end
        upper_pending <= add ? addend[30:24] : '0;
      end

      assign energy_value[index] = {high, low} | {48{overflow}};
    end else begin : g_absent
      assign energy_value[index] = '0;
    end
  end

  // ----------------------------------------------------------------------
  // ISI energy
  // ----------------------------------------------------------------------

  // The difference takes two cycles, low half first, and is limited at
  // zero where it is read.
  logic [23:0] isi_low_difference;
  logic        isi_low_carry;
  logic [23:0] isi_high_minuend;
  logic [23:0] isi_high_subtrahend;
  logic [23:0] isi_low_sum;
  logic        isi_low_no_borrow;
  logic [23:0] isi_high_sum;
  logic        isi_no_borrow;
  logic [47:0] isi_difference;
  logic        isi_positive;
  logic [47:0] isi_energy;
  logic [47:0] cursor_main_energy;
  logic [47:0] window_energy;

  assign cursor_main_energy = energy_value[cursor_lane];
  assign window_energy      = energy_value[WINDOW_ENERGY];

  prefix_adder #(.WIDTH(24)) u_isi_low_subtractor (
    .a         (cursor_main_energy[23:0]),
    .b         (~window_energy[23:0]),
    .carry_in  (1'b1),
    .sum       (isi_low_sum),
    .carry_out (isi_low_no_borrow)
  );

  always_ff @(posedge energy_clk) begin
    isi_low_difference  <= isi_low_sum;
    isi_low_carry       <= isi_low_no_borrow;
    isi_high_minuend    <= cursor_main_energy[47:24];
    isi_high_subtrahend <= window_energy[47:24];
  end

  prefix_adder #(.WIDTH(24)) u_isi_high_subtractor (
    .a         (isi_high_minuend),
    .b         (~isi_high_subtrahend),
    .carry_in  (isi_low_carry),
    .sum       (isi_high_sum),
    .carry_out (isi_no_borrow)
  );

  always_ff @(posedge energy_clk) begin
    isi_difference <= {isi_high_sum, isi_low_difference};
    isi_positive   <= isi_no_borrow;
  end

  assign isi_energy = isi_difference & {48{isi_positive}};

  // ----------------------------------------------------------------------
  // Crosstalk energy
  // ----------------------------------------------------------------------

  logic             crosstalk_pair_valid;
  logic [1:0][29:0] crosstalk_pair;
  logic [29:0]      crosstalk_lanes_sum;
  logic             crosstalk_lanes_carry;
  logic [47:0]      crosstalk_energy;

  for (genvar pair = 0; pair < 2; pair++) begin : g_crosstalk_pair
    logic [29:0] pair_sum;
    logic [29:0] pair_total;

    prefix_adder #(.WIDTH(29)) u_pair_adder (
      .a         (capture_square[2*pair]),
      .b         (capture_square[2*pair+1]),
      .carry_in  (1'b0),
      .sum       (pair_sum[28:0]),
      .carry_out (pair_sum[29])
    );

    always_ff @(posedge energy_clk) begin
      pair_total <= pair_sum;
    end

    assign crosstalk_pair[pair] = pair_total;
  end

  prefix_adder #(.WIDTH(30)) u_crosstalk_lanes_adder (
    .a         (crosstalk_pair[0]),
    .b         (crosstalk_pair[1]),
    .carry_in  (1'b0),
    .sum       (crosstalk_lanes_sum),
    .carry_out (crosstalk_lanes_carry)
  );

  always_ff @(posedge energy_clk) begin
    if (rst_unit) begin
      crosstalk_pair_valid  <= 1'b0;
      crosstalk_lanes_valid <= 1'b0;
    end else begin
      crosstalk_pair_valid  <= capture_aggressor;
      crosstalk_lanes_valid <= crosstalk_pair_valid;
    end
  end

  always_ff @(posedge energy_clk) begin
    crosstalk_lanes <= {crosstalk_lanes_carry, crosstalk_lanes_sum};
  end

  assign crosstalk_energy = energy_value[CROSSTALK_SUMS];

  // ----------------------------------------------------------------------
  // Residual energy
  // ----------------------------------------------------------------------

  // Y and Q are summed over the lanes on one 24-bit adder, low half
  // first. Each half of a lane value is registered before it is added,
  // because the lane outputs come from across the macro field. The
  // divider forms round_half_even(1024 Y / N) while Q is summed, and the
  // adder's last use is 1024 Q less that quotient, written over Y. Y is
  // below 2^46 and 1024 Q below 2^48, so neither sum can reach the
  // saturation value.
  localparam logic [2:0] RESIDUAL_IDLE   = 3'd0;
  localparam logic [2:0] RESIDUAL_FOLD   = 3'd1;
  localparam logic [2:0] RESIDUAL_DIVIDE = 3'd2;
  localparam logic [2:0] RESIDUAL_ROUND  = 3'd3;
  localparam logic [2:0] RESIDUAL_FINAL  = 3'd4;
  localparam logic [2:0] RESIDUAL_DONE   = 3'd5;

  localparam int                   LANE_BITS    = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [LANE_BITS-1:0] LAST_LANE    = LANE_BITS'(LANES - 1);
  localparam logic [5:0]           DIVIDE_STEPS = 6'd48;

  logic [2:0]           residual_state;
  logic [LANE_BITS-1:0] residual_lane;
  logic                 residual_upper;
  logic                 operand_loaded;
  logic                 sample_pending;
  logic [5:0]           divide_step;
  logic [23:0]          residual_operand;
  logic [47:0]          fold_sum;
  logic [47:0]          sample_sum;
  logic                 residual_positive;
  logic [47:0]          residual_energy;
  logic [47:0]          quotient;
  logic [9:0]           remainder;
  logic                 round_up;
  logic                 half_carry;
  logic                 residual_clear;

  // Lane operand
  logic        summing_fold;
  logic        summing_sample;
  logic        summing;
  logic        residual_final;
  logic        residual_add;
  logic [47:0] lane_operand;

  assign summing_fold   = residual_state == RESIDUAL_FOLD;
  assign summing_sample = (residual_state == RESIDUAL_DIVIDE) & sample_pending;
  assign summing        = summing_fold | summing_sample;
  assign residual_final = residual_state == RESIDUAL_FINAL;
  assign residual_add   = residual_final | (summing & operand_loaded);

  always_comb begin
    if (summing_fold) begin
      lane_operand = {4'd0, lane_fold_energy[residual_lane*44 +: 44]};
    end else begin
      lane_operand = {12'd0, lane_sample_energy[residual_lane*36 +: 36]};
    end
  end

  always_ff @(posedge energy_clk) begin
    if (summing && !operand_loaded) begin
      residual_operand <= residual_upper ? lane_operand[47:24] : lane_operand[23:0];
    end
  end

  // Shared adder
  logic [47:0] residual_a;
  logic [23:0] residual_b;
  logic        residual_carry_in;
  logic [23:0] residual_sum;
  logic        residual_carry;

  always_comb begin
    if (summing_fold) begin
      residual_a = (residual_lane == '0) ? '0 : fold_sum;
    end else if (residual_final) begin
      residual_a = {sample_sum[37:0], 10'd0};
    end else begin
      residual_a = (residual_lane == '0) ? '0 : sample_sum;
    end
    if (!residual_final) begin
      residual_b = residual_operand;
    end else if (residual_upper) begin
      residual_b = ~quotient[47:24];
    end else begin
      residual_b = ~quotient[23:0];
    end
    if (residual_upper) begin
      residual_carry_in = half_carry;
    end else begin
      residual_carry_in = residual_final & ~round_up;
    end
  end

  prefix_adder #(.WIDTH(24)) u_residual_adder (
    .a         (residual_upper ? residual_a[47:24] : residual_a[23:0]),
    .b         (residual_b),
    .carry_in  (residual_carry_in),
    .sum       (residual_sum),
    .carry_out (residual_carry)
  );

  // Sequence
  always_ff @(posedge energy_clk) begin
    if (rst_unit) begin
      residual_state <= RESIDUAL_IDLE;
      residual_lane  <= '0;
      residual_upper <= 1'b0;
      operand_loaded <= 1'b0;
      sample_pending <= 1'b0;
      divide_step    <= '0;
    end else begin
      if (summing) begin
        operand_loaded <= ~operand_loaded;
      end
      if (residual_add) begin
        residual_upper <= ~residual_upper;
      end

      case (residual_state)
        RESIDUAL_IDLE: begin
          if (capture_summary) begin
            residual_state <= RESIDUAL_FOLD;
            residual_lane  <= '0;
          end
        end

        RESIDUAL_FOLD: begin
          if (residual_add && residual_upper) begin
            if (residual_lane == LAST_LANE) begin
              residual_state <= RESIDUAL_DIVIDE;
              residual_lane  <= '0;
              sample_pending <= 1'b1;
              divide_step    <= '0;
            end else begin
              residual_lane <= residual_lane + LANE_BITS'(1);
            end
          end
        end

        RESIDUAL_DIVIDE: begin
          divide_step <= divide_step + 6'd1;
          if (summing_sample && residual_add && residual_upper) begin
            if (residual_lane == LAST_LANE) begin
              sample_pending <= 1'b0;
            end else begin
              residual_lane <= residual_lane + LANE_BITS'(1);
            end
          end
          if (divide_step == DIVIDE_STEPS - 6'd1) begin
            residual_state <= RESIDUAL_ROUND;
          end
        end

        RESIDUAL_ROUND: begin
          residual_state <= RESIDUAL_FINAL;
        end

        RESIDUAL_FINAL: begin
          if (residual_upper) begin
            residual_state <= RESIDUAL_DONE;
          end
        end

        default: begin
          if (residual_clear) begin
            residual_state <= RESIDUAL_IDLE;
          end
        end
      endcase
    end
  end

  // Sums, half by half
  always_ff @(posedge energy_clk) begin
    if (residual_add) begin
      half_carry <= residual_carry;
    end
    if ((summing_fold && residual_add) || residual_final) begin
      if (residual_upper) begin
        fold_sum[47:24] <= residual_sum;
      end else begin
        fold_sum[23:0] <= residual_sum;
      end
    end
    if (summing_sample && residual_add) begin
      if (residual_upper) begin
        sample_sum[47:24] <= residual_sum;
      end else begin
        sample_sum[23:0] <= residual_sum;
      end
    end
    if (residual_final && residual_upper) begin
      residual_positive <= residual_carry;
    end
  end

  assign residual_energy = fold_sum & {48{residual_positive}};

  // Restoring divider of 1024 Y by N. 1024 Y / N is at most 1024 Q,
  // which is below 2^48, so the top ten bits of Y are already a valid
  // remainder and only 48 quotient bits are formed.
  logic [10:0] divide_trial;
  logic        divide_fits;

  // The difference is below N whenever the trial fits, so its top bit is
  // never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] divide_difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign divide_trial = {remainder, quotient[47]};

  prefix_adder #(.WIDTH(11)) u_divide_subtractor (
    .a         (divide_trial),
    .b         (~{2'b0, rec_periods}),
    .carry_in  (1'b1),
    .sum       (divide_difference),
    .carry_out (divide_fits)
  );

  always_ff @(posedge energy_clk) begin
    if (summing_fold && residual_add && residual_upper && residual_lane == LAST_LANE) begin
      remainder <= residual_sum[23:14];
      quotient  <= {residual_sum[13:0], fold_sum[23:0], 10'd0};
    end else if (residual_state == RESIDUAL_DIVIDE) begin
      remainder <= divide_fits ? divide_difference[9:0] : divide_trial[9:0];
      quotient  <= {quotient[46:0], divide_fits};
    end
  end

  // 1024 Y is a multiple of every power of two in N, so for N up to 256
  // the quotient never ends in exactly one half and half-even rounding
  // reduces to rounding up when 2r > N.
  always_ff @(posedge energy_clk) begin
    if (residual_state == RESIDUAL_ROUND) begin
      round_up <= {remainder, 1'b0} > {2'b0, rec_periods};
    end
  end

  // ----------------------------------------------------------------------
  // Summary beats
  // ----------------------------------------------------------------------

  // The crosstalk sum settles four cycles after its last tap, which is
  // when the crosstalk beat is formed if summary_start came with that tap.
  localparam logic [2:0] SUMMARY_IDLE      = 3'd0;
  localparam logic [2:0] SUMMARY_SETTLE    = 3'd1;
  localparam logic [2:0] SUMMARY_CURSOR    = 3'd2;
  localparam logic [2:0] SUMMARY_ISI       = 3'd3;
  localparam logic [2:0] SUMMARY_CROSSTALK = 3'd4;
  localparam logic [2:0] SUMMARY_RESIDUAL  = 3'd5;

  logic [2:0] summary_state;
  logic       residual_ready;

  assign residual_ready = residual_state == RESIDUAL_DONE;
  assign residual_clear = (summary_state == SUMMARY_RESIDUAL) & residual_ready;

  always_ff @(posedge beat_clk) begin
    if (rst_unit) begin
      summary_state <= SUMMARY_IDLE;
    end else begin
      case (summary_state)
        SUMMARY_IDLE: begin
          if (capture_summary) begin
            summary_state <= SUMMARY_SETTLE;
          end
        end
        SUMMARY_SETTLE: begin
          summary_state <= SUMMARY_CURSOR;
        end
        SUMMARY_CURSOR: begin
          summary_state <= SUMMARY_ISI;
        end
        SUMMARY_ISI: begin
          summary_state <= SUMMARY_CROSSTALK;
        end
        SUMMARY_CROSSTALK: begin
          summary_state <= SUMMARY_RESIDUAL;
        end
        default: begin
          if (residual_ready) begin
            summary_state <= SUMMARY_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------------

  logic        beat_valid;
  logic [95:0] beat_data;
  logic        beat_next_valid;
  logic [95:0] beat_next_data;
  logic [19:0] cursor_tap;

  assign cursor_tap = cursor_negative ? 20'(-cursor_magnitude) : cursor_magnitude;

  always_comb begin
    beat_next_valid = 1'b1;
    beat_next_data  = '0;
    if (capture_main) begin
      beat_next_data[95:92] = KIND_TAP;
      beat_next_data[91:90] = rec_first_phase;
      beat_next_data[88:80] = capture_lag;
      beat_next_data[79:0]  = capture_tap;
    end else begin
      case (summary_state)
        SUMMARY_CURSOR: begin
          beat_next_data[95:92] = KIND_CURSOR;
          beat_next_data[91:90] = rec_first_phase;
          beat_next_data[88:80] = cursor_lag;
          beat_next_data[21:20] = cursor_lane;
          beat_next_data[19:0]  = cursor_tap;
        end
        SUMMARY_ISI: begin
          beat_next_data[95:92] = KIND_ISI;
          beat_next_data[47:0]  = isi_energy;
        end
        SUMMARY_CROSSTALK: begin
          beat_next_data[95:92] = KIND_CROSSTALK;
          beat_next_data[47:0]  = crosstalk_energy;
        end
        SUMMARY_RESIDUAL: begin
          beat_next_valid       = residual_ready;
          beat_next_data[95:92] = KIND_RESIDUAL;
          beat_next_data[47:0]  = residual_energy;
        end
        default: begin
          beat_next_valid = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge beat_clk) begin
    if (rst_unit) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_next_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_next_data;
  end

  // ----------------------------------------------------------------------
  // Skid register
  // ----------------------------------------------------------------------

  // The skid is empty whenever the path is not frozen, so its data can
  // copy the leaving beat on every gated edge. Only its valid flag sees
  // res_ready.
  logic        skid_valid;
  logic [95:0] skid_data;

  always_ff @(posedge beat_clk) begin
    skid_data <= beat_data;
  end

  // ----------------------------------------------------------------------
  // Output registers and ready freeze
  // ----------------------------------------------------------------------

  logic        output_load;
  logic [2:0]  readback_waiting;
  logic        readback_select;
  logic        readback_take;
  logic [39:0] readback_entry;
  logic        readback_more;

  // The queue applies a pop one cycle late, so the entry taken in the
  // previous cycle is skipped here.
  assign output_load      = res_ready | ~res_valid;
  assign readback_waiting = readback_count - 3'(readback_pop);
  assign readback_entry   = readback_pop ? readback_next : readback_head;
  assign readback_select  = ready_freeze & ~skid_valid & (readback_waiting != '0);
  assign readback_take    = readback_select & output_load;
  assign readback_more    = (readback_waiting > 3'd1) | ((readback_waiting == 3'd1) & ~readback_take);

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      res_valid <= 1'b0;
    end else if (output_load) begin
      res_valid <= skid_valid | readback_select | (~ready_freeze & beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        res_data <= skid_data;
      end else if (readback_select) begin
        res_data <= {KIND_READBACK, 52'd0, readback_entry};
      end else begin
        res_data <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~output_load;
    end else begin
      skid_valid <= ~ready_freeze & ~output_load & beat_valid;
    end
  end

  // Freeze for a stalled beat or a read-back still waiting
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      ready_freeze <= 1'b0;
      readback_pop <= 1'b0;
      record_done  <= 1'b0;
    end else begin
      ready_freeze <= (res_valid & ~res_ready) | readback_more;
      readback_pop <= readback_take;
      record_done  <= res_valid & res_ready & (res_data[95:92] == KIND_RESIDUAL);
    end
  end

  // Skid written only while empty
  assert property (@(posedge clk) disable iff (rst_unit)
                   !(skid_valid & ~ready_freeze & ~output_load & beat_valid))
    else $error("result_unit: skid register written while full");

endmodule
