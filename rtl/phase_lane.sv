// ----------------------------------------------------------------------
// phase_lane.sv
// Fold and transform datapath of one phase
// ----------------------------------------------------------------------

module phase_lane
  import cumbia_pre_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic          clk,
  input  logic          rst_sync,
  input  logic          scan_en,
  input  logic          ui_valid,
  input  logic [39:0]   ui_samples,
  input  lane_command_t lane_command,
  input  logic          ready_freeze,
  input  logic [1:0]    rec_first_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    rec_periods,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [36:0]   rec_reciprocal,
  output logic [19:0]   lane_tap,
  output logic [28:0]   lane_square,
  output logic [35:0]   lane_sample_energy,
  output logic [43:0]   lane_fold_energy
);

  localparam logic [1:0] LANE_OFFSET = 2'(LANE_INDEX);

  logic rst_unit;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------

  logic fold_advance;
  logic fold_clk;
  logic transform_clk;
  logic capture_a_clk;
  logic capture_b_clk;
  logic coefficient_clk;
  logic index0_clk;

  transform_command_t bcast_transform;

  // The fold moves on UIs, and on every cycle of the drain after the
  // record's last UI.
  assign fold_advance = ui_valid | lane_command.drain;

  clock_gate u_gate_fold (
    .clk         (clk),
    .enable      (fold_advance | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  clock_gate u_gate_transform (
    .clk         (clk),
    .enable      (~ready_freeze | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  clock_gate u_gate_capture_a (
    .clk         (clk),
    .enable      ((~ready_freeze & bcast_transform.capture_a) | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (capture_a_clk)
  );

  clock_gate u_gate_capture_b (
    .clk         (clk),
    .enable      ((~ready_freeze & bcast_transform.capture_b) | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (capture_b_clk)
  );

  clock_gate u_gate_coefficients (
    .clk         (clk),
    .enable      ((~ready_freeze & (bcast_transform.fit_capture | bcast_transform.fit_clear)) | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  clock_gate u_gate_index0 (
    .clk         (clk),
    .enable      ((~ready_freeze & bcast_transform.capture_index0) | rst_unit),
    .test_enable (scan_en),
    .gated_clk   (index0_clk)
  );

  // ----------------------------------------------------------------------
  // Fold pipeline
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic valid;
    logic first_period;
    logic upper;
    logic last_position;
    logic pair_first;
    logic pair_last;
  } fold_step_t;

  fold_command_t            bcast_fold;
  fold_step_t               fold_step;
  fold_step_t               fold_stage [3];
  logic [39:0]              sample_word;
  logic signed [9:0]        sample;
  logic signed [9:0]        sample_stage [3];
  logic [63:0]              work_word;
  logic [63:0]              pending_word;
  logic [FOLD_WIDTH-1:0]    last_value;
  logic [1:0]               lane_phase;

  fold_step_t               fold_slot;
  logic [63:0]              fold_read_data;
  logic [63:0]              fold_base;
  logic [FOLD_WIDTH-1:0]    fold_half;
  logic [FOLD_WIDTH-1:0]    fold_addend;
  logic [FOLD_WIDTH-1:0]    fold_sum;
  logic [31:0]              fold_sum_word;
  logic [63:0]              fold_word_next;

  assign lane_phase = rec_first_phase + LANE_OFFSET;

  assign fold_step = '{
    valid:         bcast_fold.valid,
    first_period:  bcast_fold.first_period,
    upper:         bcast_fold.upper,
    last_position: bcast_fold.last_position,
    pair_first:    bcast_fold.pair_first,
    pair_last:     bcast_fold.pair_last
  };

  always_ff @(posedge fold_clk) begin
    if (rst_unit) begin
      bcast_fold    <= '0;
      fold_stage[0] <= '0;
      fold_stage[1] <= '0;
      fold_stage[2] <= '0;
    end else begin
      bcast_fold    <= lane_command.fold;
      fold_stage[0] <= fold_step;
      fold_stage[1] <= fold_stage[0];
      fold_stage[2] <= fold_stage[1];
    end
  end

  // The phase is chosen one stage late, because the record fields of a
  // start UI are loaded in the cycle it is accepted.
  always_ff @(posedge fold_clk) begin
    sample_word     <= ui_samples;
    sample          <= sample_word[10*lane_phase +: 10];
    sample_stage[0] <= sample;
    sample_stage[1] <= sample_stage[0];
    sample_stage[2] <= sample_stage[1];
  end

  // Add one sample to its half word
  assign fold_slot        = fold_stage[2];
  assign fold_base      = fold_slot.pair_first ? fold_read_data : work_word;
  assign fold_half      = fold_slot.upper ? fold_base[32 +: FOLD_WIDTH] : fold_base[0 +: FOLD_WIDTH];
  assign fold_addend    = fold_slot.first_period  ? '0
                        : fold_slot.last_position ? last_value
                        : fold_half;
  assign fold_sum_word  = 32'(signed'(fold_sum));
  assign fold_word_next = fold_slot.upper ? {fold_sum_word, fold_base[31:0]}
                                        : {fold_base[63:32], fold_sum_word};

  prefix_adder #(.WIDTH(FOLD_WIDTH)) u_fold_adder (
    .a         (fold_addend),
    .b         (FOLD_WIDTH'(sample_stage[2])),
    .carry_in  (1'b0),
    .sum       (fold_sum),
    .carry_out ()
  );

  always_ff @(posedge fold_clk) begin
    if (fold_slot.valid && fold_slot.last_position) begin
      last_value <= fold_sum;
    end
    if (fold_slot.valid && !fold_slot.last_position) begin
      work_word <= fold_word_next;
    end
    if (fold_slot.valid && !fold_slot.last_position && fold_slot.pair_last) begin
      pending_word <= fold_word_next;
    end
  end

  // ----------------------------------------------------------------------
  // Squared-sample sum
  // ----------------------------------------------------------------------

  logic [9:0]  sample_magnitude;
  csa_rows_t   sample_rows;
  csa_rows_t   sample_reduced;
  logic [19:0] sample_partial_sum;
  logic [19:0] sample_partial_carry;
  logic [19:0] sample_square_next;
  logic [19:0] sample_square;
  logic [1:0]  sample_square_valid;
  logic [1:0]  sample_square_first;
  logic [35:0] sample_energy_sum;

  prefix_adder #(.WIDTH(10)) u_sample_magnitude (
    .a         (sample ^ {10{sample[9]}}),
    .b         (10'd0),
    .carry_in  (sample[9]),
    .sum       (sample_magnitude),
    .carry_out ()
  );

  always_comb begin
    sample_rows    = square_rows(32'(sample_magnitude), 10);
    sample_reduced = carry_save(sample_rows, 10);
  end

  always_ff @(posedge fold_clk) begin
    if (rst_unit) begin
      sample_square_valid <= '0;
      sample_square_first <= '0;
    end else begin
      sample_square_valid <= {sample_square_valid[0], bcast_fold.valid};
      sample_square_first <= {sample_square_first[0], bcast_fold.record_first};
    end
  end

  prefix_adder #(.WIDTH(20)) u_sample_square_adder (
    .a         (sample_partial_sum),
    .b         (sample_partial_carry),
    .carry_in  (1'b0),
    .sum       (sample_square_next),
    .carry_out ()
  );

  always_ff @(posedge fold_clk) begin
    sample_partial_sum   <= sample_reduced[0][19:0];
    sample_partial_carry <= sample_reduced[1][19:0];
    sample_square        <= sample_square_next;
  end

  prefix_adder #(.WIDTH(36)) u_sample_energy_adder (
    .a         (sample_square_first[1] ? 36'd0 : lane_sample_energy),
    .b         (36'(sample_square)),
    .carry_in  (1'b0),
    .sum       (sample_energy_sum),
    .carry_out ()
  );

  always_ff @(posedge fold_clk) begin
    if (sample_square_valid[1]) begin
      lane_sample_energy <= sample_energy_sum;
    end
  end

  // ----------------------------------------------------------------------
  // Fold memory F
  // ----------------------------------------------------------------------

  logic       fold_hold;
  logic       fold_access;
  logic       fold_write;
  logic [7:0] fold_address;

  assign fold_hold    = lane_command.transform_mode ? ready_freeze : ~fold_advance;
  assign fold_access  = lane_command.transform_mode ? bcast_transform.fold_read
                                                    : (bcast_fold.read | bcast_fold.write);
  assign fold_write   = ~lane_command.transform_mode & bcast_fold.write;
  assign fold_address = lane_command.transform_mode ? bcast_transform.fold_address
                                                    : bcast_fold.address;

  sram_256x64 u_fold_ram (
    .clk        (clk),
    .rst_unit   (rst_unit),
    .scan_en    (scan_en),
    .hold       (fold_hold),
    .access     (fold_access),
    .write      (fold_write),
    .address    (fold_address),
    .write_data (pending_word),
    .read_data  (fold_read_data)
  );

  // ----------------------------------------------------------------------
  // Broadcast command
  // ----------------------------------------------------------------------

  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      bcast_transform <= '0;
    end else begin
      bcast_transform <= lane_command.transform;
    end
  end

  // ----------------------------------------------------------------------
  // Victim fit
  // ----------------------------------------------------------------------

  logic [FIT_WIDTH-1:0]   fit_coefficient [FIT_TAPS];
  logic [VALUE_WIDTH-1:0] fit_coefficient_total;
  csa_rows_t              fit_rows;
  csa_rows_t              fit_reduced;
  logic [VALUE_WIDTH-1:0] fit_partial_sum;
  logic [VALUE_WIDTH-1:0] fit_partial_carry;
  logic [VALUE_WIDTH-1:0] fit_total;
  logic [VALUE_WIDTH-1:0] fit_value;

  // fit = 2 * (sum of the coefficients whose victim bit is set) - total
  always_comb begin
    for (int row = 0; row < CSA_ROWS; row++) begin
      fit_rows[row] = '0;
    end
    for (int tap = 0; tap < FIT_TAPS; tap++) begin
      if (bcast_transform.victim_bits[tap]) begin
        fit_rows[tap][VALUE_WIDTH-1:0] = VALUE_WIDTH'(signed'(fit_coefficient[tap])) << 1;
      end
    end
    fit_rows[FIT_TAPS][VALUE_WIDTH-1:0] = ~fit_coefficient_total;
    fit_rows[0][0]                      = 1'b1;
    fit_reduced = carry_save(fit_rows, FIT_TAPS + 1);
  end

  always_ff @(posedge transform_clk) begin
    fit_partial_sum   <= fit_reduced[0][VALUE_WIDTH-1:0];
    fit_partial_carry <= fit_reduced[1][VALUE_WIDTH-1:0];
    fit_value         <= fit_total;
  end

  prefix_adder #(.WIDTH(VALUE_WIDTH)) u_fit_adder (
    .a         (fit_partial_sum),
    .b         (fit_partial_carry),
    .carry_in  (1'b0),
    .sum       (fit_total),
    .carry_out ()
  );

  // ----------------------------------------------------------------------
  // First-stage values
  // ----------------------------------------------------------------------

  logic [VALUE_WIDTH-1:0] position_word;
  logic [VALUE_WIDTH-1:0] position_y;
  logic [VALUE_WIDTH-1:0] position_fit;
  logic [VALUE_WIDTH-1:0] position_value;
  logic [VALUE_WIDTH-1:0] value;
  logic [VALUE_WIDTH-1:0] value_history [3];

  assign position_word = bcast_transform.position_upper ? fold_read_data[32 +: VALUE_WIDTH]
                                                        : fold_read_data[0 +: VALUE_WIDTH];
  assign position_y    = bcast_transform.position_last ? VALUE_WIDTH'(signed'(last_value))
                                                       : position_word;
  assign position_fit  = bcast_transform.fit_enable ? fit_value : '0;

  prefix_adder #(.WIDTH(VALUE_WIDTH)) u_value_adder (
    .a         (position_y),
    .b         (~position_fit),
    .carry_in  (1'b1),
    .sum       (position_value),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    value            <= position_value;
    value_history[0] <= value;
    value_history[1] <= value_history[0];
    value_history[2] <= value_history[1];
  end

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------

  logic [63:0] sum_read_data;
  logic [63:0] a_word;
  logic [63:0] b_word;
  logic [63:0] operand_x;
  logic [63:0] operand_y;
  logic        subtract_lower;
  logic        subtract_upper;
  logic [31:0] butterfly_lower;
  logic [31:0] butterfly_upper;
  logic [31:0] merge_value;

  always_comb begin
    merge_value    = 32'(signed'(value));
    operand_x      = a_word;
    operand_y      = b_word;
    subtract_lower = 1'b0;
    subtract_upper = 1'b0;
    case (bcast_transform.write_source)
      WRITE_FIRST: begin
        operand_x      = '0;
        operand_y      = {merge_value, merge_value};
        subtract_upper = bcast_transform.negate_upper;
      end
      WRITE_MERGE: begin
        merge_value    = 32'(signed'(value_history[2]));
        operand_x      = sum_read_data;
        operand_y      = {merge_value, merge_value};
        subtract_upper = bcast_transform.negate_upper;
      end
      WRITE_SUM: begin
      end
      WRITE_DIFFERENCE: begin
        subtract_lower = 1'b1;
        subtract_upper = 1'b1;
      end
      default: begin
      end
    endcase
  end

  prefix_adder #(.WIDTH(32)) u_butterfly_lower (
    .a         (operand_x[31:0]),
    .b         (operand_y[31:0] ^ {32{subtract_lower}}),
    .carry_in  (subtract_lower),
    .sum       (butterfly_lower),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(32)) u_butterfly_upper (
    .a         (operand_x[63:32]),
    .b         (operand_y[63:32] ^ {32{subtract_upper}}),
    .carry_in  (subtract_upper),
    .sum       (butterfly_upper),
    .carry_out ()
  );

  always_ff @(posedge capture_a_clk) begin
    a_word <= sum_read_data;
  end

  always_ff @(posedge capture_b_clk) begin
    b_word <= sum_read_data;
  end

  // ----------------------------------------------------------------------
  // Partial-sum memory P
  // ----------------------------------------------------------------------

  sram_256x64 u_sum_ram (
    .clk        (clk),
    .rst_unit   (rst_unit),
    .scan_en    (scan_en),
    .hold       (ready_freeze),
    .access     (bcast_transform.sum_access),
    .write      (bcast_transform.sum_write),
    .address    (bcast_transform.sum_address),
    .write_data ({butterfly_upper, butterfly_lower}),
    .read_data  (sum_read_data)
  );

  // ----------------------------------------------------------------------
  // Readout difference S - r
  // ----------------------------------------------------------------------

  logic [31:0] index0_value;
  logic [31:0] readout_word;
  logic [31:0] difference_next;
  logic [31:0] difference;

  always_ff @(posedge index0_clk) begin
    index0_value <= sum_read_data[31:0];
  end

  assign readout_word = bcast_transform.readout_upper ? sum_read_data[63:32] : sum_read_data[31:0];

  prefix_adder #(.WIDTH(32)) u_difference_adder (
    .a         (index0_value),
    .b         (~readout_word),
    .carry_in  (1'b1),
    .sum       (difference_next),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    difference <= difference_next;
  end

  // ----------------------------------------------------------------------
  // Fit coefficients v[j] = round_half_even((S - r) / 512)
  // ----------------------------------------------------------------------

  logic [FIT_WIDTH-1:0]   coefficient_floor;
  logic                   coefficient_round;
  logic [FIT_WIDTH-1:0]   coefficient;
  logic [FIT_WIDTH-1:0]   coefficient_added;
  logic                   coefficient_add;
  logic                   coefficient_reset;
  logic [VALUE_WIDTH-1:0] coefficient_total_next;

  assign coefficient_floor = difference[9 +: FIT_WIDTH];
  assign coefficient_round = difference[8] & ((|difference[7:0]) | coefficient_floor[0]);
  prefix_adder #(.WIDTH(FIT_WIDTH)) u_coefficient_round (
    .a         (coefficient_floor),
    .b         ('0),
    .carry_in  (coefficient_round),
    .sum       (coefficient),
    .carry_out ()
  );

  always_ff @(posedge coefficient_clk) begin
    if (bcast_transform.fit_clear) begin
      for (int tap = 0; tap < FIT_TAPS; tap++) begin
        fit_coefficient[tap] <= '0;
      end
    end else if (bcast_transform.fit_capture) begin
      fit_coefficient[bcast_transform.fit_index] <= coefficient;
    end
  end

  // The total is summed one cycle after the capture, to keep the rounding
  // and the sum out of one stage.
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      coefficient_add   <= 1'b0;
      coefficient_reset <= 1'b0;
    end else begin
      coefficient_add   <= bcast_transform.fit_capture;
      coefficient_reset <= bcast_transform.fit_clear;
    end
  end

  always_ff @(posedge transform_clk) begin
    coefficient_added <= coefficient;
  end

  prefix_adder #(.WIDTH(VALUE_WIDTH)) u_coefficient_total_adder (
    .a         (fit_coefficient_total),
    .b         (VALUE_WIDTH'(signed'(coefficient_added))),
    .carry_in  (1'b0),
    .sum       (coefficient_total_next),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    if (coefficient_reset) begin
      fit_coefficient_total <= '0;
    end else if (coefficient_add) begin
      fit_coefficient_total <= coefficient_total_next;
    end
  end

  // ----------------------------------------------------------------------
  // Tap scaler, magnitude and Booth digits
  // ----------------------------------------------------------------------

  logic        difference_negative;
  logic [31:0] difference_magnitude;
  logic [26:0] scaled_operand;
  logic [27:0] operand_extended;
  logic [13:0] booth_negative;
  logic [13:0] booth_one;
  logic [13:0] booth_two;
  logic [13:0] booth_negative_next;
  logic [13:0] booth_one_next;
  logic [13:0] booth_two_next;
  logic        tap_negative [3];

  assign difference_negative  = difference[31];
  prefix_adder #(.WIDTH(32)) u_difference_magnitude (
    .a         (difference ^ {32{difference_negative}}),
    .b         (32'd0),
    .carry_in  (difference_negative),
    .sum       (difference_magnitude),
    .carry_out ()
  );

  // Magnitudes from 2^26 upwards saturate the tap for every N, so the
  // multiplier operand is limited to 2^26.
  assign scaled_operand   = (|difference_magnitude[31:26]) ? 27'(1 << 26) : {1'b0, difference_magnitude[25:0]};
  assign operand_extended = {1'b0, scaled_operand};

  always_comb begin
    for (int digit = 0; digit < 14; digit++) begin
      logic high;
      logic middle;
      logic low;
      high   = operand_extended[2*digit+1];
      middle = operand_extended[2*digit];
      low    = (digit == 0) ? 1'b0 : operand_extended[2*digit-1];
      booth_negative_next[digit] = high & ~(middle & low);
      booth_one_next[digit]      = middle ^ low;
      booth_two_next[digit]      = (high & ~middle & ~low) | (~high & middle & low);
    end
  end

  always_ff @(posedge transform_clk) begin
    booth_negative  <= booth_negative_next;
    booth_one       <= booth_one_next;
    booth_two       <= booth_two_next;
    tap_negative[0] <= difference_negative;
  end

  // ----------------------------------------------------------------------
  // Tap scaler, product rows
  // ----------------------------------------------------------------------

  // Each Booth row is {~negative, row bits} less 2^38, and the -2^38 of
  // every row is summed into one constant row.
  function automatic logic [63:0] booth_constant();
    logic [63:0] total;
    total = '0;
    for (int digit = 0; digit < 14; digit++) begin
      total = total - (64'd1 << (38 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [63:0] BOOTH_CONSTANT = booth_constant();

  csa_rows_t   product_rows;
  csa_rows_t   product_reduced;
  logic [62:0] product_partial_sum;
  logic [62:0] product_partial_carry;

  always_comb begin
    for (int row = 0; row < CSA_ROWS; row++) begin
      product_rows[row] = '0;
    end
    for (int digit = 0; digit < 14; digit++) begin
      logic [37:0] selected;
      logic [38:0] row_value;
      selected  = booth_one[digit] ? {1'b0, rec_reciprocal}
                : booth_two[digit] ? {rec_reciprocal, 1'b0}
                : 38'd0;
      row_value = {~booth_negative[digit], selected ^ {38{booth_negative[digit]}}};
      product_rows[digit] = product_rows[digit] | (64'(row_value) << (2 * digit));
      if (digit > 0) begin
        product_rows[digit][2*digit-2] = booth_negative[digit-1];
      end
    end
    product_rows[14] = BOOTH_CONSTANT;
    product_reduced  = carry_save(product_rows, 15);
  end

  always_ff @(posedge transform_clk) begin
    product_partial_sum   <= product_reduced[0][62:0];
    product_partial_carry <= product_reduced[1][62:0];
    tap_negative[1]       <= tap_negative[0];
  end

  // ----------------------------------------------------------------------
  // Tap scaler, product
  // ----------------------------------------------------------------------

  // Bits 25:0 only carry into the bits that are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [62:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] quotient;
  logic        quotient_half;
  logic        quotient_sticky;

  prefix_adder #(.WIDTH(63)) u_product_adder (
    .a         (product_partial_sum),
    .b         (product_partial_carry),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out ()
  );

  // The product is 2|S - r| / N in units of 2^-35. Its error is below
  // 2^-9, so bit 34 and bits 33:26 tell below, at and above one half
  // exactly, for every N up to 256.
  always_ff @(posedge transform_clk) begin
    quotient        <= product[62:35];
    quotient_half   <= product[34];
    quotient_sticky <= |product[33:26];
    tap_negative[2] <= tap_negative[1];
  end

  // ----------------------------------------------------------------------
  // Tap scaler, rounding and saturation
  // ----------------------------------------------------------------------

  logic        round_up;
  logic [27:0] rounded_magnitude;
  logic [19:0] negative_tap;
  logic        saturated;
  logic [19:0] tap_next;
  logic [19:0] magnitude_next;
  logic [19:0] tap;
  logic [19:0] tap_delay;

  assign round_up          = quotient_half & (quotient_sticky | quotient[0]);
  assign saturated         = |rounded_magnitude[27:19];

  prefix_adder #(.WIDTH(28)) u_round_positive (
    .a         (quotient),
    .b         (28'd0),
    .carry_in  (round_up),
    .sum       (rounded_magnitude),
    .carry_out ()
  );

  // -(q + up) = ~q + 1 - up
  prefix_adder #(.WIDTH(20)) u_round_negative (
    .a         (~quotient[19:0]),
    .b         (20'd0),
    .carry_in  (~round_up),
    .sum       (negative_tap),
    .carry_out ()
  );

  always_comb begin
    if (saturated) begin
      tap_next       = tap_negative[2] ? 20'h80000 : 20'h7FFFF;
      magnitude_next = tap_negative[2] ? 20'h80000 : 20'h7FFFF;
    end else begin
      tap_next       = tap_negative[2] ? negative_tap : rounded_magnitude[19:0];
      magnitude_next = rounded_magnitude[19:0];
    end
  end

  // ----------------------------------------------------------------------
  // Squarer, shared by sq(H) and the sum of y^2
  // ----------------------------------------------------------------------

  logic [19:0]            value_magnitude;
  logic [19:0]            square_input;
  csa_rows_t              squarer_rows;
  csa_rows_t              square_reduced;
  logic [38:0]            square_partial_sum;
  logic [38:0]            square_partial_carry;
  logic [38:0]            square_next;
  logic [38:0]            square_value;
  logic [2:0]             energy_valid_delay;
  logic [2:0]             energy_clear_delay;
  logic [43:0]            fold_energy_next;

  prefix_adder #(.WIDTH(20)) u_value_magnitude (
    .a         (value[19:0] ^ {20{value[VALUE_WIDTH-1]}}),
    .b         (20'd0),
    .carry_in  (value[VALUE_WIDTH-1]),
    .sum       (value_magnitude),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    tap          <= tap_next;
    square_input <= bcast_transform.energy_valid ? value_magnitude : magnitude_next;
  end

  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      energy_valid_delay <= '0;
      energy_clear_delay <= '0;
    end else begin
      energy_valid_delay <= {energy_valid_delay[1:0], bcast_transform.energy_valid};
      energy_clear_delay <= {energy_clear_delay[1:0], bcast_transform.energy_clear};
    end
  end

  always_comb begin
    squarer_rows   = square_rows(32'(square_input), 20);
    square_reduced = carry_save(squarer_rows, 20);
  end

  always_ff @(posedge transform_clk) begin
    square_partial_sum   <= square_reduced[0][38:0];
    square_partial_carry <= square_reduced[1][38:0];
    tap_delay            <= tap;
  end

  prefix_adder #(.WIDTH(39)) u_square_adder (
    .a         (square_partial_sum),
    .b         (square_partial_carry),
    .carry_in  (1'b0),
    .sum       (square_next),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    square_value <= square_next;
    lane_tap     <= tap_delay;
  end

  assign lane_square = square_value[38:10];

  prefix_adder #(.WIDTH(44)) u_fold_energy_adder (
    .a         (energy_clear_delay[2] ? 44'd0 : lane_fold_energy),
    .b         (44'(square_value)),
    .carry_in  (1'b0),
    .sum       (fold_energy_next),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    if (energy_valid_delay[2]) begin
      lane_fold_energy <= fold_energy_next;
    end
  end

endmodule
