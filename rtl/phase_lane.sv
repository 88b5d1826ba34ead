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

  // The operand and position selects are used from their own copies
  /* verilator lint_off UNUSEDSIGNAL */
  transform_command_t bcast_transform;
  /* verilator lint_on UNUSEDSIGNAL */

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
  logic [FOLD_WIDTH-1:0]    work_lower;
  logic [FOLD_WIDTH-1:0]    pending_lower;
  logic [FOLD_WIDTH-1:0]    pending_upper;
  logic [FOLD_WIDTH-1:0]    last_value;
  logic [1:0]               lane_phase;

  fold_step_t               fold_slot;
  // F holds sign-extended values, so the top bits of each half are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              fold_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FOLD_WIDTH-1:0]    fold_read_lower;
  logic [FOLD_WIDTH-1:0]    fold_read_upper;
  logic [FOLD_WIDTH-1:0]    fold_half;
  logic [FOLD_WIDTH-1:0]    fold_addend;
  logic [FOLD_WIDTH-1:0]    fold_sum;

  // Phase of this lane
  assign lane_phase = rec_first_phase + LANE_OFFSET;

  assign fold_step.valid         = bcast_fold.valid;
  assign fold_step.first_period  = bcast_fold.first_period;
  assign fold_step.upper         = bcast_fold.upper;
  assign fold_step.last_position = bcast_fold.last_position;
  assign fold_step.pair_first    = bcast_fold.pair_first;
  assign fold_step.pair_last     = bcast_fold.pair_last;

  // Command copy and delay to the adder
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

  // Half-word add
  assign fold_slot       = fold_stage[2];
  assign fold_read_lower = fold_read_data[0 +: FOLD_WIDTH];
  assign fold_read_upper = fold_read_data[32 +: FOLD_WIDTH];
  assign fold_half       = fold_slot.upper ? fold_read_upper : fold_read_lower;
  assign fold_addend     = fold_slot.first_period  ? '0
                         : fold_slot.last_position ? last_value
                         : fold_half;

  prefix_adder #(.WIDTH(FOLD_WIDTH)) u_fold_adder (
    .a         (fold_addend),
    .b         (FOLD_WIDTH'(sample_stage[2])),
    .carry_in  (1'b0),
    .sum       (fold_sum),
    .carry_out ()
  );

  // The read register still holds the pair's word when its second UI
  // arrives, so only the new lower half is kept.
  always_ff @(posedge fold_clk) begin
    if (fold_slot.valid && fold_slot.last_position) begin
      last_value <= fold_sum;
    end
    if (fold_slot.valid && !fold_slot.last_position && !fold_slot.upper) begin
      work_lower <= fold_sum;
    end
    if (fold_slot.valid && !fold_slot.last_position && fold_slot.pair_last) begin
      pending_lower <= fold_slot.upper ? (fold_slot.pair_first ? fold_read_lower : work_lower) : fold_sum;
      pending_upper <= fold_slot.upper ? fold_sum : fold_read_upper;
    end
  end

  // ----------------------------------------------------------------------
  // Squared-sample sum
  // ----------------------------------------------------------------------

  logic [9:0]  sample_magnitude;
  csa_rows_t   sample_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t   sample_reduced;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] sample_partial_sum;
  logic [19:0] sample_partial_carry;
  logic [19:0] sample_square_next;
  logic [19:0] sample_square;
  logic [1:0]  sample_square_valid;
  logic [1:0]  sample_square_first;
  logic [35:0] sample_energy_sum;

  // Sample magnitude and square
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

  // Valid and first flags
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
    sample_partial_sum   <= sample_reduced[19:0];
    sample_partial_carry <= sample_reduced[CSA_WIDTH +: 20];
    sample_square        <= sample_square_next;
  end

  // Accumulator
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

  // Fold or first-stage access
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
    .write_data ({32'(signed'(pending_upper)), 32'(signed'(pending_lower))}),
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

  // The operand selects drive about fifty loads each, which cost two
  // buffer stages ahead of the butterfly adders. Each 32-bit operand half
  // and each half of the position word therefore has its own copy of its
  // select, kept apart from register merging by the synthesis script.
  write_source_t [3:0] bcast_write_source;
  logic                bcast_position_upper_low;
  logic                bcast_position_upper_high;

  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      for (int copy = 0; copy < 4; copy++) begin
        bcast_write_source[copy] <= WRITE_FIRST;
      end
      bcast_position_upper_low  <= 1'b0;
      bcast_position_upper_high <= 1'b0;
    end else begin
      for (int copy = 0; copy < 4; copy++) begin
        bcast_write_source[copy] <= lane_command.transform.write_source;
      end
      bcast_position_upper_low  <= lane_command.transform.position_upper;
      bcast_position_upper_high <= lane_command.transform.position_upper;
    end
  end

  // ----------------------------------------------------------------------
  // Victim fit
  // ----------------------------------------------------------------------

  logic [FIT_WIDTH-1:0]   fit_coefficient [FIT_TAPS];
  logic [VALUE_WIDTH-1:0] fit_base;
  logic [FIT_TAPS-1:0]    victim_bits;
  csa_rows_t              fit_rows;
  // Only the low bits of the two result rows are used
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t              fit_reduced;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [VALUE_WIDTH-1:0] fit_partial_sum;
  logic [VALUE_WIDTH-1:0] fit_partial_carry;
  logic [VALUE_WIDTH-1:0] fit_total;
  logic [VALUE_WIDTH-1:0] fit_value;

  assign victim_bits = bcast_transform.victim_bits;

  // fit = 2 * (sum of the coefficients whose victim bit is set) - total.
  // Each selected coefficient t enters as {~t[18], t[17:0]}, which is
  // t + 2^18, and fit_base holds 2^23 - total to take the 16 offsets
  // of 2^19 back out modulo 2^24.
  always_comb begin
    fit_rows = '0;
    for (int tap = 0; tap < FIT_TAPS; tap++) begin
      logic [FIT_WIDTH-1:0] selected;
      selected = victim_bits[tap] ? fit_coefficient[tap] : '0;
      fit_rows[tap*CSA_WIDTH + 1 +: FIT_WIDTH] = {~selected[FIT_WIDTH-1], selected[FIT_WIDTH-2:0]};
    end
    fit_rows[FIT_TAPS*CSA_WIDTH +: VALUE_WIDTH] = fit_base;
    fit_reduced = carry_save(fit_rows, FIT_TAPS + 1);
  end

  // Carry-save and final sum
  always_ff @(posedge transform_clk) begin
    fit_partial_sum   <= fit_reduced[VALUE_WIDTH-1:0];
    fit_partial_carry <= fit_reduced[CSA_WIDTH +: VALUE_WIDTH];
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

  // y less the fit
  localparam int POSITION_SPLIT = VALUE_WIDTH / 2;

  assign position_word[POSITION_SPLIT-1:0]           = bcast_position_upper_low ? fold_read_data[32 +: POSITION_SPLIT]
                                                                               : fold_read_data[0 +: POSITION_SPLIT];
  assign position_word[VALUE_WIDTH-1:POSITION_SPLIT] = bcast_position_upper_high ? fold_read_data[32+POSITION_SPLIT +: VALUE_WIDTH-POSITION_SPLIT]
                                                                               : fold_read_data[POSITION_SPLIT +: VALUE_WIDTH-POSITION_SPLIT];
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

  // Values for the merge three slots later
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

  // Operand select, one select copy for each operand half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      case (bcast_write_source[half])
        WRITE_FIRST: operand_x[32*half +: 32] = '0;
        WRITE_MERGE: operand_x[32*half +: 32] = sum_read_data[32*half +: 32];
        default:     operand_x[32*half +: 32] = a_word[32*half +: 32];
      endcase
      case (bcast_write_source[2+half])
        WRITE_FIRST: operand_y[32*half +: 32] = 32'(signed'(value));
        WRITE_MERGE: operand_y[32*half +: 32] = 32'(signed'(value_history[2]));
        default:     operand_y[32*half +: 32] = b_word[32*half +: 32];
      endcase
    end
  end

  // The upper half of a first-stage word is negated for an odd index
  assign subtract_lower = (bcast_write_source[2] == WRITE_DIFFERENCE);
  assign subtract_upper = (bcast_write_source[3] == WRITE_DIFFERENCE)
                        | ((bcast_write_source[3] == WRITE_FIRST | bcast_write_source[3] == WRITE_MERGE) & bcast_transform.negate_upper);

  // Two half-word adders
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

  // Pair words A and B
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

  // S from word 0
  always_ff @(posedge index0_clk) begin
    index0_value <= sum_read_data[31:0];
  end

  // Difference of the lag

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
  logic [VALUE_WIDTH-1:0] fit_base_next;

  // Rounding
  assign coefficient_floor = difference[9 +: FIT_WIDTH];
  assign coefficient_round = difference[8] & ((|difference[7:0]) | coefficient_floor[0]);
  prefix_adder #(.WIDTH(FIT_WIDTH)) u_coefficient_round (
    .a         (coefficient_floor),
    .b         ('0),
    .carry_in  (coefficient_round),
    .sum       (coefficient),
    .carry_out ()
  );

  // Capture
  always_ff @(posedge coefficient_clk) begin
    if (bcast_transform.fit_clear) begin
      for (int tap = 0; tap < FIT_TAPS; tap++) begin
        fit_coefficient[tap] <= '0;
      end
    end else if (bcast_transform.fit_capture) begin
      fit_coefficient[bcast_transform.fit_index] <= coefficient;
    end
  end

  // The base is updated one cycle after the capture, to keep the rounding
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

  // Base update

  prefix_adder #(.WIDTH(VALUE_WIDTH)) u_fit_base_adder (
    .a         (fit_base),
    .b         (~VALUE_WIDTH'(signed'(coefficient_added))),
    .carry_in  (1'b1),
    .sum       (fit_base_next),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    if (coefficient_reset) begin
      fit_base <= VALUE_WIDTH'(1 << (VALUE_WIDTH - 1));
    end else if (coefficient_add) begin
      fit_base <= fit_base_next;
    end
  end

  // ----------------------------------------------------------------------
  // Tap scaler, magnitude and Booth digits
  // ----------------------------------------------------------------------

  localparam int DIGITS = 10;

  logic              difference_negative;
  logic [31:0]       difference_magnitude;
  logic [26:0]       scaled_operand;
  logic [30:0]       operand_extended;
  logic [DIGITS-1:0] booth_negative;
  logic [DIGITS-1:0] booth_one;
  logic [DIGITS-1:0] booth_two;
  logic [DIGITS-1:0] booth_three;
  logic [DIGITS-1:0] booth_four;
  logic [DIGITS-1:0] booth_negative_next;
  logic [DIGITS-1:0] booth_one_next;
  logic [DIGITS-1:0] booth_two_next;
  logic [DIGITS-1:0] booth_three_next;
  logic [DIGITS-1:0] booth_four_next;
  logic              tap_negative [4];

  assign difference_negative = difference[31];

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
  assign operand_extended = {3'b000, scaled_operand, 1'b0};

  // Radix-8 digits -4 b2 + 2 b1 + b0 + b(-1). The top digit is never
  // negative, because the operand is unsigned.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [3:0] group;
      logic       sign;
      logic [2:0] size;
      group = operand_extended[3*digit +: 4];
      sign  = group[3] & ~(&group[2:0]);
      size  = group[2:0] ^ {3{group[3]}};
      booth_negative_next[digit] = sign;
      booth_one_next[digit]      = ~size[2] & (size[1] ^ size[0]);
      booth_two_next[digit]      = (~size[2] & size[1] & size[0]) | (size[2] & ~size[1] & ~size[0]);
      booth_three_next[digit]    = size[2] & (size[1] ^ size[0]);
      booth_four_next[digit]     = size[2] & size[1] & size[0];
    end
  end

  // Digit registers
  always_ff @(posedge transform_clk) begin
    booth_negative  <= booth_negative_next;
    booth_one       <= booth_one_next;
    booth_two       <= booth_two_next;
    booth_three     <= booth_three_next;
    booth_four      <= booth_four_next;
    tap_negative[0] <= difference_negative;
  end

  // ----------------------------------------------------------------------
  // Tap scaler, product rows
  // ----------------------------------------------------------------------

  // The reciprocal comes from the configuration registers across the
  // block, so the lane takes a local copy before using it. It is stable
  // from long before the first readout.
  logic [36:0] reciprocal;

  always_ff @(posedge transform_clk) begin
    reciprocal <= rec_reciprocal;
  end

  // 3R of the record's reciprocal
  logic [38:0] reciprocal_triple;
  logic [38:0] reciprocal_triple_next;

  prefix_adder #(.WIDTH(39)) u_reciprocal_triple (
    .a         ({2'b00, reciprocal}),
    .b         ({1'b0, reciprocal, 1'b0}),
    .carry_in  (1'b0),
    .sum       (reciprocal_triple_next),
    .carry_out ()
  );

  always_ff @(posedge transform_clk) begin
    reciprocal_triple <= reciprocal_triple_next;
  end

  // Each row is {~negative, row bits} less 2^39, and the -2^39 of every
  // row is summed into one constant row.
  function automatic logic [63:0] booth_constant();
    logic [63:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (64'd1 << (39 + 3 * digit));
    end
    return total;
  endfunction

  localparam logic [63:0] BOOTH_CONSTANT = booth_constant();

  csa_rows_t   product_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t   product_reduced;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [62:0] product_partial_sum;
  logic [62:0] product_partial_carry;

  always_comb begin
    product_rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [38:0] selected;
      logic [39:0] row_value;
      selected  = ({39{booth_one[digit]}}   & {2'b00, reciprocal})
                | ({39{booth_two[digit]}}   & {1'b0, reciprocal, 1'b0})
                | ({39{booth_three[digit]}} & reciprocal_triple)
                | ({39{booth_four[digit]}}  & {reciprocal, 2'b00});
      row_value = {~booth_negative[digit], selected ^ {39{booth_negative[digit]}}};
      product_rows[digit*CSA_WIDTH +: CSA_WIDTH] = 64'(row_value) << (3 * digit);
      if (digit > 0) begin
        product_rows[digit*CSA_WIDTH + 3*digit - 3] = booth_negative[digit-1];
      end
    end
    product_rows[DIGITS*CSA_WIDTH +: CSA_WIDTH] = BOOTH_CONSTANT;
    product_reduced      = carry_save(product_rows, DIGITS + 1);
  end

  // Carry-save result
  always_ff @(posedge transform_clk) begin
    product_partial_sum   <= product_reduced[62:0];
    product_partial_carry <= product_reduced[CSA_WIDTH +: 63];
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

  // The product is 2|S - r| / N in units of 2^-35, high by less than
  // 2^-9 because R = ceil(2^36 / N). A true remainder of exactly one half
  // (even N) shows as bit 34 set and bits 33:26 clear, and no other
  // remainder comes within 2^-9 of one half for N up to 256, so these bits
  // replace the remainder correction.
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
  logic [19:0] rounded_next;
  logic [19:0] negative_next;
  logic        saturated_next;
  logic [19:0] rounded_magnitude;
  logic [19:0] negative_tap;
  logic        saturated;
  logic [19:0] tap_next;
  logic [19:0] magnitude_next;
  logic [19:0] tap;
  logic [19:0] tap_delay;

  // Round half to even
  assign round_up = quotient_half & (quotient_sticky | quotient[0]);

  // Saturation is found from the quotient alone, in parallel with the
  // rounding adders: q + up reaches 2^19 when q does, or when q is
  // 2^19 - 1 and rounds up.
  assign saturated_next = (|quotient[27:19]) | ((&quotient[18:0]) & round_up);

  prefix_adder #(.WIDTH(20)) u_round_positive (
    .a         (quotient[19:0]),
    .b         (20'd0),
    .carry_in  (round_up),
    .sum       (rounded_next),
    .carry_out ()
  );

  // -(q + up) = ~q + 1 - up
  prefix_adder #(.WIDTH(20)) u_round_negative (
    .a         (~quotient[19:0]),
    .b         (20'd0),
    .carry_in  (~round_up),
    .sum       (negative_next),
    .carry_out ()
  );

  // Rounded values
  always_ff @(posedge transform_clk) begin
    rounded_magnitude <= rounded_next;
    negative_tap      <= negative_next;
    saturated         <= saturated_next;
    tap_negative[3]   <= tap_negative[2];
  end

  // Saturation
  always_comb begin
    if (saturated) begin
      tap_next       = tap_negative[3] ? 20'h80000 : 20'h7FFFF;
      magnitude_next = tap_negative[3] ? 20'h80000 : 20'h7FFFF;
    end else begin
      tap_next       = tap_negative[3] ? negative_tap : rounded_magnitude;
      magnitude_next = rounded_magnitude;
    end
  end

  // ----------------------------------------------------------------------
  // Squarer for sq(H) and the sum of y^2
  // ----------------------------------------------------------------------

  logic [19:0]            value_magnitude;
  logic [19:0]            square_input;
  csa_rows_t              squarer_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  csa_rows_t              square_reduced;
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Squarer input, y during the first stage
  always_ff @(posedge transform_clk) begin
    tap          <= tap_next;
    square_input <= bcast_transform.energy_valid ? value_magnitude : magnitude_next;
  end

  // Energy flags
  always_ff @(posedge transform_clk) begin
    if (rst_unit) begin
      energy_valid_delay <= '0;
      energy_clear_delay <= '0;
    end else begin
      energy_valid_delay <= {energy_valid_delay[1:0], bcast_transform.energy_valid};
      energy_clear_delay <= {energy_clear_delay[1:0], bcast_transform.energy_clear};
    end
  end

  // Partial products
  always_comb begin
    squarer_rows   = square_rows(32'(square_input), 20);
    square_reduced = carry_save(squarer_rows, 20);
  end

  always_ff @(posedge transform_clk) begin
    square_partial_sum   <= square_reduced[38:0];
    square_partial_carry <= square_reduced[CSA_WIDTH +: 39];
    tap_delay            <= tap;
  end

  prefix_adder #(.WIDTH(39)) u_square_adder (
    .a         (square_partial_sum),
    .b         (square_partial_carry),
    .carry_in  (1'b0),
    .sum       (square_next),
    .carry_out ()
  );

  // Output registers
  always_ff @(posedge transform_clk) begin
    square_value <= square_next;
    lane_tap     <= tap_delay;
  end

  assign lane_square = square_value[38:10];

  // Sum of y^2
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
