// ----------------------------------------------------------------------
// pattern_lock.sv
// Victim LFSR lock and PRBS position counter
// ----------------------------------------------------------------------

module pattern_lock (
  input  logic        clk,
  input  logic        rst_sync,

  // Stage 1 UI
  input  logic        sample_valid,
  input  logic        sample_bit,

  // Polynomial
  input  logic [8:0]  lock_poly,
  input  logic        lock_poly_write,

  // Stage 2, aligned with the UI registers
  output logic        ui_locked,
  output logic [8:0]  ui_position,
  output logic        lock_restart,

  // Status
  output logic [1:0]  lock_state,
  output logic [15:0] lock_errors
);

  localparam logic [1:0] SEEDING    = 2'd0;
  localparam logic [1:0] CONFIRMING = 2'd1;
  localparam logic [1:0] LOCKED     = 2'd2;

  localparam int         MATCH_TARGET  = 64;
  localparam logic [8:0] LAST_POSITION = 9'd510;

  logic rst_unit;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // ----------------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------------

  logic [8:0] lfsr_state;
  logic [3:0] filled_bits;
  logic [6:0] match_count;
  logic [8:0] position;

  logic       predicted_bit;
  logic [8:0] shifted_state;
  logic [8:0] stepped_state;
  logic       bit_matches;
  logic [6:0] match_count_next;
  logic [3:0] filled_bits_next;

  assign predicted_bit    = ^(lfsr_state & lock_poly);
  assign shifted_state    = {lfsr_state[7:0], sample_bit};
  assign stepped_state    = {lfsr_state[7:0], predicted_bit};
  assign bit_matches      = sample_bit == predicted_bit;
  assign match_count_next = (match_count == 7'(MATCH_TARGET)) ? match_count : match_count + 7'd1;
  assign filled_bits_next = (filled_bits == 4'd9) ? filled_bits : filled_bits + 4'd1;

  // ----------------------------------------------------------------------
  // Lock state machine
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_unit || lock_poly_write) begin
      lock_state  <= SEEDING;
      lfsr_state  <= '0;
      filled_bits <= '0;
      match_count <= '0;
    end else if (sample_valid) begin
      case (lock_state)
        LOCKED: begin
          lfsr_state <= stepped_state;
        end

        CONFIRMING: begin
          lfsr_state <= shifted_state;
          if (bit_matches) begin
            match_count <= match_count_next;
            if (match_count_next == 7'(MATCH_TARGET) && shifted_state == 9'h001) begin
              lock_state <= LOCKED;
            end
          end else begin
            match_count <= '0;
            if (shifted_state == '0) begin
              lock_state <= SEEDING;
            end
          end
        end

        default: begin
          lfsr_state  <= shifted_state;
          filled_bits <= filled_bits_next;
          match_count <= '0;
          if (filled_bits_next == 4'd9 && shifted_state != '0) begin
            lock_state <= CONFIRMING;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Position and bit errors
  // ----------------------------------------------------------------------

  // The locking UI is position 0, so the counter holds the position of
  // the next UI and starts at 1.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (lock_state != LOCKED) begin
        position <= 9'd1;
      end else if (position == LAST_POSITION) begin
        position <= '0;
      end else begin
        position <= position + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_unit || lock_poly_write) begin
      lock_errors <= '0;
    end else if (sample_valid && lock_state == LOCKED && !bit_matches && lock_errors != 16'hFFFF) begin
      lock_errors <= lock_errors + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2 registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      ui_locked    <= 1'b0;
      lock_restart <= 1'b0;
    end else begin
      ui_locked    <= sample_valid & (lock_state == LOCKED);
      lock_restart <= lock_poly_write;
    end
  end

  always_ff @(posedge clk) begin
    ui_position <= position;
  end

endmodule
