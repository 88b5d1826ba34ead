// ----------------------------------------------------------------------
// cumbia_pre_pkg.sv
// Engine constants, lane command and LFSR helpers
// ----------------------------------------------------------------------

package cumbia_pre_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int POSITIONS       = 511;
  localparam int LAST_POSITION   = 510;
  localparam int WORDS           = 256;
  localparam int ADDRESS_WIDTH   = 8;
  localparam int FOLD_WIDTH      = 18;
  localparam int VALUE_WIDTH     = 24;
  localparam int FIT_TAPS        = 16;
  localparam int FIT_WIDTH       = 19;
  localparam int REREAD_LAGS     = 32;

  // Carry-save reduction limits
  localparam int CSA_ROWS  = 32;
  localparam int CSA_WIDTH = 64;

  typedef logic [CSA_WIDTH-1:0] csa_row_t;
  typedef csa_row_t             csa_rows_t [CSA_ROWS];

  // ----------------------------------------------------------------------
  // Lane command
  // ----------------------------------------------------------------------

  // Write data of a P write
  typedef enum logic [1:0] {
    WRITE_FIRST      = 2'd0,   // (v, +-v)
    WRITE_MERGE      = 2'd1,   // read word + (v, +-v)
    WRITE_SUM        = 2'd2,   // A + B
    WRITE_DIFFERENCE = 2'd3    // A - B
  } write_source_t;

  // One UI of the fold, taken with the gap freeze
  typedef struct packed {
    logic                     valid;
    logic                     record_first;
    logic                     first_period;
    logic                     upper;
    logic                     last_position;
    logic                     pair_first;
    logic                     pair_last;
    logic                     read;
    logic                     write;
    logic [ADDRESS_WIDTH-1:0] address;
  } fold_command_t;

  // One transform cycle, taken with the ready freeze
  typedef struct packed {
    logic                     fold_read;
    logic [ADDRESS_WIDTH-1:0] fold_address;
    logic                     sum_access;
    logic                     sum_write;
    logic [ADDRESS_WIDTH-1:0] sum_address;
    write_source_t            write_source;
    logic                     negate_upper;
    logic                     capture_a;
    logic                     capture_b;
    logic                     position_upper;
    logic                     position_last;
    logic                     fit_enable;
    logic [FIT_TAPS-1:0]      victim_bits;
    logic                     energy_valid;
    logic                     energy_clear;
    logic                     capture_index0;
    logic                     readout_upper;
    logic                     fit_clear;
    logic                     fit_capture;
    logic [3:0]               fit_index;
  } transform_command_t;

  // drain and transform_mode are used by the lanes straight from the
  // sequencer register, like the freezes.
  typedef struct packed {
    fold_command_t      fold;
    transform_command_t transform;
    logic               drain;
    logic               transform_mode;
  } lane_command_t;

  // ----------------------------------------------------------------------
  // LFSR and mask arithmetic
  // ----------------------------------------------------------------------

  // Victim or aggressor state, one UI later
  function automatic logic [8:0] state_step(input logic [8:0] state, input logic [8:0] poly);
    return {state[7:0], ^(state & poly)};
  endfunction

  // Feedback of x^9 in the mask polynomial. The x^9 tap of the LFSR is
  // always set, so only taps 1 to 8 are passed.
  function automatic logic [8:0] mask_feedback(input logic [7:0] poly);
    return {poly, 1'b1};
  endfunction

  // Readout mask of the next lag: u times x
  function automatic logic [8:0] mask_step(input logic [8:0] mask, input logic [7:0] poly);
    return {mask[7:0], 1'b0} ^ (mask[8] ? mask_feedback(poly) : 9'd0);
  endfunction

  // Mask squared, reduced by x^9 = feedback from the top term down
  function automatic logic [8:0] mask_square(input logic [8:0] mask, input logic [7:0] poly);
    logic [16:0] product;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      product[bit_index] = 1'b0;
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      product[2*bit_index] = mask[bit_index];
    end
    for (int degree = 16; degree >= 9; degree--) begin
      if (product[degree]) begin
        product[degree] = 1'b0;
        product[degree-9 +: 9] = product[degree-9 +: 9] ^ mask_feedback(poly);
      end
    end
    return product[8:0];
  endfunction

  // ----------------------------------------------------------------------
  // Carry-save reduction
  // ----------------------------------------------------------------------

  // Partial products of x^2 for an unsigned x of the given width:
  // x_i 2^(2i), and x_i x_j 2^(i+j+1) for i < j
  function automatic csa_rows_t square_rows(input logic [31:0] x, input int width);
    csa_rows_t rows;
    for (int row = 0; row < CSA_ROWS; row++) begin
      rows[row] = '0;
    end
    for (int row = 0; row < width; row++) begin
      rows[row][2*row] = x[row];
      for (int column = row + 1; column < width; column++) begin
        rows[row][row+column+1] = x[row] & x[column];
      end
    end
    return rows;
  endfunction

  // Reduces the first count rows to two rows (result[0] + result[1]) with
  // 3:2 compressors, Wallace order. count must be a constant at the call.
  function automatic csa_rows_t carry_save(input csa_rows_t rows, input int count);
    csa_rows_t level;
    csa_rows_t next_level;
    int        remaining;
    int        produced;
    level     = rows;
    remaining = count;
    while (remaining > 2) begin
      produced = 0;
      for (int row = 0; row < CSA_ROWS; row++) begin
        next_level[row] = '0;
      end
      for (int row = 0; row + 2 < remaining; row += 3) begin
        next_level[produced]   = level[row] ^ level[row+1] ^ level[row+2];
        next_level[produced+1] = ((level[row] & level[row+1])
                               | (level[row] & level[row+2])
                               | (level[row+1] & level[row+2])) << 1;
        produced += 2;
      end
      for (int row = (remaining / 3) * 3; row < remaining; row++) begin
        next_level[produced] = level[row];
        produced += 1;
      end
      level     = next_level;
      remaining = produced;
    end
    if (remaining < 2) begin
      level[1] = '0;
    end
    return level;
  endfunction

endpackage
