// ----------------------------------------------------------------------
// config_registers.sv
// Register file, record shadows and read-back queue
// ----------------------------------------------------------------------

module config_registers #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_sync,

  // Stage 1 packet. Data bits outside the register fields are not stored.
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Status and events
  input  logic [1:0]  lock_state,
  input  logic [15:0] lock_errors,
  input  logic        engine_busy,
  input  logic        engine_folding,
  input  logic [15:0] transform_cycles,
  input  logic        record_accept,
  input  logic        record_ignored,
  input  logic        record_abandoned,
  input  logic        record_done,

  // Lock polynomial
  output logic [8:0]  lock_poly,
  output logic        lock_poly_write,

  // Record shadows
  output logic [8:0]  rec_periods,
  output logic [36:0] rec_reciprocal,
  output logic        rec_reciprocal_valid,
  output logic [1:0]  rec_first_phase,
  output logic [1:0]  rec_aggressors,
  output logic [3:0]  rec_isi_pre,
  output logic [4:0]  rec_isi_post,
  output logic [3:0]  rec_victim_pre,
  output logic [4:0]  rec_victim_length,
  output logic [8:0]  rec_victim_poly,
  output logic [26:0] rec_agg_poly,
  output logic [26:0] rec_agg_state,
  output logic [26:0] rec_agg_start,
  output logic [14:0] rec_agg_length,

  // Read-back queue
  input  logic        readback_pop,
  output logic [2:0]  readback_count,
  output logic [39:0] readback_head,
  output logic [39:0] readback_next
);

  // ----------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h01;
  localparam logic [7:0] ADDRESS_LOCK_POLY   = 8'h02;
  localparam logic [7:0] ADDRESS_RECORD      = 8'h03;
  localparam logic [7:0] ADDRESS_ISI_WINDOW  = 8'h04;
  localparam logic [7:0] ADDRESS_VICTIM_SPAN = 8'h05;
  localparam logic [7:0] ADDRESS_AGG0_CFG    = 8'h10;
  localparam logic [7:0] ADDRESS_AGG0_WIN    = 8'h11;
  localparam logic [7:0] ADDRESS_AGG1_CFG    = 8'h12;
  localparam logic [7:0] ADDRESS_AGG1_WIN    = 8'h13;
  localparam logic [7:0] ADDRESS_AGG2_CFG    = 8'h14;
  localparam logic [7:0] ADDRESS_AGG2_WIN    = 8'h15;
  localparam logic [7:0] ADDRESS_EVENTS      = 8'h20;
  localparam logic [7:0] ADDRESS_DROPS       = 8'h21;
  localparam logic [7:0] ADDRESS_CYCLES      = 8'h22;

  localparam logic [31:0] BLOCK_ID     = 32'h4350_5245;
  localparam logic [8:0]  DEFAULT_POLY = 9'h110;
  localparam logic [2:0]  LANE_COUNT   = 3'(LANES);

  logic rst_unit;

  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // ----------------------------------------------------------------------
  // Packet decode
  // ----------------------------------------------------------------------

  logic write_strobe;
  logic read_request;

  assign write_strobe = cfg_valid & cfg_write;
  assign read_request = cfg_valid & ~cfg_write;

  assign lock_poly_write = write_strobe & (cfg_address == ADDRESS_LOCK_POLY);

  // ----------------------------------------------------------------------
  // Read-write registers
  // ----------------------------------------------------------------------

  logic [7:0]      periods_minus_one;
  logic [1:0]      first_phase;
  logic [1:0]      aggressors;
  logic [3:0]      isi_pre;
  logic [4:0]      isi_post;
  logic [3:0]      victim_pre;
  logic [4:0]      victim_length;
  logic [2:0][8:0] agg_poly;
  logic [2:0][8:0] agg_state;
  logic [2:0][8:0] agg_start;
  logic [2:0][4:0] agg_length;

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      lock_poly         <= DEFAULT_POLY;
      periods_minus_one <= '0;
      first_phase       <= '0;
      aggressors        <= '0;
      isi_pre           <= '0;
      isi_post          <= '0;
      victim_pre        <= '0;
      victim_length     <= '0;
      agg_poly          <= '0;
      agg_state         <= '0;
      agg_start         <= '0;
      agg_length        <= '0;
    end else if (write_strobe) begin
      case (cfg_address)
        ADDRESS_LOCK_POLY: begin
          lock_poly <= cfg_data[8:0];
        end
        ADDRESS_RECORD: begin
          periods_minus_one <= cfg_data[7:0];
          first_phase       <= cfg_data[9:8];
          aggressors        <= cfg_data[13:12];
        end
        ADDRESS_ISI_WINDOW: begin
          isi_pre  <= cfg_data[3:0];
          isi_post <= cfg_data[12:8];
        end
        ADDRESS_VICTIM_SPAN: begin
          victim_pre    <= cfg_data[3:0];
          victim_length <= cfg_data[12:8];
        end
        ADDRESS_AGG0_CFG: begin
          agg_poly[0]  <= cfg_data[8:0];
          agg_state[0] <= cfg_data[24:16];
        end
        ADDRESS_AGG0_WIN: begin
          agg_start[0]  <= cfg_data[8:0];
          agg_length[0] <= cfg_data[20:16];
        end
        ADDRESS_AGG1_CFG: begin
          agg_poly[1]  <= cfg_data[8:0];
          agg_state[1] <= cfg_data[24:16];
        end
        ADDRESS_AGG1_WIN: begin
          agg_start[1]  <= cfg_data[8:0];
          agg_length[1] <= cfg_data[20:16];
        end
        ADDRESS_AGG2_CFG: begin
          agg_poly[2]  <= cfg_data[8:0];
          agg_state[2] <= cfg_data[24:16];
        end
        ADDRESS_AGG2_WIN: begin
          agg_start[2]  <= cfg_data[8:0];
          agg_length[2] <= cfg_data[20:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  logic [15:0] ignored_starts;
  logic [15:0] abandoned_records;
  logic [15:0] dropped_reads;
  logic [15:0] longest_transform;
  logic [15:0] completed_records;
  logic        clear_events;
  logic        clear_drops;
  logic        queue_full;
  logic        read_dropped;

  assign clear_events = write_strobe & (cfg_address == ADDRESS_EVENTS);
  assign clear_drops  = write_strobe & (cfg_address == ADDRESS_DROPS);
  assign read_dropped = read_request & queue_full;

  // A clear and an event in the same cycle leave the counter at zero.
  always_ff @(posedge clk) begin
    if (rst_unit || clear_events) begin
      ignored_starts    <= '0;
      abandoned_records <= '0;
    end else begin
      if (record_ignored && ignored_starts != 16'hFFFF) begin
        ignored_starts <= ignored_starts + 16'd1;
      end
      if (record_abandoned && abandoned_records != 16'hFFFF) begin
        abandoned_records <= abandoned_records + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_unit || clear_drops) begin
      dropped_reads <= '0;
    end else if (read_dropped && dropped_reads != 16'hFFFF) begin
      dropped_reads <= dropped_reads + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      longest_transform <= '0;
      completed_records <= '0;
    end else if (record_done) begin
      longest_transform <= transform_cycles;
      completed_records <= completed_records + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_address)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_STATUS:      read_value = {lock_errors, 9'd0, LANE_COUNT, engine_folding, engine_busy, lock_state};
      ADDRESS_LOCK_POLY:   read_value = {23'd0, lock_poly};
      ADDRESS_RECORD:      read_value = {18'd0, aggressors, 2'd0, first_phase, periods_minus_one};
      ADDRESS_ISI_WINDOW:  read_value = {19'd0, isi_post, 4'd0, isi_pre};
      ADDRESS_VICTIM_SPAN: read_value = {19'd0, victim_length, 4'd0, victim_pre};
      ADDRESS_AGG0_CFG:    read_value = {7'd0, agg_state[0], 7'd0, agg_poly[0]};
      ADDRESS_AGG0_WIN:    read_value = {11'd0, agg_length[0], 7'd0, agg_start[0]};
      ADDRESS_AGG1_CFG:    read_value = {7'd0, agg_state[1], 7'd0, agg_poly[1]};
      ADDRESS_AGG1_WIN:    read_value = {11'd0, agg_length[1], 7'd0, agg_start[1]};
      ADDRESS_AGG2_CFG:    read_value = {7'd0, agg_state[2], 7'd0, agg_poly[2]};
      ADDRESS_AGG2_WIN:    read_value = {11'd0, agg_length[2], 7'd0, agg_start[2]};
      ADDRESS_EVENTS:      read_value = {abandoned_records, ignored_starts};
      ADDRESS_DROPS:       read_value = {16'd0, dropped_reads};
      ADDRESS_CYCLES:      read_value = {completed_records, longest_transform};
      default:             read_value = '0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Read-back queue
  // ----------------------------------------------------------------------

  // The pop arrives one cycle after the result unit took the head, so a
  // popped entry still counts in that cycle. It is not counted as
  // occupied when a new read checks for room.
  logic [3:0][39:0] queue_entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             queue_push;

  assign queue_full = (readback_count == 3'd4) & ~readback_pop;
  assign queue_push = read_request & ~queue_full;

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      readback_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (readback_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      readback_count <= readback_count + 3'(queue_push) - 3'(readback_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[write_pointer] <= {cfg_address, read_value};
    end
  end

  assign readback_head = queue_entry[read_pointer];
  assign readback_next = queue_entry[read_pointer + 2'd1];

  // ----------------------------------------------------------------------
  // Record shadows
  // ----------------------------------------------------------------------

  function automatic logic [4:0] limit_length(input logic [4:0] length);
    return (length > 5'd16) ? 5'd16 : length;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      rec_periods       <= 9'd1;
      rec_first_phase   <= '0;
      rec_aggressors    <= '0;
      rec_isi_pre       <= '0;
      rec_isi_post      <= '0;
      rec_victim_pre    <= '0;
      rec_victim_length <= '0;
      rec_victim_poly   <= DEFAULT_POLY;
      rec_agg_poly      <= '0;
      rec_agg_state     <= '0;
      rec_agg_start     <= '0;
      rec_agg_length    <= '0;
    end else if (record_accept) begin
      rec_periods       <= {1'b0, periods_minus_one} + 9'd1;
      rec_first_phase   <= first_phase;
      rec_aggressors    <= aggressors;
      rec_isi_pre       <= isi_pre;
      rec_isi_post      <= limit_length(isi_post);
      rec_victim_pre    <= victim_pre;
      rec_victim_length <= limit_length(victim_length);
      rec_victim_poly   <= lock_poly;
      for (int aggressor = 0; aggressor < 3; aggressor++) begin
        rec_agg_poly[aggressor*9 +: 9]   <= agg_poly[aggressor];
        rec_agg_state[aggressor*9 +: 9]  <= agg_state[aggressor];
        rec_agg_start[aggressor*9 +: 9]  <= (agg_start[aggressor] == 9'd511) ? 9'd0 : agg_start[aggressor];
        rec_agg_length[aggressor*5 +: 5] <= limit_length(agg_length[aggressor]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reciprocal of N
  // ----------------------------------------------------------------------

  // ceil(2^36 / N) is floor((2^36 + N - 1) / N). The dividend is a one
  // at bit 36 and N - 1 in bits 7:0, so the restoring divider shifts in
  // those bits and needs no adder for the rounding.
  localparam logic [5:0] LAST_STEP = 6'd36;

  logic       divider_busy;
  logic [5:0] divider_step;
  logic [7:0] divider_low_bits;
  logic [7:0] divider_remainder;
  logic       divider_bit;
  logic [8:0] divider_trial;
  logic       divider_fits;

  assign divider_bit   = (divider_step == '0) | ((divider_step > 6'd28) & divider_low_bits[7]);
  assign divider_trial = {divider_remainder, divider_bit};
  assign divider_fits  = divider_trial >= rec_periods;

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      divider_busy         <= 1'b0;
      divider_step         <= '0;
      rec_reciprocal_valid <= 1'b0;
    end else if (record_accept) begin
      divider_busy         <= 1'b1;
      divider_step         <= '0;
      rec_reciprocal_valid <= 1'b0;
    end else if (divider_busy) begin
      divider_step <= divider_step + 6'd1;
      if (divider_step == LAST_STEP) begin
        divider_busy         <= 1'b0;
        rec_reciprocal_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_accept) begin
      divider_remainder <= '0;
      divider_low_bits  <= periods_minus_one;
    end else if (divider_busy) begin
      divider_remainder <= divider_fits ? 8'(divider_trial - rec_periods) : divider_trial[7:0];
      rec_reciprocal    <= {rec_reciprocal[35:0], divider_fits};
      if (divider_step > 6'd28) begin
        divider_low_bits <= {divider_low_bits[6:0], 1'b0};
      end
    end
  end

endmodule
