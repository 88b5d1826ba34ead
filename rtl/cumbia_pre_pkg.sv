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

  // Row r is bits [r*CSA_WIDTH +: CSA_WIDTH]. A flat vector, because not
  // every simulator takes unpacked or two-index arrays through functions.
  typedef logic [CSA_ROWS*CSA_WIDTH-1:0] csa_rows_t;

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

  // Fold command, gap freeze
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

  // Transform command, ready freeze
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

  // The lanes use drain and transform_mode straight from the sequencer
  // register, as they use the freezes.
  typedef struct packed {
    fold_command_t      fold;
    transform_command_t transform;
    logic               drain;
    logic               transform_mode;
  } lane_command_t;

  // ----------------------------------------------------------------------
  // LFSR and mask arithmetic
  // ----------------------------------------------------------------------

  // Next LFSR state
  function automatic logic [8:0] state_step(input logic [8:0] state, input logic [8:0] poly);
    return {state[7:0], ^(state & poly)};
  endfunction

  // Feedback of x^9, taps 1 to 8
  function automatic logic [8:0] mask_feedback(input logic [7:0] poly);
    return {poly, 1'b1};
  endfunction

  // Mask of the next lag
  function automatic logic [8:0] mask_step(input logic [8:0] mask, input logic [7:0] poly);
    return {mask[7:0], 1'b0} ^ (mask[8] ? mask_feedback(poly) : 9'd0);
  endfunction

  // Mask squared modulo the polynomial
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

  // Partial products of x^2
  function automatic csa_rows_t square_rows(input logic [31:0] x, input int width);
    csa_rows_t rows;
    rows = '0;
    for (int row = 0; row < width; row++) begin
      rows[row*CSA_WIDTH + 2*row] = x[row];
      for (int column = row + 1; column < width; column++) begin
        rows[row*CSA_WIDTH + row + column + 1] = x[row] & x[column];
      end
    end
    return rows;
  endfunction

  // Wallace reduction to two rows. count must be a constant at every call,
  // because synthesis unrolls the loops.
  function automatic csa_rows_t carry_save(input csa_rows_t rows, input int count);
    csa_rows_t            level;
    csa_rows_t            next_level;
    logic [CSA_WIDTH-1:0] first;
    logic [CSA_WIDTH-1:0] second;
    logic [CSA_WIDTH-1:0] third;
    int                   remaining;
    int                   produced;
    level     = rows;
    remaining = count;
    while (remaining > 2) begin
      produced   = 0;
      next_level = '0;
      for (int row = 0; row + 2 < remaining; row += 3) begin
        first  = level[row*CSA_WIDTH +: CSA_WIDTH];
        second = level[(row+1)*CSA_WIDTH +: CSA_WIDTH];
        third  = level[(row+2)*CSA_WIDTH +: CSA_WIDTH];
        next_level[produced*CSA_WIDTH +: CSA_WIDTH]     = first ^ second ^ third;
        next_level[(produced+1)*CSA_WIDTH +: CSA_WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
        produced += 2;
      end
      for (int row = (remaining / 3) * 3; row < remaining; row++) begin
        next_level[produced*CSA_WIDTH +: CSA_WIDTH] = level[row*CSA_WIDTH +: CSA_WIDTH];
        produced += 1;
      end
      level     = next_level;
      remaining = produced;
    end
    if (remaining < 2) begin
      level[CSA_WIDTH +: CSA_WIDTH] = '0;
    end
    return level;
  endfunction

endpackage
